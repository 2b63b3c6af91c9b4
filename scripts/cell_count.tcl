# Cell count by layout step

lassign $argv kit build_dir out_file
if {$out_file eq ""} {
  puts "usage: tclsh cell_count.tcl KIT BUILD_DIR OUT_FILE"
  exit 2
}

proc progress {text} {
  puts "CELLS: $text"
}

set project [file normalize [file join [file dirname [info script]] ..]]
source $project/flow/design.tcl
source $project/flow/$kit.tcl

# Read the size of every cell from the kit's LEF files
set cell_area [dict create]
foreach lef $cell_lefs {
  set input [open $lef]
  set macro ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set cell_area $macro [expr {$width * $height}]
      set macro ""
    }
  }
  close $input
}
if {[dict size $cell_area] == 0} {
  error "no cell sizes in $cell_lefs"
}

# Steps in flow order, each with the DEF it writes
set steps {
  2_1_floorplan synthesis
  2_4_scan_swap "scan flop swap"
  3_1_global_place "global placement"
  3_2_scan_stitch "scan stitching"
  3_3_repair "design repair"
  4_1_clock_trunk "clock trunk"
  4_2_clock_tree "clock tree"
  4_3_clock_repair "repair after the tree"
  4_4_shift_repair "shift-mode hold repair"
  5_2_route_repair "repair after global route"
  5_4_antenna "antenna repair"
  6_2_final final
}

# Class of a placed cell, from the name that its step gave it
# Fill, decap, taps and end caps are physical cells, which the placed count leaves out.
proc cell_class {name master} {
  if {[regexp -nocase {FILL|DECAP|TAPCELL} $master]} {
    return physical
  }
  # Design and timing repair share the buffer names, so their split is read from the step that adds them.
  foreach {pattern class} {
    hold* hold
    clkbuf* clock clkload* clock clock_* clock
    input* port output* port
    rebuffer* repair remap* repair split* repair gate_clone* repair
    fanout* repair max_* repair load* repair wire* repair
    ANTENNA* antenna
    tie_* tie
    spare_g* spare
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return synthesized
}

# Count the cells of one DEF by class, and the flops and clock gates by master
proc count_def {file} {
  global cell_area
  set counts [dict create area 0.0]
  set input [open $file]
  set inside 0
  while {[gets $input line] >= 0} {
    if {!$inside} {
      if {[string match "COMPONENTS *" $line]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      continue
    }
    set name [string map {\\ {}} $name]
    set class [cell_class $name $master]
    dict incr counts $class
    if {$class ne "physical"} {
      dict incr counts placed
      if {![dict exists $cell_area $master]} {
        error "no size for $master of $name in the kit's LEF files"
      }
      dict set counts area [expr {[dict get $counts area] + [dict get $cell_area $master]}]
      if {[regexp -nocase {^(sg13g2_)?s?df|^S?DFF|^ASYNC_DFF} $master]} {
        dict incr counts flops
      }
      if {[regexp -nocase {^SDF|^sg13g2_sdf} $master]} {
        dict incr counts scan_flops
      }
      if {[regexp -nocase {^ICG|lgcp} $master]} {
        dict incr counts clock_gates
      }
    }
  }
  close $input
  if {!$inside} {
    error "no COMPONENTS section in $file"
  }
  return $counts
}

set classes {synthesized tie port repair clock hold antenna spare}
set columns [concat step placed area $classes flops scan_flops clock_gates]
set output [open $out_file w]
puts $output "# placed cells after each layout step of $kit, by the class of their names"
puts $output [join $columns ,]
set previous ""
foreach {stage title} $steps {
  set file $build_dir/$stage.def
  if {[file extension $stage] eq ".def"} {
    set file $stage
    set stage start
  }
  if {![file readable $file]} {
    error "missing $file"
  }
  progress "counting $file"
  set counts [count_def $file]
  set row [list $stage]
  foreach column [lrange $columns 1 end] {
    lappend row [expr {[dict exists $counts $column] ? [dict get $counts $column] : 0}]
  }
  lset row 2 [format %.1f [lindex $row 2]]
  puts $output [join $row ,]
  lassign [lrange $row 1 2] placed area
  if {$previous eq ""} {
    progress [format "%-28s %6d placed, %10.1f um2" $title $placed $area]
  } else {
    lassign $previous previous_placed previous_area
    progress [format "%-28s %6d placed, %10.1f um2, %+5d cells, %+9.1f um2" $title $placed $area \
      [expr {$placed - $previous_placed}] [expr {$area - $previous_area}]]
  }
  set previous [list $placed $area]
}
close $output
progress "table in $out_file"

# Count the hold cells of the final layout whose chain ends at a scan input
# A chain runs from cell to cell through hold cells alone, so its far ends are the pins that it holds.
set file $build_dir/6_2_final.def
set input [open $file]
set text [read $input]
close $input
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
  error "no NETS section in $file"
}
set driven_by [dict create]
set loads_of [dict create]
foreach statement [split [string range $text $start $end] ";"] {
  set pins [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $statement]
  set hold_driver ""
  set loads {}
  foreach {match inst pin} $pins {
    set inst [string map {\\ {}} $inst]
    if {[string match hold* $inst] && [regexp {^(Y|X|Z|Q)$} $pin]} {
      set hold_driver $inst
    } elseif {$inst ne "PIN"} {
      lappend loads [list $inst $pin]
    }
  }
  if {$hold_driver ne ""} {
    dict set loads_of $hold_driver $loads
  }
}
set reaching 0
dict for {cell loads} $loads_of {
  set seen [dict create $cell 1]
  set pending $loads
  set found 0
  while {[llength $pending] > 0 && !$found} {
    set pending [lassign $pending load]
    lassign $load inst pin
    if {[dict exists $loads_of $inst]} {
      if {![dict exists $seen $inst]} {
        dict set seen $inst 1
        lappend pending {*}[dict get $loads_of $inst]
      }
    } elseif {$pin eq $scan_in_pin} {
      set found 1
    }
  }
  incr reaching $found
}
progress "hold cells in the final layout: [dict size $loads_of], of which $reaching end at a scan input ($scan_in_pin)"
