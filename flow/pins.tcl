# Pin placement

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Track positions of a layer across its preferred direction, in um
proc track_positions {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [lmap position $positions {expr {double($position) / $dbu}}]
}

# Put pins on free tracks nearest their wanted places, in order and two tracks apart
proc place_edge_pins {edge layer wanted low high} {
  set tracks {}
  foreach position [track_positions $layer] {
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set step 2
  set order [lsort -real -index 1 $wanted]
  set slots {}
  set last -$step
  foreach pin $order {
    set wanted_position [lindex $pin 1]
    set slot 0
    while {$slot < [llength $tracks] - 1 && [lindex $tracks $slot] < $wanted_position} {
      incr slot
    }
    set slot [expr {max($slot, $last + $step)}]
    lappend slots $slot
    set last $slot
  }
  set limit [expr {[llength $tracks] - 1}]
  for {set i [expr {[llength $slots] - 1}]} {$i >= 0} {incr i -1} {
    if {[lindex $slots $i] > $limit} {
      lset slots $i $limit
    }
    set limit [expr {[lindex $slots $i] - $step}]
  }
  if {[lindex $slots 0] < 0} {
    error "$edge edge: [llength $wanted] pins do not fit on $layer"
  }
  foreach pin $order slot $slots {
    set name [lindex $pin 0]
    set position [lindex $tracks $slot]
    switch $edge {
      north {set location [list $position $::die_top]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $::die_right $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  progress "$edge edge: [llength $wanted] pins on $layer"
}

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
proc ports_like {pattern} {
  return [lsort -dictionary [lsearch -all -inline -glob $::ports $pattern]]
}

# Spread the south pins: controls at the west end, then one column a lane
set south_controls {clk rst_n smp_first}
set lane_width [expr {($core_right - $core_left) / ($lanes + double([llength $south_controls]) / $lane_bits)}]
set pin_pitch [expr {$lane_width / $lane_bits}]
set south {}
foreach name $south_controls {
  lappend south [list $name [expr {$core_left + [llength $south] * $pin_pitch}]]
}
set lane_start [expr {$core_left + [llength $south_controls] * $pin_pitch}]
foreach name [ports_like smp_data*] {
  regexp {\[(\d+)\]} $name -> bit
  set lane [expr {$bit / $lane_bits}]
  set place [expr {$lane_start + $lane * $lane_width + ($bit % $lane_bits + 0.5) * $pin_pitch}]
  lappend south [list $name $place]
}

# Spread the north pins: APB at the west, results at the east, each chain above its stripe
set core_span [expr {$core_right - $core_left}]
set north {}
proc spread {names from to} {
  set places {}
  set count [llength $names]
  set index 0
  foreach name $names {
    lappend places [list $name [expr {$from + ($to - $from) * ($index + 0.5) / $count}]]
    incr index
  }
  return $places
}
set apb [concat {pclk preset_n} [ports_like apb_*]]
lappend north {*}[spread $apb [expr {$core_left + 0.02 * $core_span}] [expr {$core_left + 0.42 * $core_span}]]
lappend north {*}[spread [ports_like res_*] [expr {$core_left + 0.56 * $core_span}] [expr {$core_left + 0.98 * $core_span}]]
lappend north {*}[spread {scan_mode scan_en} [expr {$core_left + 0.47 * $core_span}] [expr {$core_left + 0.53 * $core_span}]]
set chain_count [llength [dict get $scan_chains clk]]
foreach chain [dict get $scan_chains clk] {
  set place [expr {$core_left + ($chain + 0.5) * $core_span / $chain_count}]
  lappend north [list "scan_in\[$chain\]" [expr {$place - $pin_pitch}]]
  lappend north [list "scan_out\[$chain\]" [expr {$place + $pin_pitch}]]
}
foreach chain [dict get $scan_chains pclk] {
  set place [expr {$core_left + 0.44 * $core_span}]
  lappend north [list "scan_in\[$chain\]" $place]
  lappend north [list "scan_out\[$chain\]" [expr {$place + $pin_pitch}]]
}

# Put the stream at equal heights on both sides, so instances abut
set stream_heights {}
foreach row $stream_rows {
  lappend stream_heights [expr {$core_bottom + ($row + 0.5) * $row_height}]
}
set west {}
set east {}
foreach field {pol blk} height $stream_heights {
  lappend west [list west_$field $height]
  lappend east [list east_$field $height]
}

# Check that each port has exactly one place
set placed {}
foreach {edge pins} [list south $south north $north west $west east $east] {
  foreach pin $pins {
    lappend placed [lindex $pin 0]
  }
}
set missing {}
foreach name $ports {
  if {[llength [lsearch -all -exact $placed $name]] != 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0 || [llength $placed] != [llength $ports]} {
  error "pins without exactly one place: $missing"
}

place_edge_pins south $pin_layer_north_south $south $core_left $core_right
place_edge_pins north $pin_layer_north_south $north $core_left $core_right
place_edge_pins west $pin_layer_west_east $west $core_bottom $core_top
place_edge_pins east $pin_layer_west_east $east $core_bottom $core_top

# Check that the stream pins abut
foreach field {pol blk} {
  set west_box [lindex [[lindex [[$block findBTerm west_$field] getBPins] 0] getBoxes] 0]
  set east_box [lindex [[lindex [[$block findBTerm east_$field] getBPins] 0] getBoxes] 0]
  if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]
      || [[$west_box getTechLayer] getName] ne [[$east_box getTechLayer] getName]} {
    error "west_$field and east_$field are not at the same height and layer"
  }
}
progress "stream pins at [join [lmap height $stream_heights {format %.3f $height}] { and }] um on both edges"

run_hook pins
save_stage 2_2_pins
