# Repair

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_scan_stitch
set block [ord::get_db_block]
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fanout
buffer_ports -inputs -outputs
repair_design
set fanout_misses [sta::max_fanout_violation_count]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
progress "after repair_design: $slew_misses slew, $load_misses load and $fanout_misses fanout misses"

# Check the scan enable tree
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
progress "scan_en drives $enable_loads pins directly"

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0
set wns [worst_slack -max -corner slow]
progress [format "setup WNS %.3f without the fastest threshold" $wns]
if {$wns < 0 && [llength $fast_vt_cells] > 0} {
  unset_dont_use $fast_vt_cells
  set_dont_use $place_dont_use
  repair_timing -setup -setup_margin 0
}
set figures [cell_figures]
set share [expr {double([dict get $figures fast_vt]) / [dict get $figures cells]}]
progress [format "fast threshold cells: %d of %d (%.1f%%, limit %.0f%%)" \
  [dict get $figures fast_vt] [dict get $figures cells] [expr {100 * $share}] [expr {100 * $fast_vt_limit}]]

connect_supplies
check_supply_pins
check_tie_nets
run_hook repair
report_timing_figures 3_3_repair
save_stage 3_3_repair
