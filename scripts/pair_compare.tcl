# Two-instance timing against the block views

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set pair_dir [file normalize [file join [file dirname [info script]] .. pair]]
set kit $::env(KIT)
# PAIR_LEVEL names the level whose two-instance constraints are read, by default the level itself
set pair_level $kit
if {[info exists ::env(PAIR_LEVEL)]} {
  set pair_level $::env(PAIR_LEVEL)
}
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
source $flow_dir/design.tcl
source $flow_dir/$kit.tcl
source $pair_dir/corners.tcl
file mkdir $out_dir

proc progress {text} {
  puts "PAIR: $text"
}

# Worst slack over the paths that start at, end at or pass an object, or "none" where nothing is timed
proc worst_slack {option object delay args} {
  set selection [expr {$option eq "" ? $args : [concat [list $option $object] $args]}]
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

# Pins of a list whose full name lies under an instance
proc filter_by_instance {pins instance} {
  set kept {}
  foreach pin $pins {
    if {[string match "$instance/*" [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}

switch $mode {
  flat -
  model {
    set corner $::env(CORNER)
    if {![dict exists $view_corners $corner]} {
      error "unknown corner $corner: give one of [dict keys $view_corners]"
    }

    # Read both instances as netlists with parasitics, or as the block's Liberty view
    if {$mode eq "flat"} {
      foreach file [dict get $view_corners $corner] {
        read_liberty $file
      }
      read_verilog $::env(NETLIST_FILE)
    } else {
      read_liberty $::env(VIEW_DIR)/${top}_$corner.lib
    }
    read_verilog $pair_dir/${top}_pair.v
    link_design ${top}_pair
    read_sdc $pair_dir/${top}_pair_$pair_level.sdc
    if {$mode eq "flat"} {
      read_sdc $pair_dir/${top}_pair_${pair_level}_inside.sdc
      foreach instance {u_0 u_1} {
        read_spef -path $instance $::env(SPEF_FILE)
      }
      report_parasitic_annotation
    }

    # Apply the timer settings of the tool setup, where it gives any
    if {$::env(TIMER_SETTINGS) ne ""} {
      source $::env(TIMER_SETTINGS)
      progress "timer settings from $::env(TIMER_SETTINGS)"
    }
    report_checks -path_delay min_max -group_path_count 1 -digits 4

    # Take the worst setup and hold slack at each port and on the stream link
    set file $out_dir/slack_${mode}_$corner.txt
    set report [open $file w]
    puts $report "# port or link, setup slack, hold slack ($mode timing, corner $corner)"
    set names [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
    set ports 0
    foreach name $names {
      if {$name in {clk pclk}} {
        continue
      }
      set port [get_ports $name]
      set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      puts $report "$name [worst_slack $option $port max] [worst_slack $option $port min]"
      incr ports
    }
    foreach name {link_pol link_blk} {
      set net [get_nets $name]
      puts $report "$name [worst_slack -through $net max] [worst_slack -through $net min]"
    }
    close $report
    progress "$mode timing at $corner: $ports ports and 2 links in $file"

    # Take the worst slack between registers, over the pair and inside each instance
    # Port slack is left out here, because the pair counts port delays from the clock pins and not from the mean
    # arrival at the registers, so it does not judge the budgets.
    if {$mode eq "flat"} {
      set file $out_dir/worst_flat_$corner.txt
      set report [open $file w]
      puts $report "# paths between registers, setup slack, hold slack (flat timing, corner $corner)"
      set clock_pins [all_registers -clock_pins]
      set data_pins [all_registers -data_pins]
      puts $report "pair [worst_slack -from $clock_pins max -to $data_pins] [worst_slack -from $clock_pins min -to $data_pins]"
      foreach instance {u_0 u_1} {
        set starts [filter_by_instance $clock_pins $instance]
        set ends [filter_by_instance $data_pins $instance]
        progress "$instance: [llength $starts] register clock pins and [llength $ends] register data pins"
        if {[llength $starts] == 0 || [llength $ends] == 0} {
          error "no registers found in $instance"
        }
        set setup [worst_slack -from $starts max -to $ends]
        set hold [worst_slack -from $starts min -to $ends]
        puts $report "inside_$instance $setup $hold"
        report_checks -from $starts -to $ends -path_delay min_max -digits 4
      }
      close $report
      progress "flat timing at $corner: worst slack between registers of the pair and inside each instance in $file"
    }
  }

  compare {
    set groups {
      stream {west_* east_*}
      link {link_*}
      samples {smp_*}
      results {res_*}
      bus {apb_*}
      resets {rst_n_* preset_n_*}
      scan {scan_*}
    }
    set unit [dict get {asap7 ps ihp ns} $platform]
    set digits [dict get {asap7 1 ihp 3} $platform]
    set heading [format "%-6s %-8s %-5s %10s %10s %10s %6s" corner group check flat model largest agree]
    set table [open $out_dir/compare.txt w]
    puts $table $heading
    progress $heading
    set failures 0
    foreach corner [dict keys $view_corners] {

      # Read both timings of the corner
      set slacks {}
      foreach timing {flat model} {
        set file $out_dir/slack_${timing}_$corner.txt
        if {![file readable $file]} {
          progress "$corner: no $timing timing ($file)"
          incr failures
          continue
        }
        set input [open $file]
        while {[gets $input line] >= 0} {
          if {[string match "#*" $line]} {
            continue
          }
          if {[llength $line] != 3} {
            error "cannot read line of $file: $line"
          }
          lassign $line name setup hold
          dict set slacks $name $timing [list $setup $hold]
        }
        close $input
      }

      # Keep the worst slack and the largest difference of each group
      foreach {group patterns} $groups {
        foreach check {setup hold} index {0 1} {
          set flat_worst none
          set model_worst none
          set largest 0.0
          set agree yes
          set misses 0
          foreach name [dict keys $slacks] {
            set member 0
            foreach pattern $patterns {
              if {[string match $pattern $name]} {
                set member 1
              }
            }
            if {!$member} {
              continue
            }
            if {![dict exists $slacks $name flat] || ![dict exists $slacks $name model]} {
              progress "$corner: $name is missing from one timing"
              set agree no
              continue
            }
            set flat [lindex [dict get $slacks $name flat] $index]
            set model [lindex [dict get $slacks $name model] $index]
            if {$flat eq "none" && $model eq "none"} {
              continue
            }
            if {$flat eq "none" || $model eq "none"} {
              progress "$corner: $check at $name is timed in one timing alone (flat $flat, model $model)"
              set agree no
              continue
            }
            set difference [expr {$model - $flat}]
            if {abs($difference) > abs($largest)} {
              set largest $difference
            }
            if {abs($difference) > $view_tolerance} {
              incr misses
              if {$misses <= 3} {
                progress [format "%s: %s at %s: flat %.4f, model %.4f, %+.4f %s" \
                  $corner $check $name $flat $model $difference $unit]
              }
              set agree no
            }
            if {$flat_worst eq "none" || $flat < $flat_worst} {
              set flat_worst $flat
            }
            if {$model_worst eq "none" || $model < $model_worst} {
              set model_worst $model
            }
          }
          if {$flat_worst eq "none"} {
            set line [format "%-6s %-8s %-5s %10s %10s %10s %6s" $corner $group $check - - - $agree]
          } else {
            set line [format "%-6s %-8s %-5s %10.*f %10.*f %+10.*f %6s" $corner $group $check \
              $digits $flat_worst $digits $model_worst $digits $largest $agree]
          }
          puts $table $line
          progress $line
          if {$agree ne "yes"} {
            incr failures
          }
        }
      }
    }

    # Judge the worst flat slack between registers of the pair and inside each instance at each corner
    set heading [format "%-6s %-10s %10s %10s" corner paths setup hold]
    puts $table ""
    puts $table $heading
    progress $heading
    foreach corner [dict keys $view_corners] {
      set file $out_dir/worst_flat_$corner.txt
      if {![file readable $file]} {
        progress "$corner: no worst flat slack ($file)"
        incr failures
        continue
      }
      set rows 0
      set input [open $file]
      while {[gets $input line] >= 0} {
        if {[string match "#*" $line]} {
          continue
        }
        if {[llength $line] != 3} {
          error "cannot read line of $file: $line"
        }
        lassign $line name setup hold
        set line [format "%-6s %-10s %10s %10s" $corner $name $setup $hold]
        puts $table $line
        progress $line
        foreach check {setup hold} slack [list $setup $hold] {
          if {$slack eq "none" || $slack < 0} {
            progress "$corner: $check slack of $name is $slack"
            incr failures
          }
        }
        incr rows
      }
      close $input
      if {$rows != 3} {
        progress "$corner: $rows rows in $file, not 3"
        incr failures
      }
    }
    close $table

    if {$failures > 0} {
      progress "$failures groups disagree by more than $view_tolerance $unit, miss in flat timing, or could not be compared"
      puts "PAIR COMPARE FAIL"
      exit 1
    }
    progress "every port and both links agree within $view_tolerance $unit, and flat timing meets, at every corner"
    puts "PAIR COMPARE PASS"
  }

  default {
    error "unknown mode $mode: give flat, model or compare"
  }
}
