# Filler cells

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 5_5_eco

# Fill every gap in the rows
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supply_pins

# Check that the fillers left the routing clean
tee -variable check_log [list detailed_route -check_only -output_drc $build_dir/reports/6_1_fill.violations]
set counts [regexp -all -inline {Number of violations = (\d+)} $check_log]
if {[llength $counts] == 0} {
  error "fill: the router's check reported no violation count"
}
set violations [lindex $counts end]
set route_figures [list router_violations $violations]
if {$violations > 0} {
  error "fill: $violations router violations after the fillers"
}
progress "fillers placed, routing still clean"

run_hook fill
save_stage 6_1_fill
