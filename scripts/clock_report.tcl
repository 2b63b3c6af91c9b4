# Clock tree report

set kit $::env(KIT)
set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

# Print one figure against its limit
proc item {clock name value limit} {
  set passed [expr {$value <= $limit}]
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "%-5s %-16s %9.4g %s  limit %g  %s" $clock $name $value $::time_unit $limit $verdict]
  if {!$passed} {
    incr ::failures
  }
}

# Late arrival of the rising clock edge at each pin, as a dict by instance name
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || ![string is double $time]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set times [get_full_name [get_cells -of_objects $pin]] $time
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {[catch {
  source $project/flow/design.tcl
  source $project/flow/$kit.tcl
  set corner $::env(CORNER)
  if {![info exists libs($corner)]} {
    error "corner $corner is not one of [array names libs]"
  }
  if {[info exists ::env(CLOCK_LIMITS)]} {
    set clock_limits [dict merge $clock_limits $::env(CLOCK_LIMITS)]
  }
  foreach {side variable} {WEST west_stream_registers EAST east_stream_registers} {
    if {[info exists ::env(${side}_REGISTERS)]} {
      set $variable $::env(${side}_REGISTERS)
    }
  }

  # Read the views of one corner and the layout
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach file $libs($corner) {
    read_liberty $file
  }
  read_def $::env(DEF_FILE)
  puts "clock report: $kit at the $corner corner, [file tail $::env(DEF_FILE)]"

  # Read the constraints with the tree built, and the parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts "clock report: parasitics from [file tail $::env(SPEF_FILE)]"
  } else {
    source $rc_script
    if {[info exists clock_wire_layer]} {
      set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
    puts "clock report: parasitics estimated from the placement"
  }
  puts "clock report: late arrivals of the rising edge at register clock pins, derates included"

  # Measure insertion and skew of each clock
  foreach clock {clk pclk} {
    set object [get_clocks $clock]
    if {![get_property $object is_propagated]} {
      error "$clock is not propagated"
    }
    set pins [all_registers -edge_triggered -clock_pins -clock $object]
    if {[llength $pins] == 0} {
      error "$clock reaches no register"
    }
    set times [arrivals $pins]
    set values [dict values $times]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    puts [format "%-5s registers %d, earliest %.4g %s" $clock [llength $values] $earliest $time_unit]
    item $clock "insertion max" $latest [dict get $clock_limits insertion]
    puts [format "%-5s %-16s %9.4g %s" $clock "insertion mean" [mean $values] $time_unit]
    item $clock skew [expr {$latest - $earliest}] [dict get $clock_limits skew]
    if {$clock eq "clk"} {
      set core_times $times
    }
  }

  # Compare the west capture registers with the east feedthrough registers
  set stream {}
  foreach side {west east} {
    set names {}
    foreach pattern [set ${side}_stream_registers] {
      foreach cell [get_cells -quiet $pattern] {
        lappend names [get_full_name $cell]
      }
    }
    if {[llength $names] == 0} {
      error "$side stream registers [set ${side}_stream_registers] match no cell"
    }
    foreach name $names {
      if {![dict exists $core_times $name]} {
        error "$side stream register $name is not clocked by clk"
      }
      dict set stream $name [dict get $core_times $name]
      puts [format "clk   %-4s %-40s %9.4g %s" $side $name [dict get $core_times $name] $time_unit]
    }
  }
  set values [dict values $stream]
  item clk "port spread" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
    [dict get $clock_limits port_spread]
} message]} {
  puts "clock report: ERROR $message"
  exit 2
}

puts "clock report: $kit $corner [expr {$failures ? "FAIL, $failures over the limit" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
