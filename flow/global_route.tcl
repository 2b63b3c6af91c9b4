# Global routing

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 4_4_shift_repair

# Keep room on each layer for the detailed router
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and refuse any overflow
set congestion_report $build_dir/reports/5_1_global_route.congestion
file delete $congestion_report
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $congestion_report -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
  error "global route: no congestion total in the router's report"
}
set route_figures [list overflow $overflow]
if {$overflow > 0} {
  error "global route: $overflow tracks of overflow, see $congestion_report"
}
progress "global route without overflow"

# Protect long wires into gate pins
if {[info exists antenna_diode]} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  connect_supplies
  check_placement
}

run_hook global_route
report_timing_figures 5_1_global_route global_routing
save_stage 5_1_global_route
