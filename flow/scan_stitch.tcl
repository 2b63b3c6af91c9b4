# Scan stitching by location

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare cells, made here because this is the first step after global placement and the spare flops must be stitched
source $flow_dir/spares.tcl
make_spares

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
# Each flop comes as its name, x and y, and so does each of the other items below.
proc stripe_order {placed band} {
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
proc nearest_order {placed start} {
  set left $placed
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

# Group the flops by clock branch
# Flops whose clock net is driven by a cell (a clock gate) form a branch, and share their clock path down to that
# net. Flops on a clock port's own net belong to no branch, because the tree splits them later by location.
set branch {}
set branch_flops {}
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {[llength [$net getBTerms]] > 0} {
    dict set branch $name ""
  } else {
    dict set branch $name [$net getName]
    dict lappend branch_flops [$net getName] $name
  }
}
progress "[dict size $branch_flops] clock branches hold [llength [concat {*}[dict values $branch_flops]]] scan flops"

# Place each flop, or each branch as one item at the mean place of its flops
# A hop between branches sees the skew and the on-chip variation of both clock paths below their common point, and
# on ASAP7 most such hops needed hold buffers at the fast corner. Inside a branch the clock paths are shared. Where
# the kit keeps branches whole, a chain takes all flops of a branch in turn.
proc place_items {flops} {
  set placed {}
  set members {}
  foreach flop $flops {
    set net [dict get $::branch $flop]
    if {$net eq "" || !$::scan_keep_branches} {
      lappend placed [concat [list $flop] [centre $flop]]
    } else {
      dict lappend members $net $flop
    }
  }
  dict for {net group} $members {
    set x 0.0
    set y 0.0
    foreach flop $group {
      lassign [centre $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set item "branch $net"
    dict set ::item_flops $item $group
    lappend placed [list $item [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  return $placed
}

# Replace each branch item by its flops, from the one nearest the flop before
proc expand_items {order start} {
  set flops {}
  foreach item $order {
    if {![dict exists $::item_flops $item]} {
      lappend flops $item
      set start [centre $item]
      continue
    }
    set group [lmap flop [dict get $::item_flops $item] {concat [list $flop] [centre $flop]}]
    lappend flops {*}[nearest_order $group $start]
    set start [centre [lindex $flops end]]
  }
  return $flops
}

# Cut each clock's flops into balanced chains
# Flops of a branch sort at the branch's mean x, so that a stripe splits a branch only at its edge.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set item_flops {}
set chains {}
foreach {clock numbers} $scan_chains {
  set flops [dict keys [dict filter $scan_flops value $clock]]
  set count [llength $numbers]
  if {$count == 1} {
    set start [port_place "scan_in\[[lindex $numbers 0]\]"]
    dict set chains [lindex $numbers 0] [expand_items [nearest_order [place_items $flops] $start] $start]
    continue
  }
  set by_x {}
  foreach item [place_items $flops] {
    lassign $item name x
    set group [list $name]
    if {[dict exists $item_flops $name]} {
      set group [dict get $item_flops $name]
    }
    foreach flop $group {
      lappend by_x [list $flop $x]
    }
  }
  set by_x [lsort -real -index 1 $by_x]
  set first 0
  set index 0
  foreach number $numbers {
    incr index
    set last [expr {([llength $by_x] * $index) / $count - 1}]
    set stripe [lmap flop [lrange $by_x $first $last] {lindex $flop 0}]
    set order [stripe_order [place_items $stripe] [expr {4 * $row_height}]]
    dict set chains $number [expand_items $order [port_place "scan_in\[$number\]"]]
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
  set changes 0
  set length 0.0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[dict get $branch $from] ne [dict get $branch $to]} {
      incr changes
    }
    lassign [centre $from] from_x from_y
    lassign [centre $to] to_x to_y
    set length [expr {$length + abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  progress [format "chain %d on %s: %d flops, %d inversions (%s), %d branch changes, %.0f um between flops" \
    $number $clock [llength $order] $inversions $parity $changes $length]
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
