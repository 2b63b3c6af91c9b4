# RESULT register ECO: patch and place

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] result_netlist.tcl]

# Load the base level's routed database
set clock_tree_built 1
read_views
read_db $::env(BASE_DIR)/6_2_final.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# Patch the netlist in place
eco_result_netlist

# Aim each new cell at the cells it connects to, loads first, so that the decode follows the gates it feeds
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [dict exists $::targets [$peer getName]]} {
        lappend points [dict get $::targets [$peer getName]]
      } elseif {$peer ne $inst && [$peer isPlaced] && ![string match $::eco_prefix* [$peer getName]]} {
        set box [$peer getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

# Register whose data input a new gate drives, if any
proc data_register {inst} {
  set net [[eco_output $inst] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] isPlaced]
        && ![string match $::eco_prefix* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set targets {}
set order [concat \
  [lsearch -all -inline -glob [lmap inst $eco_new_insts {$inst getName}] ${eco_prefix}data_*] \
  [lsearch -all -inline -glob [lmap inst $eco_new_insts {$inst getName}] ${eco_prefix}error_*] \
  [lsearch -all -inline -glob [lmap inst $eco_new_insts {$inst getName}] ${eco_prefix}select_?] \
  [lsearch -all -inline -glob [lmap inst $eco_new_insts {$inst getName}] ${eco_prefix}select_term_*]]
if {[llength $order] != [llength $eco_new_insts]} {
  error "eco: [llength $order] of [llength $eco_new_insts] new cells have a known role"
}
foreach name $order {
  set points [placed_neighbours [$block findInst $name]]

  # Put a gate on a read-data input beside its register, since the old data net already runs there
  set register [data_register [$block findInst $name]]
  if {$register ne ""} {
    set box [$register getBBox]
    set points [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {[llength $points] == 0} {
    error "eco: $name connects to no placed cell"
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  dict set targets $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Runs of adjacent fillers in the rows of the north band
set core [$block getCoreArea]
set band_bottom [expr {[$core yMax] - int($north_band * [$core dy])}]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $band_bottom} {
    continue
  }
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
# Places that an earlier round left with routing violations, which their cells must not take again
set avoid {}
if {[file exists $build_dir/avoid.txt]} {
  set avoid_file [open $build_dir/avoid.txt]
  foreach line [split [read $avoid_file] \n] {
    if {[llength $line] == 3} {
      lassign $line name x y
      dict lappend avoid $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }
  close $avoid_file
  progress "[dict size $avoid] cells avoid the places of an earlier round"
}

set runs {}
dict for {row list} $fillers {
  set run {}
  foreach filler [lsort -integer -index 0 $list] {
    lassign $filler x0 x1 inst
    if {[llength $run] > 0 && [lindex $run 1] == $x0} {
      lset run 1 $x1
      lset run 3 [concat [lindex $run 3] [list $inst]]
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run [list $x0 $x1 $row [list $inst] [$inst getOrient]]
    }
  }
  lappend runs $run
}
progress "[llength $runs] runs of fillers in the north band, above y [expr {double($band_bottom) / $dbu}] um"

# Wires of the unchanged nets on the two lowest metal layers in each row of the band, which shut in the pins of a
# cell placed under them, since the router must leave those wires where they are
set low_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 2} {
    dict set low_layers [$layer getName] 1
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_wires {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_changed_nets [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || ![dict exists $low_layers [[$shape getTechLayer] getName]] || [$shape yMax] <= $band_bottom} {
      continue
    }
    foreach row [dict keys $fillers] {
      if {[$shape yMin] < $row + $row_height && [$shape yMax] > $row} {
        dict lappend row_wires $row [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}

# Wires over a place of the given width
proc wires_over {row x width} {
  set count 0
  if {[dict exists $::row_wires $row]} {
    foreach wire [dict get $::row_wires $row] {
      if {[lindex $wire 0] < $x + $width && [lindex $wire 1] > $x} {
        incr count
      }
    }
  }
  return $count
}

# Put each new cell into a run of fillers wide enough, on a site, and take out the fillers that it covers
# Of the 40 places nearest its aim, a cell takes the one under the fewest such wires.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed {}
set report [open $build_dir/reports/7_1_place.cells w]
puts $report "# new cells of the RESULT ECO: instance master x y width height (um) distance from aim (um) wires over it,\
  written by eco/result_place.tcl"
foreach name $order {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  lassign [dict get $targets $name] target_x target_y
  set candidates {}
  set index 0
  foreach run $runs {
    lassign $run x0 x1 row
    if {$x1 - $x0 >= $width} {
      set aimed [expr {max($x0, min($x1 - $width, $target_x - $width / 2))}]
      set aimed [expr {$x0 + (($aimed - $x0) / $site_width) * $site_width}]
      foreach x [lsort -unique -integer [list $aimed $x0 [expr {$x0 + (($x1 - $width - $x0) / $site_width) * $site_width}]]] {
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($row - $target_y)}]
        set allowed 1
        if {[dict exists $avoid $name]} {
          foreach place [dict get $avoid $name] {
            if {$row == [lindex $place 1] && abs($x - [lindex $place 0]) < 2 * $width} {
              set allowed 0
            }
          }
        }
        if {$allowed} {
          lappend candidates [list $cost $index $x $row]
        }
      }
    }
    incr index
  }
  if {[llength $candidates] == 0} {
    error "eco: no run of fillers in the north band is wide enough for $name"
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 39] {
    lassign $candidate cost index x row
    set wires [wires_over $row $x $width]
    if {$best eq "" || $wires < $best_wires} {
      set best [list $index $x]
      set best_cost $cost
      set best_wires $wires
    }
  }
  lassign $best index x
  lassign [lindex $runs $index] x0 x1 row members orient
  set kept {}
  foreach filler $members {
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
    } else {
      lappend kept $filler
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $row
  $inst setPlacementStatus PLACED
  puts $report [format "%s %s %.3f %.3f %.3f %.3f %.3f %d" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($row) / $dbu}] [expr {double($width) / $dbu}] \
    [expr {double([[$inst getMaster] getHeight]) / $dbu}] [expr {double($best_cost) / $dbu}] $best_wires]

  # Split the run around the cell
  set runs [lreplace $runs $index $index]
  foreach {from to} [list $x0 $x [expr {$x + $width}] $x1] {
    if {$to > $from} {
      set part {}
      foreach filler $kept {
        if {[[$filler getBBox] xMin] >= $from && [[$filler getBBox] xMax] <= $to} {
          lappend part $filler
        }
      }
      lappend runs [list $from $to $row $part $orient]
    }
  }
}
close $report
progress "[llength $order] cells placed over [llength $removed] fillers, listed in $build_dir/reports/7_1_place.cells"

# Fill the rest of the freed sites
filler_placement -prefix ${eco_prefix}fill_ $fill_cells
connect_supplies
check_placement -verbose
check_supply_pins
set removed_file [open $build_dir/reports/7_1_place.removed w]
puts $removed_file "# fillers removed by the RESULT ECO, written by eco/result_place.tcl"
puts $removed_file [join [lsort $removed] \n]
close $removed_file

# Unroute the changed nets, and list them for the router
set changed [lsort [dict keys $eco_changed_nets]]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: changed net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list_file [open $build_dir/changed_nets.txt w]
puts $list_file [join $changed \n]
close $list_file

set added [expr {[llength [$block getInsts]] - $start_cells + [llength $removed]}]
set route_figures [list eco_cells [llength $eco_new_insts] eco_fillers_removed [llength $removed] \
  eco_instances_added $added eco_nets_changed [llength $changed]]
progress "[llength $eco_new_insts] cells and [expr {$added - [llength $eco_new_insts]}] fillers added,\
  [llength $removed] fillers removed, [llength $changed] nets to route"
save_stage 7_1_place
