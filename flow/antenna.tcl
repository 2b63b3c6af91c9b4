# Antenna repair

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 5_3_detail_route

# Check the routed nets against the antenna rules
set antenna_report $build_dir/reports/5_4_antenna
set before [check_antennas -report_file $antenna_report.before]
progress "$before antenna violations after detailed routing"
set violations 0

# Put diodes on the nets that break a rule, and route them again
if {$before > 0} {
  if {![info exists antenna_diode]} {
    error "$before antenna violations, and the kit has no diode cell"
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  connect_supplies
  check_placement
  tee -variable route_log [list detailed_route -output_drc $build_dir/reports/5_4_antenna.violations \
    -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1]
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {[llength $counts] == 0} {
    error "antenna reroute: the router reported no violation count"
  }
  set violations [lindex $counts end]
  if {$violations > 0} {
    error "antenna reroute: $violations router violations left"
  }
}

# Refuse any violation that is left
set after [check_antennas -report_file $antenna_report.after]
set route_figures [list antenna_before $before antenna_after $after router_violations $violations]
if {$after > 0} {
  error "$after antenna violations left, see $antenna_report.after"
}
progress "no antenna violations"

check_supply_pins
run_hook antenna
save_stage 5_4_antenna
report_routed_timing 5_4_antenna
