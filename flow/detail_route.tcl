# Detailed routing

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 5_2_route_repair

# Route, and stop a route that does not converge
set violation_report $build_dir/reports/5_3_detail_route.violations
file delete $violation_report
tee -variable route_log [list detailed_route -output_drc $violation_report -droute_end_iter 64 \
  -droute_time_limit $route_time_limit -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  error "detailed route: the router reported no violation count"
}
set violations [lindex $counts end]
progress "detailed route: $violations violations"
set route_figures [list router_violations $violations]
if {$violations > 0} {
  error "detailed route: $violations violations left, see $violation_report"
}

run_hook detail_route
save_stage 5_3_detail_route
report_routed_timing 5_3_detail_route
