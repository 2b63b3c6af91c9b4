# Scan stitching by location

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm $scan_in_pin] ne "NULL" && [$master findMTerm $scan_enable_pin] ne "NULL"} {
    dict set scan_flops [$inst getName] ""
  }
}
foreach clock [dict keys $scan_chains] {
  foreach flop [get_cells -quiet [all_registers -rise_clock [get_clocks $clock] -cells]] {
    set name [[sta::sta_to_db_inst $flop] getName]
    if {[dict exists $scan_flops $name]} {
      if {[dict get $scan_flops $name] ne ""} {
        error "$name is clocked by both [dict get $scan_flops $name] and $clock"
      }
      dict set scan_flops $name $clock
    }
  }
}
foreach {name clock} $scan_flops {
  if {$clock eq ""} {
    error "scan flop $name is on no rising clock edge of [dict keys $scan_chains]"
  }
}

# Centre of an instance, in um
proc centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Order flops down one half of a stripe and up the other, in bands of a few rows
proc stripe_order {flops band} {
  set placed [lmap flop $flops {concat [list $flop] [centre $flop]}]
  set placed [lsort -real -index 1 $placed]
  set middle [expr {[llength $placed] / 2}]
  set order {}
  foreach half [list [lrange $placed 0 [expr {$middle - 1}]] [lrange $placed $middle end]] direction {down up} {
    set rows {}
    foreach flop $half {
      dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set line [lsort -real -index 1 [dict get $rows $key]]
      if {!$eastward} {
        set line [lreverse $line]
      }
      foreach flop $line {
        lappend order [lindex $flop 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Order flops by nearest neighbour from a start point
proc nearest_order {flops start} {
  set left [lmap flop $flops {concat [list $flop] [centre $flop]}]
  set order {}
  lassign $start x y
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set next [lindex $left $best]
    lappend order [lindex $next 0]
    lassign [lrange $next 1 2] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

# Pin centre of a port, in um
proc port_place {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Cut each clock's flops into balanced chains
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set chains {}
foreach {clock numbers} $scan_chains {
  set flops [dict keys [dict filter $scan_flops value $clock]]
  set count [llength $numbers]
  if {$count == 1} {
    dict set chains [lindex $numbers 0] [nearest_order $flops [port_place "scan_in\[[lindex $numbers 0]\]"]]
    continue
  }
  set by_x [lsort -real -index 1 [lmap flop $flops {concat [list $flop] [centre $flop]}]]
  set first 0
  set index 0
  foreach number $numbers {
    incr index
    set last [expr {([llength $by_x] * $index) / $count - 1}]
    set stripe [lmap flop [lrange $by_x $first $last] {lindex $flop 0}]
    dict set chains $number [stripe_order $stripe [expr {4 * $row_height}]]
    set first [expr {$last + 1}]
  }
}

# Find the flops that reset sets
# Holding both synchronizers in reset, a flop on an ungated clock whose D input is then constant takes that value
# at the next edge, so the constant is carried to its outputs and the search goes on until no new flop settles.
# Flops behind a clock gate are left out, because the gate may be closed during reset. The bench holds the reset
# for far more edges than this needs.
proc set_output_case {inst value} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set pin [get_pins [$inst getName]/$name]
    set_case_analysis [expr {$name in {QN Q_N} ? !$value : $value}] $pin
    lappend pins $pin
  }
  return $pins
}
set reset_flops {}
set case_pins {}
set open_flops {}
foreach inst [$block getInsts] {
  if {[string match {*reset_sync.stages*} [$inst getName]]} {
    dict set reset_flops [$inst getName] 0
    lappend case_pins {*}[set_output_case $inst 0]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$inst findITerm D] eq "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[llength [[$clock_pin getNet] getBTerms]] > 0} {
    lappend open_flops $inst
  }
}
while {1} {
  set settled {}
  foreach inst $open_flops {
    set value [sta::pin_sim_logic_value [get_pins [$inst getName]/D]]
    if {$value in {0 1}} {
      lappend settled $inst $value
    }
  }
  if {[llength $settled] == 0} {
    break
  }
  foreach {inst value} $settled {
    dict set reset_flops [$inst getName] $value
    lappend case_pins {*}[set_output_case $inst $value]
  }
  set open_flops [lmap inst $open_flops {expr {[dict exists $reset_flops [$inst getName]] ? [continue] : $inst}}]
}
foreach pin $case_pins {
  unset_case_analysis $pin
}
progress "[dict size $reset_flops] flops on ungated clocks are set by reset"

# End every chain on a flop that reset sets
# In functional mode scan_out shows the last flop of its chain, which must be known after reset. Where the
# location order ends on another flop, the reset flop of the chain nearest to the scan_out pin is moved to the end.
foreach number [dict keys $chains] {
  set order [dict get $chains $number]
  if {[dict exists $reset_flops [lindex $order end]]} {
    continue
  }
  lassign [port_place "scan_out\[$number\]"] port_x port_y
  set best -1
  set best_distance Inf
  set index 0
  foreach flop $order {
    if {[dict exists $reset_flops $flop]} {
      lassign [centre $flop] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "chain $number holds no flop that reset sets"
  }
  set flop [lindex $order $best]
  dict set chains $number [concat [lreplace $order $best $best] [list $flop]]
  progress [format "chain %d now ends on %s, %.1f um from scan_out" $number $flop $best_distance]
}

# Wire each chain from scan_in through its flops to scan_out
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $top on $kit, written by the scan stitch step of the layout flow"
puts $chain_file "# chain number clock length scan_in scan_out inversions parity, then the flops from scan_in to scan_out"
foreach number [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $number]
  set input [$block findBTerm "scan_in\[$number\]"]
  set output [$block findBTerm "scan_out\[$number\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$number"]
    $input connect $previous
  }
  foreach flop $order {
    set inst [$block findInst $flop]
    set scan_in [$inst findITerm $scan_in_pin]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm $scan_out_pin] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${flop}_scan"]
      [$inst findITerm $scan_out_pin] connect $previous
    }
  }

  # Drop the tie that held scan_out low, then drive the port from the last flop
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $previous

  set clock [dict get $scan_flops [lindex $order 0]]
  set inversions [expr {$scan_inverts ? [llength $order] : 0}]
  set parity [expr {$inversions % 2 ? "inverting" : "straight"}]
  puts $chain_file "chain $number $clock [llength $order] scan_in\[$number\] scan_out\[$number\] $inversions $parity"
  foreach flop $order {
    puts $chain_file "  [string map {\\\[ \[ \\\] \]} $flop]"
  }
  progress "chain $number on $clock: [llength $order] flops, $inversions inversions ($parity)"
}
close $chain_file

# Check the balance and that no chain mixes clocks
foreach {clock numbers} $scan_chains {
  set lengths [lmap number $numbers {llength [dict get $chains $number]}]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chains on $clock are unbalanced: $lengths"
  }
}

check_constraints
run_hook scan_stitch
save_stage 3_2_scan_stitch
write_verilog $build_dir/3_2_scan_stitch.v
