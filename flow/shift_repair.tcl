# Hold repair in the shift mode

source [file join [file dirname [info script]] common.tcl]

# Time the shift mode alone, where the resets come straight from their pins
# The functional constraints take removal from the resets off, so only this mode shows it.
set clock_tree_built 1
set sdc_file $shift_sdc_file
load_stage 4_3_clock_repair
estimate_parasitics -placement
report_timing_figures 4_4_before_repair

# Repair hold at both corners
repair_hold

# Legalize and check
connect_supplies
detailed_placement
check_placement -verbose
check_supply_pins
check_tie_nets

run_hook shift_repair
report_timing_figures 4_4_shift_repair
save_stage 4_4_shift_repair
