# Timer settings for the project's own timing scripts

# Kept apart from flow.mk, whose contents every layout step's input sum covers, so that a timer setting for the
# checks rebuilds no layout.
TIMER_SETTINGS := tools/timer.tcl
