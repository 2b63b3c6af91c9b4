# Repair on global routes

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 5_1_global_route
estimate_parasitics -global_routing

# Repair slew, load, setup and hold on the routed wires
global_route -start_incremental
repair_design
repair_setup
repair_hold

# Legalize the new cells and route their nets
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental
check_supply_pins
check_tie_nets

# Start detailed routing only when timing is nearly met
run_hook route_repair
report_timing_figures 5_2_route_repair global_routing
foreach {key value} $timing_figures {
  if {$key in {setup_wns setup_wns_fast hold_wns hold_wns_slow} && $value < $route_slack_floor} {
    error "$key [format %.3f $value] on global routes is below $route_slack_floor: mend timing before detailed routing"
  }
}
save_stage 5_2_route_repair
