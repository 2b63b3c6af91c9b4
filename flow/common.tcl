# Steps common to the layout flow

set flow_dir [file dirname [file normalize [info script]]]
set start_time [clock milliseconds]
set kit $::env(KIT)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set shift_sdc_file $::env(SHIFT_SDC_FILE)
source $flow_dir/design.tcl
source $flow_dir/$kit.tcl
file mkdir $build_dir/reports

proc progress {text} {
  puts "FLOW: $text"
}

# Run a stage hook of the tool setup, if it has one
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    progress "hook $name"
    uplevel #0 [list source $hook]
  }
}

# Read the Liberty views of both corners
proc read_views {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file $::libs($corner) {
      read_liberty -corner $corner $file
    }
  }
}

# Read the constraints; a warning of the reader is an error
proc read_constraints {} {
  source $::rc_script
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }

  # Estimate the wires before the port budgets pick their reference register
  # The constraints count port delays from the register nearest the mean clock arrival, chosen when they are read.
  # Chosen without wires, it was another register than sign-off picks on extracted wires, and port slack differed by
  # up to 20 ps.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  tee -variable sdc_log [list read_sdc $::sdc_file]
  set warnings [regexp -all -line -inline {^.*(?:WARNING|Warning).*$} $sdc_log]
  if {[llength $warnings] > 0} {
    error "constraints $::sdc_file: [llength $warnings] warnings while reading:\n[join $warnings \n]"
  }
  set_dont_use $::place_dont_use
  if {[llength $::fast_vt_cells] > 0} {
    set_dont_use $::fast_vt_cells
  }
}

# Fail on any gap that check_setup finds
proc check_constraints {} {
  tee -variable setup_log [list check_setup -verbose]
  set findings [regexp -all -line -inline {^.*(?:WARNING|Warning|Error|ERROR).*$} $setup_log]
  if {[llength $findings] > 0} {
    error "check_setup: [llength $findings] findings:\n[join $findings \n]"
  }
  progress "check_setup clean"
}

# Load a saved stage with its constraints
proc load_stage {name} {
  read_views
  read_db $::build_dir/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Fail on a supply pin that is on no net, or on a net of the wrong kind
proc check_supply_pins {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins unconnected: [lrange $faults 0 19]"
  }
  progress "every supply pin is connected"
}

# Check that each supply net is one connected grid
proc check_grid {args} {
  foreach net $::supply_nets {
    check_power_grid -net $net {*}$args
  }
  progress "grid connected on $::supply_nets"
}

# Fail on a macro that lies outside the core, off the grid or on another one
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro [$inst getName] is not placed legally"
    }
    foreach other $macros {
      if {$other ne $inst && [$box overlaps [$other getBBox]]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
  progress "[llength $macros] macros, all legal"
}

# Count cells and area, leaving out taps and fill
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set fast_vt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach pattern $::fast_vt_cells {
      if {[string match $pattern [$master getName]]} {
        incr fast_vt
      }
    }
  }
  set flops [llength [all_registers -edge_triggered -cells]]
  return [dict create cells $cells area $area flops $flops fast_vt $fast_vt]
}

# Area of every placed cell over the core, taps included and fillers left out
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] * double([$core dy]))}]
}

# Write the stage's figures
proc write_figures {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set figures [cell_figures]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set report [open $::build_dir/reports/$name.figures w]
  puts $report "stage $name"
  puts $report "kit $::kit"
  puts $report "cells [dict get $figures cells]"
  puts $report "flops [dict get $figures flops]"
  puts $report [format "cell_area_um2 %.2f" [dict get $figures area]]
  if {[dict get $figures cells] > 0} {
    puts $report [format "fast_vt_share %.4f" \
      [expr {double([dict get $figures fast_vt]) / [dict get $figures cells]}]]
  }
  puts $report [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  puts $report [format "core_um %.3f %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  if {[$core dx] > 0} {
    puts $report [format "utilization %.4f" [utilization]]
  }
  puts $report [format "seconds %.1f" [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
  if {[info exists ::route_figures]} {
    foreach {key value} $::route_figures {
      puts $report "$key $value"
    }
  }
  if {[info exists ::timing_figures]} {
    puts $report "constraints [file tail $::sdc_file]"
    foreach {key value} $::timing_figures {
      puts $report "$key $value"
    }
  }
  close $report
  return $figures
}

# Write the stage's figures and save its database
proc save_stage {name} {
  set figures [write_figures $name]
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  progress "saved $name ([dict get $figures cells] cells, [format %.1f [dict get $figures area]] um2)"
}

# Time setup and hold at both corners, on estimates from the placement or the global routes, or on the
# parasitics already read
proc report_timing_figures {name {parasitics placement}} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set wns [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set ::timing_figures [list setup_wns $wns setup_tns $tns hold_wns $hold \
    setup_wns_fast [worst_slack -max -corner fast] setup_tns_fast [total_negative_slack -max -corner fast] \
    hold_wns_slow [worst_slack -min -corner slow] hold_tns [total_negative_slack -min -corner fast] \
    hold_tns_slow [total_negative_slack -min -corner slow] parasitics $parasitics]
  set report $::build_dir/reports/$name.timing
  close [open $report w]
  foreach command {
    {report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 3}
    {report_checks -corner fast -path_delay min -group_path_count 3 -digits 3}
    {report_checks -corner slow -path_delay min -group_path_count 1 -digits 3}
    {report_checks -corner fast -path_delay max -group_path_count 1 -digits 3}
    {report_tns -digits 3}
    {report_wns -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $report -append -quiet $command
  }
  progress [format "%s: setup WNS %.3f TNS %.1f (slow), hold WNS %.3f (fast), on %s parasitics" \
    $name $wns $tns $hold $parasitics]
}

# Time a routed stage on extracted parasitics, after it is saved
# Extraction drops the router's patches from the database, so the stage must be written first.
proc report_routed_timing {name} {
  extract_parasitics -ext_model_file $::rcx_rules -for_timing
  report_timing_figures $name extracted
  write_figures $name
}

# Repair setup to the settings' margin, with the fastest threshold freed for this step where the settings allow it
proc repair_setup {} {
  set free [expr {$::fast_vt_repair && [llength $::fast_vt_cells] > 0}]
  if {$free} {
    unset_dont_use $::fast_vt_cells
    set_dont_use $::place_dont_use
  }
  repair_timing -setup -setup_margin $::setup_margin
  if {$free} {
    set_dont_use $::fast_vt_cells
  }
}

# Repair hold, with the kit's delay cells freed for this step alone
proc repair_hold {} {
  if {[llength $::hold_cells] > 0} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold -hold_margin $::hold_margin
  if {[llength $::hold_cells] > 0} {
    set_dont_use $::hold_cells
  }
}

# Fanout limit of the kit's Liberty views, 0 where they set none
proc fanout_limit {} {
  set limit 0
  foreach corner {slow fast} {
    foreach file $::libs($corner) {
      set channel [open $file]
      if {[string match *.gz $file]} {
        zlib push gunzip $channel
      }
      set text [read $channel]
      close $channel
      foreach {match value} [regexp -all -inline {default_max_fanout\s*:\s*([0-9.]+)} $text] {
        if {$limit == 0 || $value < $limit} {
          set limit $value
        }
      }
    }
  }
  return [expr {int($limit)}]
}

# Nets driven by a tie cell, a cell whose only signal pin is its output
proc tie_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set outputs {}
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      } else {
        incr inputs
      }
    }
    if {$inputs == 0 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend nets [[lindex $outputs 0] getNet]
    }
  }
  return $nets
}

# Input pins of a net
proc net_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Fail on a tie net over the fanout limit or into a buffer, and on a reset pin that nothing drives or that shares
# its net with more loads than the limit
# The timer skips the fanout check on constant nets, so these nets are counted here.
proc check_tie_nets {} {
  set limit [fanout_limit]
  set faults {}
  set tie_nets [tie_nets]
  set tied 0
  set repeaters {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set repeaters [get_property $cell name] 1
    }
  }
  foreach net $tie_nets {
    set inputs [net_inputs $net]
    set loads [expr {[llength $inputs] + [llength [$net getBTerms]]}]
    incr tied $loads
    if {$limit > 0 && $loads > $limit} {
      lappend faults "tie net [$net getName] has $loads loads, over the limit of $limit"
    }
    foreach iterm $inputs {
      if {[dict exists $repeaters [[[$iterm getInst] getMaster] getName]]} {
        lappend faults "tie net [$net getName] is buffered by [[$iterm getInst] getName]"
      }
    }
  }
  set reset_nets {}
  foreach pin [all_registers -async_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      lappend faults "reset pin [get_full_name $pin] is unconnected"
    } elseif {![dict exists $reset_nets $net]} {
      dict set reset_nets $net [get_full_name $pin]
    }
  }
  foreach {net pin} $reset_nets {
    set inputs [llength [net_inputs $net]]
    set drivers [expr {[llength [$net getITerms]] - $inputs}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr inputs
      }
    }
    if {$drivers == 0} {
      lappend faults "reset pin $pin is on [$net getName], which nothing drives"
    }
    if {$limit > 0 && $inputs > $limit} {
      lappend faults "reset pin $pin is on [$net getName], which has $inputs loads, over the limit of $limit"
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] faults on tie and reset nets:\n[join [lrange $faults 0 19] \n]"
  }
  set bound [expr {$limit > 0 ? "at most $limit loads a net" : "no fanout limit"}]
  progress "[llength $tie_nets] tie nets hold $tied loads, none buffered, and [dict size $reset_nets] nets reach\
    reset pins ($bound)"
}

# Tie every supply pin to its net
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
