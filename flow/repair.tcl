# Repair

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_scan_stitch
set block [ord::get_db_block]
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Input pins of a net on cells other than buffers and inverters
proc sink_pins {net} {
  set pins {}
  foreach iterm [net_inputs $net] {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Buffer scan_en at its pin, where the kit names a buffer for it
# buffer_ports leaves scan_en out, because the functional constraints hold it at 0. Without a buffer the pin's net
# is the root of the placer's tree, and the flops left on it get their enable ahead of their clock in the shift mode.
if {$enable_buffer ne ""} {
  set enable_input [insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell $enable_buffer \
    -buffer_name scan_en_input -net_name scan_en_root]
  foreach iterm [[$block findInst [get_full_name $enable_input]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set enable_root [$iterm getNet]
    }
  }

  # Move the flops and clock gates on the root behind a buffer of their own
  set root_sinks [sink_pins $enable_root]
  if {[llength $root_sinks] > 0} {
    insert_buffer -load_pins $root_sinks -buffer_cell $enable_buffer -buffer_name scan_en_near -net_name scan_en_near
  }
  progress "scan_en: input buffer [get_full_name $enable_input], [llength $root_sinks] pins moved off its root"
}

# Repair slew, load and fanout
repair_design
set fanout_misses [sta::max_fanout_violation_count]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
progress "after repair_design: $slew_misses slew, $load_misses load and $fanout_misses fanout misses"

# Check the scan enable tree
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_buffer eq ""} {
  progress "scan_en drives $enable_loads pins directly"
} else {
  set root_sinks [sink_pins $enable_root]
  progress "scan_en drives $enable_loads pins directly, and its root [llength [net_inputs $enable_root]] pins,\
    [llength $root_sinks] of them no buffer"
  if {$enable_loads != 1 || [llength $root_sinks] > 0} {
    error "scan_en must drive its input buffer alone, and the root its tree's buffers alone"
  }
}

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin
set wns [worst_slack -max -corner slow]
progress [format "setup WNS %.3f without the fastest threshold" $wns]
if {$wns < $setup_margin && [llength $fast_vt_cells] > 0} {
  unset_dont_use $fast_vt_cells
  set_dont_use $place_dont_use
  repair_timing -setup -setup_margin $setup_margin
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
