# Threshold swaps on the routed layout

# A cell and its faster-threshold twin share the footprint and the pin shapes, so a swap needs no new placement or
# routing. Each setup endpoint under the aim at the slow corner takes swaps on the cells of its worst path, one
# threshold step at a time, and keeps a swap only where the endpoint gains and hold at both corners stays at the
# floor. The fill step that follows checks the routing again.

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 5_4_antenna
extract_parasitics -ext_model_file $rcx_rules -for_timing

set report_file $build_dir/reports/5_5_eco.swaps
set report [open $report_file w]
puts $report "# Threshold swaps of the routed layout, written by the eco step of the layout flow"
puts $report "# instance from to endpoint slack_before slack_after (slow corner, $time_unit)"

# Slack in the library's time unit
proc ui {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Worst setup slack at the slow corner of one endpoint pin
proc endpoint_setup {pin_name} {
  set ends [find_timing_paths -path_delay max -corner slow -to $pin_name]
  if {[llength $ends] == 0} {
    error "eco: no setup path ends at $pin_name"
  }
  return [ui [[lindex $ends 0] slack]]
}

# The next faster threshold of a cell, or nothing
proc faster_master {master_name} {
  set ladder $::eco_vt_ladder
  for {set i 0} {$i < [llength $ladder] - 1} {incr i} {
    set suffix [lindex $ladder $i]
    if {[string match "*$suffix" $master_name]} {
      set twin [string range $master_name 0 end-[string length $suffix]][lindex $ladder [expr {$i + 1}]]
      set master [[ord::get_db] findMaster $twin]
      if {$master eq "NULL"} {
        return ""
      }
      # SLVT only where the level frees it for setup repair
      if {!$::fast_vt_repair} {
        foreach pattern $::fast_vt_cells {
          if {[string match $pattern $twin]} {
            return ""
          }
        }
      }
      return $master
    }
  }
  return ""
}

proc fast_vt_count {} {
  return [dict get [cell_figures] fast_vt]
}

set swaps 0
set tried 0
if {[llength $eco_vt_ladder] < 2} {
  progress "eco: the kit has no threshold twins, so the layout is kept as routed"
} else {
  # Hold may not fall below the margin of hold repair, or below what it was where it was already lower
  set hold_floor {}
  foreach corner {slow fast} {
    set worst [worst_slack -min -corner $corner]
    dict set hold_floor $corner [expr {min($worst, $hold_margin)}]
  }
  set cells [dict get [cell_figures] cells]
  set fast_vt_cap [expr {int(floor($fast_vt_limit * $cells))}]
  set fast_vt [fast_vt_count]
  progress [format "eco: setup WNS %.3f (slow), aim %.3f; hold floors %.3f (slow) %.3f (fast); fast threshold cells %d of at most %d" \
    [worst_slack -max -corner slow] $eco_setup_aim [dict get $hold_floor slow] [dict get $hold_floor fast] $fast_vt $fast_vt_cap]

  # Endpoints under the aim, worst first; their list is read once, and each is judged on its slack at its turn
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$eco_setup_aim}]]
  progress "eco: [llength $ends] setup endpoints under the aim"
  foreach end $ends {
    set end_pin [get_full_name [[$end vertex] pin]]
    set path_pins [[$end path] pins]
    set slack [endpoint_setup $end_pin]
    # Cells of the data path from its end back to its start
    set insts {}
    foreach pin $path_pins {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [$pin is_top_level_port]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {[$db_inst getName] ni [lmap item $insts {$item getName}] && ![[$db_inst getMaster] isSequential]} {
        lappend insts $db_inst
      }
    }
    # Step each cell up its ladder while the endpoint gains and hold holds
    set progress 1
    while {$slack < $eco_setup_aim && $progress} {
      set progress 0
      foreach db_inst $insts {
        if {$slack >= $eco_setup_aim} {
          break
        }
        set old [$db_inst getMaster]
        set new [faster_master [$old getName]]
        if {$new eq ""} {
          continue
        }
        set new_is_fast 0
        foreach pattern $fast_vt_cells {
          if {[string match $pattern [$new getName]]} {
            set new_is_fast 1
          }
        }
        if {$new_is_fast && $fast_vt >= $fast_vt_cap} {
          continue
        }
        incr tried
        replace_cell [$db_inst getName] [$new getName]
        set after [endpoint_setup $end_pin]
        set keep [expr {$after > $slack}]
        foreach corner {slow fast} {
          if {[worst_slack -min -corner $corner] < [dict get $hold_floor $corner]} {
            set keep 0
          }
        }
        if {$keep} {
          puts $report [format "%s %s %s %s %.3f %.3f" [$db_inst getName] [$old getName] [$new getName] $end_pin $slack $after]
          set slack $after
          incr swaps
          incr fast_vt $new_is_fast
          set progress 1
        } else {
          replace_cell [$db_inst getName] [$old getName]
        }
      }
    }
    if {$slack < $eco_setup_aim} {
      puts $report [format "# %s stays at %.3f" $end_pin $slack]
    }
  }
}
close $report

set route_figures [list eco_swaps $swaps eco_tries $tried]
progress "eco: $swaps swaps kept of $tried tried, listed in $report_file"
check_supply_pins
run_hook eco
save_stage 5_5_eco
report_timing_figures 5_5_eco extracted
write_figures 5_5_eco
