# Floorplan and scan check

set kit $::env(KIT)
set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

set pending {}

# Print one item with its figure and verdict
# A miss that the pending list names is OPEN and passes; a listed item that passes fails, so that its row goes.
proc item {name passed text} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {[dict exists $::pending $name]} {
    if {$passed} {
      set verdict FAIL
      append text "; remove floorplan/$::kit/$name from the pending list"
    } else {
      set verdict OPEN
    }
  }
  puts [format "%-20s %s  %s" $name $verdict [string trimright $text]]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

# Print up to five names of a list
proc some {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} {
    append text ", ..."
  }
  return $text
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Edge of the die that a pin box lies on, or "none"
proc edge_of {box} {
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return none
}

# Routing level of a layer name
proc level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "layer $name is not in the technology"
  }
  return [$layer getRoutingLevel]
}

# Upper layer of a range such as M2-M6
proc upper_layer {range} {
  return [lindex [split $range -] end]
}

# Port that drives a pin through buffers, inverters and clock gates, or "" if none
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# Pin that drives a net through buffers and inverters, or the port's name
proc driver_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[clocked [$inst getMaster]] || [llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Whether a cell takes a clock: flops, latches and clock gates
proc clocked {master} {
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# Name as the flow lists it, without the DEF's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Stop with a failure on anything that cannot be read
try {
  # Read the project's own rows of the pending list, if there is one: floorplan/KIT/ITEM and a reason
  if {[file exists $project/signoff/pending]} {
    set file [open $project/signoff/pending]
    while {[gets $file line] >= 0} {
      if {[regexp "^floorplan/$kit/(\\S+)\\s+(.+)$" $line -> name reason]} {
        dict set pending $name $reason
      }
    }
    close $file
  }

  # Read the flow's settings and the specification's layer limits
  source $project/flow/design.tcl
  set utilization_setting $utilization
  source $project/flow/$kit.tcl
  source $project/flow/spares.tcl
  set limits_file $project/signoff/sts_corr_$kit.limits.toml
  set file [open $limits_file]
  set limits [read $file]
  close $file
  if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]
      || ![regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
    error "no top_layer or top_supply_layer in $limits_file"
  }

  # Read the placed design
  puts "check_floorplan: reading $::env(DEF_FILE) on $kit"
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "the DEF holds no placed design"
  }
  set dbu [$block getDbUnitsPerMicron]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Utilization: placed cells, taps included and fillers left out, over the core
  # The tree and repair still add cells, so the placed figure may lie below 58% by up to the plan's growth
  # (24% on ASAP7, 20% on IHP), and never above it.
  set growth [dict get {asap7 1.24 ihp 1.20} $platform]
  set target 58.0
  set area 0.0
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  item placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances unplaced [some $unplaced]"
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set lowest [expr {$target / $growth}]
  item utilization [expr {$utilization >= $lowest && $utilization <= $target}] \
    [format "%.1f%% of the core (target %.0f%%, accepted %.1f to %.1f%% before the tree and repair)" \
      $utilization $target $lowest $target]

  # SLVT share on ASAP7: at most a quarter of the logic cells
  # Taps, fill and decap carry no signal pin and are left out of the count.
  if {$platform eq "asap7"} {
    set logic_cells 0
    set slvt_cells 0
    set slvt_area 0.0
    set logic_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        continue
      }
      set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
      incr logic_cells
      set logic_area [expr {$logic_area + $cell_area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $cell_area}]
      }
    }
    if {$logic_cells == 0} {
      error "no logic cells to count"
    }
    set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
    item slvt_share [expr {$slvt_share <= 25.0}] \
      [format "%d of %d logic cells are SLVT, %.1f%% (at most 25%%), %.1f%% of their area" \
        $slvt_cells $logic_cells $slvt_share [expr {100.0 * $slvt_area / $logic_area}]]
  }

  # Outline: 1.2 tall to 1 wide
  set ratio [expr {double([$die dy]) / [$die dx]}]
  item aspect [expr {abs($ratio / 1.2 - 1.0) <= 0.01}] \
    [format "die %.3f x %.3f um, %.3f tall to 1 wide (target 1.2 within 1%%)" \
      [microns [$die dx]] [microns [$die dy]] $ratio]
  item flow_targets [expr {abs($utilization_setting - 0.58) < 1e-9 && abs($aspect - 1.2) < 1e-9}] \
    [format "the flow's targets are %.0f%% and %.2f tall to 1 wide" [expr {100 * $utilization_setting}] $aspect]

  # Outline: the frozen die and core of the flow's settings
  lassign $die_size die_width die_height
  lassign $core_size core_width core_height
  set outline_match [expr {abs([microns [$die dx]] - $die_width) < 1e-6 && abs([microns [$die dy]] - $die_height) < 1e-6
    && abs([microns [$core dx]] - $core_width) < 1e-6 && abs([microns [$core dy]] - $core_height) < 1e-6}]
  item outline_frozen $outline_match \
    [format "die %.3f x %.3f um and core %.3f x %.3f um, frozen at die %.3f x %.3f um and core %.3f x %.3f um" \
      [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] \
      $die_width $die_height $core_width $core_height]

  # Keep-outs: nothing between core and die, nothing on a hard blockage
  set outside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  item keepout_margin [expr {[llength $outside] == 0}] \
    [format "%d instances in the margin between core and die (%.2f um west and east, %.2f um south and north) %s" \
      [llength $outside] [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
      [some $outside]]
  set blocked {}
  set hard 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    incr hard
    set area_box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < [$area_box xMax] && [$box xMax] > [$area_box xMin]
          && [$box yMin] < [$area_box yMax] && [$box yMax] > [$area_box yMin]} {
        lappend blocked [$inst getName]
      }
    }
  }
  item keepout_blockages [expr {[llength $blocked] == 0}] \
    "[llength $blocked] instances on $hard hard placement blockages [some $blocked]"

  # Pin sides
  set sides {}
  set layers {}
  set boxes {}
  set off_edge {}
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
          dict set supply_pins $name [[$box getTechLayer] getName]
        }
      }
      continue
    }
    if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
      lappend off_edge $name
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge [edge_of $box]
    if {$edge eq "none"} {
      lappend off_edge $name
    }
    dict set sides $name $edge
    dict set layers $name [[$box getTechLayer] getName]
    dict set boxes $name $box
  }
  item pins_on_edges [expr {[llength $off_edge] == 0}] \
    "[dict size $sides] pins, [llength $off_edge] without a shape on a die edge [some $off_edge]"

  foreach {edge patterns} {
    south {clk rst_n smp_*}
    north {pclk preset_n apb_* res_* scan_*}
    west {west_*}
    east {east_*}
  } {
    set wrong {}
    set count 0
    dict for {name side} $sides {
      set wanted 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted 1
        }
      }
      if {$wanted} {
        incr count
        if {$side ne $edge} {
          lappend wrong "$name ($side)"
        }
      } elseif {$side eq $edge && $edge in {west east}} {
        lappend wrong "$name ($side)"
      }
    }
    item pins_$edge [expr {[llength $wrong] == 0 && $count > 0}] \
      "$count pins of [join $patterns { }] belong here, [llength $wrong] misplaced [some $wrong]"
  }

  # Samples in lane order, lane 0 at the west
  set previous_east -Inf
  set disordered {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set positions {}
    for {set bit 0} {$bit < $lane_bits} {incr bit} {
      set name "smp_data\[[expr {$lane * $lane_bits + $bit}]\]"
      if {![dict exists $boxes $name]} {
        error "pin $name is missing"
      }
      set box [dict get $boxes $name]
      lappend positions [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[tcl::mathfunc::min {*}$positions] <= $previous_east} {
      lappend disordered $lane
    }
    set previous_east [tcl::mathfunc::max {*}$positions]
  }
  item pins_lane_order [expr {[llength $disordered] == 0}] \
    "$lanes lanes of $lane_bits sample pins from west to east, [llength $disordered] out of order [some $disordered]"

  # Core clock at the south-west corner
  set clock_box [dict get $boxes clk]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set west_of_clock {}
  dict for {name side} $sides {
    set box [dict get $boxes $name]
    if {$side eq "south" && $name ne "clk" && ([$box xMin] + [$box xMax]) / 2 < $clock_x} {
      lappend west_of_clock $name
    }
  }
  set clock_offset [expr {double($clock_x - [$die xMin]) / [$die dx]}]
  item pins_clock_corner \
    [expr {[dict get $sides clk] eq "south" && [llength $west_of_clock] == 0 && $clock_offset <= 0.1}] \
    [format "clk on the %s edge at %.1f%% of the width from the west corner, %d south pins west of it %s" \
      [dict get $sides clk] [expr {100 * $clock_offset}] [llength $west_of_clock] [some $west_of_clock]]

  # Stream pins abut: same offset and layer on both edges
  set unequal {}
  foreach field {pol blk} {
    set west_box [dict get $boxes west_$field]
    set east_box [dict get $boxes east_$field]
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]
        || [dict get $layers west_$field] ne [dict get $layers east_$field]} {
      lappend unequal $field
    }
    lappend stream_places [format "%s at %.3f um on %s and %.3f um on %s" $field \
      [microns [$west_box yMin]] [dict get $layers west_$field] [microns [$east_box yMin]] [dict get $layers east_$field]]
  }
  item pins_stream_abut [expr {[llength $unequal] == 0}] [join $stream_places "; "]

  # Routing layers: signals up to the top layer, supplies up to the top supply layer
  set top_level [level $top_layer]
  set supply_level [level $top_supply_layer]
  set settings_high {}
  foreach {setting value} [list signal_layers [upper_layer $signal_layers] clock_layers [upper_layer $clock_layers] \
      pin_layer_north_south $pin_layer_north_south pin_layer_west_east $pin_layer_west_east] {
    if {[level $value] > $top_level} {
      lappend settings_high "$setting $value"
    }
  }
  if {[level $grid_pin_layer] > $supply_level} {
    lappend settings_high "grid_pin_layer $grid_pin_layer"
  }
  item layers_settings [expr {[llength $settings_high] == 0}] \
    "signals $signal_layers, clock $clock_layers, pins $pin_layer_north_south and $pin_layer_west_east, grid pins $grid_pin_layer (limits $top_layer and $top_supply_layer) [some $settings_high]"
  set high_pins {}
  dict for {name layer} $layers {
    if {[level $layer] > $top_level} {
      lappend high_pins "$name ($layer)"
    }
  }
  set high_wires {}
  set signal_wires 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_level : $top_level}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {[$layer getRoutingLevel] > $limit} {
          lappend high_wires "[$net getName] ([$layer getName])"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$supply} {
      incr signal_wires
      $decoder begin $wire
      while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
          set layer [[$decoder getVia] getTopLayer]
        } else {
          set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend high_wires "[$net getName] ([$layer getName])"
          break
        }
      }
    }
  }
  dict for {name layer} $supply_pins {
    if {[level $layer] > $supply_level} {
      lappend high_pins "$name ($layer)"
    }
  }
  item layers_pins [expr {[llength $high_pins] == 0}] \
    "[llength $high_pins] signal pins above $top_layer or supply pins above $top_supply_layer [some $high_pins]"
  item layers_wires [expr {[llength $high_wires] == 0}] \
    "[llength $high_wires] wires above their limit, $signal_wires routed signal nets [some [lsort -unique $high_wires]]"

  # Scan chains: read the flow's chain list
  set file [open $::env(CHAIN_FILE)]
  set chains {}
  set chain_clock {}
  set number ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> number clock length]} {
      dict set chains $number {}
      dict set chain_clock $number $clock
      dict set chain_length $number $length
    } elseif {$number ne "" && [regexp {^\s+(\S+)\s*$} $line -> flop]} {
      dict lappend chains $number $flop
    } else {
      close $file
      error "cannot read line of $::env(CHAIN_FILE): $line"
    }
  }
  close $file
  set numbers [lsort -integer [dict keys $chains]]
  set lengths [lmap number $numbers {llength [dict get $chains $number]}]
  set short {}
  foreach number $numbers {
    if {[llength [dict get $chains $number]] != [dict get $chain_length $number]} {
      lappend short $number
    }
  }
  set planned [expr {[dict get $scan_chains clk] eq {0 1 2 3 4 5 6 7} && [dict get $scan_chains pclk] eq {8}}]
  item chains_count [expr {$numbers eq {0 1 2 3 4 5 6 7 8} && [llength $short] == 0 && $planned}] \
    "chains [join $numbers { }] of lengths [join $lengths { }], [llength $short] lengths unlike their headers"

  # Each chain on its clock, traced from the flops' clock pins to a port
  set wrong_clock {}
  set missing {}
  dict for {number flops} $chains {
    set clock [expr {$number < 8 ? "clk" : "pclk"}]
    if {[dict get $chain_clock $number] ne $clock} {
      lappend wrong_clock "chain $number listed on [dict get $chain_clock $number]"
    }
    foreach flop $flops {
      if {![dict exists $instances $flop]} {
        lappend missing $flop
        continue
      }
      set inst [dict get $instances $flop]
      set root [source_port [$inst findITerm CLK]]
      if {$root ne $clock} {
        lappend wrong_clock "$flop on '$root' in chain $number"
      }
    }
  }
  item chains_clocks [expr {[llength $wrong_clock] == 0 && [llength $missing] == 0}] \
    "chains 0 to 7 on clk and 8 on pclk: [llength $wrong_clock] flops on another clock, [llength $missing] not in the DEF [some [concat $wrong_clock $missing]]"

  # Stitching: scan_in, each flop, scan_out, through buffers and inverters
  set broken {}
  dict for {number flops} $chains {
    set previous "scan_in\[$number\]"
    foreach flop $flops {
      if {![dict exists $instances $flop]} {
        continue
      }
      set inst [dict get $instances $flop]
      if {[driver_of [[$inst findITerm $scan_in_pin] getNet]] ne $previous} {
        lappend broken "$flop in chain $number"
      }
      set previous [$inst findITerm $scan_out_pin]
    }
    if {[driver_of [[$block findBTerm "scan_out\[$number\]"] getNet]] ne $previous} {
      lappend broken "scan_out\[$number\]"
    }
  }
  item chains_stitched [expr {[llength $broken] == 0}] "[llength $broken] breaks from scan_in to scan_out [some $broken]"

  # Every scan flop in one chain, its enable on scan_en
  set members [dict create]
  dict for {number flops} $chains {
    foreach flop $flops {
      dict incr members $flop
    }
  }
  set scan_flops 0
  set outside_chains {}
  set free_enable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm $scan_in_pin] eq "NULL" || [$master findMTerm $scan_enable_pin] eq "NULL"} {
      continue
    }
    incr scan_flops
    set name [plain [$inst getName]]
    if {![dict exists $members $name] || [dict get $members $name] != 1} {
      lappend outside_chains $name
    }
    if {[source_port [$inst findITerm $scan_enable_pin]] ne "scan_en"} {
      lappend free_enable $name
    }
  }
  item chains_cover [expr {[llength $outside_chains] == 0 && $scan_flops == [dict size $members]}] \
    "$scan_flops scan flops, [dict size $members] in chains, [llength $outside_chains] in none or in several [some $outside_chains]"
  item chains_enable [expr {[llength $free_enable] == 0}] \
    "[llength $free_enable] scan flops whose enable is not driven from scan_en [some $free_enable]"

  # No chain ends on a synchronizer's first stage
  set first_stages {}
  dict for {name inst} $instances {
    if {![clocked [$inst getMaster]]} {
      continue
    }
    if {[string match {*sync.first_stage*} $name] || [string match {*sync.stages\[0\]*} $name]} {
      lappend first_stages $name
    }
  }
  set ends_on_first {}
  dict for {number flops} $chains {
    if {[lindex $flops end] in $first_stages} {
      lappend ends_on_first "chain $number"
    }
  }
  item chains_ends [expr {[llength $first_stages] > 0 && [llength $ends_on_first] == 0}] \
    "[llength $first_stages] synchronizer first stages, [llength $ends_on_first] chains end on one [some $ends_on_first]"

  # Spare cells against the committed list of the level
  # The list is the flow's spares.txt of the recorded layout: each spare with its master, place and orientation, and
  # each tied input with its net.
  set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$project/doc/spares/sts_corr_$kit.txt"}]
  set file [open $spare_list]
  set listed [dict create]
  set listed_ties [dict create]
  set spare_name ""
  while {[gets $file line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^(spare_g\d+) (north|middle) (\S+) (\S+) ([-0-9.]+) ([-0-9.]+) (\S+)$} $line -> group place spare_name master x y orient]} {
      dict set listed $spare_name [list $group $place $master $x $y $orient]
      dict set listed_ties $spare_name {}
    } elseif {$spare_name ne "" && [regexp {^  (\S+) (\S+)$} $line -> pin net]} {
      dict lappend listed_ties $spare_name $pin $net
    } else {
      error "cannot read line of $spare_list: $line"
    }
  }
  close $file
  if {[dict size $listed] == 0} {
    error "$spare_list lists no spare"
  }
  set groups {}
  set spare_flops {}
  dict for {name entry} $listed {
    lassign $entry group place master
    dict set groups $group $place
    if {[$::block findInst $name] ne "NULL" && [[[$::block findInst $name] getMaster] findMTerm $scan_in_pin] ne "NULL"} {
      lappend spare_flops $name
    }
  }

  # Each listed spare present, of its master, at its place and orientation, fixed; no other spare in the layout
  set place_faults {}
  dict for {name entry} $listed {
    lassign $entry group place master x y orient
    if {![dict exists $instances $name]} {
      lappend place_faults "$name missing"
      continue
    }
    set inst [dict get $instances $name]
    lassign [$inst getLocation] inst_x inst_y
    if {[[$inst getMaster] getName] ne $master} {
      lappend place_faults "$name is [[$inst getMaster] getName], listed $master"
    }
    if {abs([microns $inst_x] - $x) > 0.0005 || abs([microns $inst_y] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
      lappend place_faults [format "%s at %.3f %.3f %s, listed %.3f %.3f %s" $name [microns $inst_x] [microns $inst_y] \
        [$inst getOrient] $x $y $orient]
    }
    if {![$inst isFixed]} {
      lappend place_faults "$name not fixed"
    }
  }
  dict for {name inst} $instances {
    if {[string match spare_g* $name] && ![dict exists $listed $name]} {
      lappend place_faults "$name not listed"
    }
  }
  set north [llength [lsearch -all [dict values $groups] north]]
  set middle [llength [lsearch -all [dict values $groups] middle]]
  item spares_place [expr {[llength $place_faults] == 0}] \
    "[dict size $listed] spares listed in [dict size $groups] groups ($north north, $middle middle), [llength $place_faults] missing, moved, of another master or unlisted [some $place_faults]"

  # Tie nets: each driven by one tie cell of its group, with at most 8 loads, all of that group
  set tie_faults {}
  set tie_nets [dict create]
  foreach net [$::block getNets] {
    if {[regexp {^(spare_g\d+)_tie} [$net getName] -> group]} {
      dict set tie_nets [$net getName] $group
      set drivers {}
      set loads 0
      foreach iterm [$net getITerms] {
        set owner [plain [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
          lappend drivers $owner
        } else {
          incr loads
          if {![string match ${group}_* $owner]} {
            lappend tie_faults "[$net getName] reaches $owner"
          }
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend tie_faults "[$net getName] reaches a port"
      }
      if {[llength $drivers] != 1 || ![string match ${group}_tie* [lindex $drivers 0]]} {
        lappend tie_faults "[$net getName] driven by [join $drivers ,]"
      }
      if {$loads > 8} {
        lappend tie_faults "[$net getName] has $loads loads"
      }
    }
  }

  # Logic cells: every input on its group's tie net, as listed; output open
  set logic_faults {}
  set logic_count 0
  dict for {name entry} $listed {
    if {![dict exists $instances $name] || [string match *_tie* $name] || $name in $spare_flops} {
      continue
    }
    incr logic_count
    set inst [dict get $instances $name]
    set group [lindex $entry 0]
    set ties [dict get $listed_ties $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend logic_faults "$name/$pin drives [$net getName]"
        }
      } elseif {$net eq "NULL" || ![dict exists $ties $pin] || [$net getName] ne [dict get $ties $pin]
          || ![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]] ne $group} {
        lappend logic_faults "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
  item spares_logic [expr {[llength $logic_faults] == 0 && [llength $tie_faults] == 0 && $logic_count > 0}] \
    "$logic_count spare logic cells on [dict size $tie_nets] tie nets of their groups: [llength $logic_faults] inputs off their tie net or outputs driving, [llength $tie_faults] tie net faults [some [concat $logic_faults $tie_faults]]"

  # Flops: data and reset on their tie nets as listed, clock on an ungated leaf of the clock port, in a chain
  # The clock is traced from the flop's clock pin through buffers and inverters alone; a clock gate on the way fails.
  set flop_faults {}
  foreach name $spare_flops {
    if {![dict exists $instances $name]} {
      continue
    }
    set inst [dict get $instances $name]
    set group [lindex [dict get $listed $name] 0]
    set ties [dict get $listed_ties $name]
    if {[llength $ties] == 0} {
      lappend flop_faults "$name has no tied input listed"
    }
    foreach {pin net_name} $ties {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL" || [$net getName] ne $net_name || ![dict exists $tie_nets $net_name]
          || [dict get $tie_nets $net_name] ne $group} {
        lappend flop_faults "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
    set root ""
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set root [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        set root "an undriven net"
        break
      }
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getSigType] eq "SIGNAL"} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} {
        set root "[plain [$driver getName]] ([[$driver getMaster] getName])"
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$root ne $spare_clock} {
      lappend flop_faults "$name clocked from $root"
    }
    if {![dict exists $members $name]} {
      lappend flop_faults "$name in no chain"
    }
    set scan_in [$inst findITerm $scan_in_pin]
    if {[$scan_in getNet] eq "NULL" || [driver_of [$scan_in getNet]] eq ""} {
      lappend flop_faults "$name/$scan_in_pin undriven"
    }
  }
  item spares_flops [expr {[llength $flop_faults] == 0 && [llength $spare_flops] == [dict size $groups]}] \
    "[llength $spare_flops] spare flops in [dict size $groups] groups: [llength $flop_faults] with data or reset off their tie net, clock not on an ungated leaf of $spare_clock, or in no chain [some $flop_faults]"
} on error message {
  puts "check_floorplan: FAIL, cannot finish: $message"
  exit 2
}
puts "check_floorplan: $failures items failed on $kit"
exit [expr {$failures > 0}]
