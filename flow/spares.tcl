# Spare cells

# Group places, each found from the globally placed cells that its patterns name
set spare_clock clk
set spare_groups {
  north 8 {u_regs.* u_apb.* u_combine.*}
  middle 4 {g_lane*}
}

# Cells of a group, as instance name, master and count
# A group holds no buffer or inverter, because the tie check refuses a tie net that drives one. A NAND2 with its
# inputs joined serves as the inverter. ASAP7's Liberty sets no fanout limit, so its tie cells keep IHP's 8 loads.
switch $platform {
  asap7 {
    set spare_cells {
      ao21 AO21x1_ASAP7_75t_R 4 and4 AND4x1_ASAP7_75t_R 1 and3 AND3x1_ASAP7_75t_R 1 nor2 NOR2x1_ASAP7_75t_R 1
      nand2 NAND2x1_ASAP7_75t_R 2
    }
    set spare_flop SDFHx1_ASAP7_75t_L
    set spare_flop_high {}
  }
  ihp {
    set spare_cells {
      ao21 sg13g2_a21o_1 4 and4 sg13g2_and4_1 1 and3 sg13g2_and3_1 1 nor2 sg13g2_nor2_1 1 nand2 sg13g2_nand2_1 2
    }
    set spare_flop sg13g2_sdfrbpq_1
    set spare_flop_high {RESET_B}
  }
  default {
    error "spares: no spare cells for platform $platform"
  }
}
set spare_tie_loads 8

# Centre of an instance, in database units
proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Median of a list of numbers
proc spare_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Placed instances whose names match any of the patterns
proc spare_unit_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "spares: no placed cell matches $patterns"
  }
  return $cells
}

# Aim points of a place's groups: count points spread west to east over the cells' x range, each at the median
# height of the cells near it
# The x range runs from the 5th to the 95th percentile of the cells' centres, cut into count equal slots.
proc spare_aims {cells count} {
  set points [lmap inst $cells {spare_centre $inst}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set x0 [lindex $xs [expr {[llength $xs] * 5 / 100}]]
  set x1 [lindex $xs [expr {[llength $xs] * 95 / 100}]]
  set all_y [spare_median [lmap point $points {lindex $point 1}]]
  set aims {}
  for {set slot 0} {$slot < $count} {incr slot} {
    set left [expr {$x0 + ($x1 - $x0) * $slot / $count}]
    set right [expr {$x0 + ($x1 - $x0) * ($slot + 1) / $count}]
    set ys {}
    foreach point $points {
      if {[lindex $point 0] >= $left && [lindex $point 0] < $right} {
        lappend ys [lindex $point 1]
      }
    }
    set y [expr {[llength $ys] > 0 ? [spare_median $ys] : $all_y}]
    lappend aims [list [expr {($left + $right) / 2}] $y]
  }
  return $aims
}

# Spans taken in each row by fixed and firm cells and by blockages, as a dict of row y to {xMin xMax} pairs
proc spare_taken {} {
  set block [ord::get_db_block]
  set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    set top [expr {$row_y + [[$row getSite] getHeight]}]
    set spans {}
    foreach box $boxes {
      if {[$box yMin] < $top && [$box yMax] > $row_y} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    dict set taken $row_y $spans
  }
  return $taken
}

# Place a group's instances in rows from the one nearest the aim, packed west to east about the aim's x, two rows
# deep, at free sites; returns the list of {inst x y orient}
proc spare_pack {insts aim} {
  set block [ord::get_db_block]
  lassign $aim aim_x aim_y
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
  set nearest 0
  set best Inf
  set index 0
  foreach item $rows {
    set row [lindex $item 0]
    set centre [expr {[lindex $item 1] + [[$row getSite] getHeight] / 2}]
    if {abs($centre - $aim_y) < $best} {
      set best [expr {abs($centre - $aim_y)}]
      set nearest $index
    }
    incr index
  }
  # Stay inside the rows: the second row is the one above, or below at the top edge
  set first [expr {min($nearest, [llength $rows] - 2)}]
  set total 0
  foreach inst $insts {
    incr total [[$inst getMaster] getWidth]
  }
  set row_share [expr {($total + 1) / 2}]
  set placed {}
  set queue $insts
  foreach row_index [list $first [expr {$first + 1}]] {
    set row [lindex $rows $row_index 0]
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set x [expr {$aim_x - $row_share / 2}]
    set x [expr {max($row_x, $row_x + (($x - $row_x) / $site_width) * $site_width)}]
    set used 0
    while {[llength $queue] > 0 && ($used < $row_share || $row_index == $first + 1)} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      # Step east past any taken span
      set moved 1
      while {$moved} {
        set moved 0
        foreach span [dict get $::spare_taken $row_y] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set x [expr {$row_x + (([lindex $span 1] - $row_x + $site_width - 1) / $site_width) * $site_width}]
            set moved 1
          }
        }
      }
      if {$x + $width > $row_end} {
        error "spares: no room for [$inst getName] in the row at [expr {double($row_y) / $::dbu}] um"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::spare_taken $row_y [list $x [expr {$x + $width}]]
      lappend placed [list $inst $x $row_y [$row getOrient]]
      incr x $width
      incr used $width
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue] > 0} {
    error "spares: [llength $queue] cells of the group at $aim left unplaced"
  }
  return $placed
}

# Scan enable net of the flop nearest an aim whose net has room for one more load
# Global placement has already buffered scan_en, and the later repair leaves the port's own net alone, since the
# constraints hold it constant, so a spare flop joins the tree at a leaf and never at the port.
proc spare_enable_net {aim port_net} {
  lassign $aim aim_x aim_y
  set limit [fanout_limit]
  set best ""
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set enable [$inst findITerm $::scan_enable_pin]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [$enable getNet] eq $port_net} {
      continue
    }
    set net [$enable getNet]
    if {$limit > 0 && [llength [net_inputs $net]] >= $limit} {
      continue
    }
    lassign [spare_centre $inst] x y
    set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no scan enable net with room for a spare flop"
  }
  return $best
}

# Make, tie and place every group, and write the list of spares
# The flop stays free of dont_touch, because the tree builder and scan stitching must connect its clock and scan
# pins; the logic and tie cells and the tie nets are dont_touch. The floorplan check compares the routed layout with
# the committed copy of the list.
proc make_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::spare_taken [spare_taken]
  set clock_net [[$block findBTerm $::spare_clock] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: $::spare_clock or scan_en drives no net"
  }
  lassign $::tie_low tie_low_name tie_low_pin
  lassign $::tie_high tie_high_name tie_high_pin
  set masters {}
  set cell_masters {}
  foreach {kind name copies} $::spare_cells {
    lappend cell_masters $name
  }
  foreach name [concat $cell_masters [list $::spare_flop $tie_low_name $tie_high_name]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: the kit has no cell $name"
    }
    dict set masters $name $master
  }
  set list [open $::build_dir/spares.txt w]
  puts $list "# Spare cells of $::top on $::kit, written by the scan stitch step of the layout flow (flow/spares.tcl)"
  puts $list "# group place instance master x_um y_um orient, then each input pin and its tie net"
  set number 0
  set cells 0
  foreach {place count patterns} $::spare_groups {
    foreach aim [spare_aims [spare_unit_cells $patterns] $count] {
      set group [format "spare_g%02d" [incr number]]
      set members {}
      set logic {}
      set low_loads {}
      set high_loads {}
      foreach {kind name copies} $::spare_cells {
        for {set copy 1} {$copy <= $copies} {incr copy} {
          set inst [odb::dbInst_create $block [dict get $masters $name] ${group}_${kind}_$copy]
          lappend members $inst
          lappend logic $inst
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
              lappend low_loads $iterm
            }
          }
        }
      }
      set flop [odb::dbInst_create $block [dict get $masters $::spare_flop] ${group}_flop]
      lappend members $flop
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm $::scan_enable_pin] connect [spare_enable_net $aim $enable_net]
      lappend low_loads [$flop findITerm D]
      foreach pin $::spare_flop_high {
        lappend high_loads [$flop findITerm $pin]
      }
      # Tie cells, each with at most spare_tie_loads inputs, the loads dealt out in turn
      set ties {}
      foreach {loads master pin kind} [list $low_loads $tie_low_name $tie_low_pin lo $high_loads $tie_high_name $tie_high_pin hi] {
        if {[llength $loads] == 0} {
          continue
        }
        set tie_count [expr {([llength $loads] + $::spare_tie_loads - 1) / $::spare_tie_loads}]
        set nets {}
        for {set tie 1} {$tie <= $tie_count} {incr tie} {
          set inst [odb::dbInst_create $block [dict get $masters $master] ${group}_tie${kind}_$tie]
          set net [odb::dbNet_create $block ${group}_tie${kind}_${tie}_net]
          [$inst findITerm $pin] connect $net
          lappend ties $inst
          lappend nets $net
        }
        set index 0
        foreach iterm $loads {
          $iterm connect [lindex $nets [expr {$index % $tie_count}]]
          incr index
        }
        foreach net $nets {
          $net setDoNotTouch 1
        }
      }
      foreach inst [concat $logic $ties] {
        $inst setDoNotTouch 1
      }
      set members [concat [lrange $ties 0 [expr {[llength $ties] / 2 - 1}]] $members \
        [lrange $ties [expr {[llength $ties] / 2}] end]]
      foreach item [spare_pack $members $aim] {
        lassign $item inst x y orient
        puts $list [format "%s %s %s %s %.3f %.3f %s" $group $place [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $orient]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && $net ne "NULL" && [string match ${group}_tie* [$net getName]]} {
            puts $list "  [[$iterm getMTerm] getName] [$net getName]"
          }
        }
        incr cells
      }
      progress [format "%s (%s): %d cells at %.2f %.2f um" $group $place [llength $members] \
        [expr {double([lindex $aim 0]) / $::dbu}] [expr {double([lindex $aim 1]) / $::dbu}]]
    }
  }
  close $list
  connect_supplies
  progress "$number spare groups, $cells cells, placed fixed"
}
