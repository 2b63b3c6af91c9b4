# Timer settings for the views and flat timing

# Time the inputs of a gate one by one
# By default the timer adds a term where it takes two inputs of a gate to switch together, on gates that it draws by
# their names, so a block read under an instance gets it on other gates than alone. Sign-off's timer has no such term.
set_joint_inputs 0
