# Global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_scan_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
connect_supplies
check_supply_pins
check_macros

# Put a flop in the given row, at the first free site from one end
proc place_at_edge {inst side row_index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
  set row [lindex $rows $row_index 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other isPlaced] && $other ne $inst} {
      set box [$other getBBox]
      if {[$box yMin] < $row_y + $height && [$box yMax] > $row_y} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$side eq "west"} {
    set x $row_x
    set step $site_width
  } else {
    set x [expr {$row_end - $width - ($row_end - $width - $row_x) % $site_width}]
    set step -$site_width
  }
  while {$x >= $row_x && $x + $width <= $row_end} {
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      return [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
    }
    incr x $step
  }
  error "no free site for [$inst getName] in row $row_index"
}

# Fix the stream registers at their edges, level with the stream pins
set feedthrough {}
foreach field {pol blk} row $stream_rows {
  set flops [get_cells -quiet [get_fanin -to [get_ports east_$field] -startpoints_only -only_cells]]
  set flops [lsearch -all -inline -not -exact [lmap flop $flops {get_full_name $flop}] ""]
  if {[llength $flops] != 1} {
    error "east_$field: expected one feedthrough register, found [llength $flops]: $flops"
  }
  set flop [lindex $flops 0]
  lappend feedthrough $flop
  progress "feedthrough $flop at [place_at_edge [sta::sta_to_db_inst [get_cells $flop]] east $row]"
}
foreach field {pol blk} row $stream_rows {
  set flops [get_cells -quiet [get_fanout -from [get_ports west_$field] -endpoints_only -only_cells]]
  set capture 0
  foreach flop [lsort [lmap flop $flops {get_full_name $flop}]] {
    if {$flop eq "" || $flop in $feedthrough} {
      continue
    }
    progress "capture $flop at [place_at_edge [sta::sta_to_db_inst [get_cells $flop]] west [expr {$row + $capture}]]"
    incr capture
  }
  if {$capture == 0} {
    error "west_$field: no capture register found"
  }
}

# Find the cells of each lane: its own registers and the logic that feeds no other lane or unit
set lane_cells {}
set other_registers {}
foreach register [get_cells [all_registers -cells]] {
  if {[regexp {^g_lane\[(\d+)\]\.} [get_full_name $register] -> lane]} {
    dict lappend lane_cells $lane $register
  } else {
    lappend other_registers $register
  }
}
proc input_cone {cells} {
  return [get_fanin -to [get_pins -of_objects $cells -filter "direction==input"] -only_cells]
}
set owner {}
foreach lane [dict keys $lane_cells] {
  foreach cell [input_cone [dict get $lane_cells $lane]] {
    set name [get_full_name $cell]
    if {$name eq ""} {
      continue
    }
    if {[dict exists $owner $name] && [dict get $owner $name] != $lane} {
      dict set owner $name several
    } else {
      dict set owner $name $lane
    }
  }
}
foreach cell [concat [input_cone $other_registers] [get_fanin -to [all_outputs] -only_cells]] {
  dict set owner [get_full_name $cell] several
}
foreach lane [dict keys $lane_cells] {
  foreach cell [dict get $lane_cells $lane] {
    dict set owner [get_full_name $cell] $lane
  }
}

# Fence each lane into its own column between the south and north bands
# The fences hold for global placement alone, so that repair and clock buffers may go anywhere later.
set core [$block getCoreArea]
set column [expr {[$core dx] / $lanes}]
set column_bottom [expr {[$core yMin] + int($south_band * [$core dy])}]
set column_top [expr {[$core yMax] - int($north_band * [$core dy])}]
set groups {}
foreach lane [lsort -integer [dict keys $lane_cells]] {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  set left [expr {[$core xMin] + int($lane * $column)}]
  odb::dbBox_create $region $left $column_bottom [expr {[$core xMin] + int(($lane + 1) * $column)}] $column_top
  lappend groups [odb::dbGroup_create $region lane_$lane]
}
set guided 0
foreach {name lane} $owner {
  if {$lane ne "several"} {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      [lindex $groups $lane] addInst $inst
      incr guided
    }
  }
}
progress [format "lanes fenced in columns %.2f um wide from %.1f to %.1f um: %d cells" \
  [expr {double($column) / $dbu}] [expr {double($column_bottom) / $dbu}] [expr {double($column_top) / $dbu}] $guided]

# Hold every tie net and tie cell out of repair, where the kit sets a fanout limit
# The placer's repair would otherwise build a buffer tree on a tie net over the limit. Such a net is split by
# place once its loads have places. Ties of ports stay free, because scan stitching takes out those that hold
# scan_out low.
set fanout_limit [fanout_limit]
set tie_drivers {}
foreach net [expr {$fanout_limit > 0 ? [tie_nets] : {}}] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      dict lappend tie_drivers [[[$iterm getInst] getMaster] getName] $iterm
    }
  }
}

# Spread the cells, timing driven
set density [expr {min(0.95, [utilization] + $density_margin)}]
progress [format "placement density %.3f at utilization %.3f" $density [utilization]]
run_hook global_place
global_placement -timing_driven -routability_driven -density $density

# Drop the fences
foreach group $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Relax the placement from where it stands
# This keeps the columns in order and takes back most of the wire that the fences cost.
global_placement -incremental -timing_driven -routability_driven -density $density

# Cut a list of {item x y} into groups of at most size items, halving along the longer side each time
proc split_by_place {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + $size - 1) / $size}]
  set cut [expr {$size * (($groups + 1) / 2)}]
  return [concat [split_by_place [lrange $points 0 [expr {$cut - 1}]] $size] \
    [split_by_place [lrange $points $cut end] $size]]
}

# Name a new tie cell after the first free index, and its net after the cell
# A net must not share the name of a cell, since both stand in one Verilog name space.
set tie_index 0
proc next_tie_name {} {
  set block [ord::get_db_block]
  while {1} {
    set name tie_[incr ::tie_index]
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"
        && [$block findInst ${name}_net] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} {
      return $name
    }
  }
}

# Share the loads of each kind of tie cell out by place, at most the fanout limit to a cell
# All loads of one tie master are pooled and cut into groups of nearby pins. Each group gets a tie cell at its
# centre, for detailed placement to legalize. New cells are made where the groups outnumber the cells, and
# cells left over are removed.
foreach {master_name drivers} $tie_drivers {
  set points {}
  foreach driver $drivers {
    set net [$driver getNet]
    $net setDoNotTouch 0
    foreach iterm [net_inputs $net] {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set tie_groups [split_by_place $points $fanout_limit]
  set master [[[lindex $drivers 0] getInst] getMaster]
  set output [[[lindex $drivers 0] getMTerm] getName]
  while {[llength $drivers] < [llength $tie_groups]} {
    set name [next_tie_name]
    set tie [odb::dbInst_create $block $master $name]
    [$tie findITerm $output] connect [odb::dbNet_create $block ${name}_net]
    $tie setDoNotTouch 1
    lappend drivers [$tie findITerm $output]
  }
  foreach driver $drivers group $tie_groups {
    set tie [$driver getInst]
    set net [$driver getNet]
    if {$group eq ""} {
      $tie setDoNotTouch 0
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      continue
    }
    set x 0
    set y 0
    foreach point $group {
      lassign $point iterm point_x point_y
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      incr x $point_x
      incr y $point_y
    }
    $tie setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
      [expr {$y / [llength $group] - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
  }
  foreach driver [lrange $drivers 0 [expr {[llength $tie_groups] - 1}]] {
    [$driver getNet] setDoNotTouch 1
  }
  progress "[llength $points] loads of $master_name shared out over [llength $tie_groups] tie cells"
}
check_tie_nets

report_timing_figures 3_1_global_place
save_stage 3_1_global_place
