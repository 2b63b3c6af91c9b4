# Hand-off constraints in a fresh timing session
#
# Loads the kit's Liberty at every corner and, from the hand-off folder alone, the timing netlist, the SPEF and one
# mode's constraints. Fails where the netlist holds a filler, tap or end cap cell, where reading the constraints warns
# or errs (an object that matches nothing, say), where any endpoint is left unconstrained or any other setup check
# finds a fault, or where the constraints that the session holds differ from those that the layout session held when
# it wrote the file. Reports the worst slack at each corner.

set kit $::env(KIT)
set project [file normalize [file join [file dirname [info script]] ..]]
set folder $::env(HANDOFF_FOLDER)
set sdc_file $::env(HANDOFF_SDC)
set netlist_file $folder/sts_corr.v
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set netlist_file $::env(HANDOFF_NETLIST)
}
set dump_file $::env(DUMP_FILE)
set out_dump $::env(OUT_DUMP)

proc progress {text} {
  puts "HANDOFF READ: $text"
}

# Lines of a report that say something is wrong
proc faults {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error|unconstrained|not found|no clock|unclocked|loop|multiple clock} $line]} {
      lappend found $line
    }
  }
  return $found
}

# Output of a script, which still stops on an error
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error "$result\n$text"
  }
  return $text
}

if {[catch {
  # The kit's Liberty: only the paths of the kit's files are taken from the project
  source $project/flow/$kit.tcl
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $libs($corner) {
      read_liberty -corner $corner $file
    }
  }

  # The hand-off folder's netlist, parasitics and constraints
  read_verilog $netlist_file
  link_design sts_corr
  read_spef $folder/sts_corr.spef
  report_parasitic_annotation
  set failures 0

  # Refuse physical-only cells, found by their class in the kit's LEF
  # The kit's Liberty gives some fillers a cell without arcs, so a timer would link them without a word.
  set physical {}
  foreach lef $cell_lefs {
    set input [open $lef]
    set macro ""
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
      } elseif {$macro ne "" && [regexp {^\s*CLASS\s+(CORE\s+SPACER|CORE\s+WELLTAP|ENDCAP)\M} $line]} {
        lappend physical $macro
      }
    }
    close $input
  }
  if {[llength $physical] == 0} {
    error "no filler, tap or end cap class in $cell_lefs"
  }
  set held 0
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $physical} {
      incr held
    }
  }
  if {$held > 0} {
    progress "netlist: [file tail $netlist_file] holds $held physical-only cells (filler, tap or end cap)"
    incr failures
  }
  progress "[file tail $netlist_file]: [llength [get_cells *]] cells, $held physical-only"
  set text [captured { read_sdc $sdc_file }]
  puts $text
  foreach line [faults $text] {
    progress "read: $line"
    incr failures
  }
  progress "[file tail $sdc_file]: read with [llength [faults $text]] warnings or errors"

  # Every endpoint constrained, every register clocked, no loop and no clock that a pin takes twice
  set text [captured {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }]
  puts $text
  set found [faults $text]
  foreach line $found {
    progress "check_setup: $line"
    incr failures
  }
  progress "check_setup: [llength $found] faults (unconstrained endpoints, unclocked registers, loops, clocks)"

  # The constraints as this session holds them, against the layout session's
  write_sdc -no_timestamp -digits 4 $out_dump
  set lines {}
  foreach file [list $dump_file $out_dump] {
    set input [open $file]
    lappend lines [split [string trim [read $input]] "\n"]
    close $input
  }
  lassign $lines given read
  if {[llength $given] < 20} {
    progress "the layout session's dump $dump_file holds [llength $given] lines"
    incr failures
  }
  set differences 0
  foreach a $given b $read {
    if {$a ne $b} {
      incr differences
      if {$differences <= 5} {
        progress "differs from the layout session's constraints: < $a | > $b"
      }
    }
  }
  if {$differences} {
    incr failures
  }
  progress "[llength $read] lines written back, $differences differ from the layout session's [llength $given]"

  # Worst slack at each corner
  foreach corner $corners {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "no $delay path at $corner"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    progress [format "%s: worst setup slack %.4f, worst hold slack %.4f" $corner {*}$slacks]
  }
  report_checks -path_delay min_max -digits 4

  if {$failures} {
    error "$failures faults"
  }
  progress "PASS $kit [file tail $sdc_file]"
} message]} {
  puts "HANDOFF READ: FAIL $message"
  exit 1
}
