# Repair after the clock tree

source [file join [file dirname [info script]] common.tcl]

# Read the constraints again with the tree built, so that port budgets count from the mean arrival
set clock_tree_built 1
load_stage 4_2_clock_tree
estimate_parasitics -placement
report_timing_figures 4_3_before_repair

# Repair slew and load, then setup and hold at both corners
repair_design
repair_setup
repair_hold

# Legalize and check
connect_supplies
detailed_placement
improve_placement
check_placement -verbose
check_supply_pins
check_tie_nets

run_hook clock_repair
report_timing_figures 4_3_clock_repair
save_stage 4_3_clock_repair
