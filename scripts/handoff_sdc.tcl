# Stand-alone constraints for the hand-off
#
# Reads the routed layout with its parasitics at every corner, applies the constraints of one mode with the clock tree
# built, as sign-off does, and writes them again as an SDC file that names every object and gives every delay and
# bound as a number. A timing session then reads it with nothing but the hand-off netlist, SPEF and the kit's Liberty.
# Each command comes out in the order the constraints give it, under the comments that stand above it there, so the
# reasons of the exceptions go along. Also writes the session's own SDC dump, which the read check compares against.

set kit $::env(KIT)
set project [file normalize [file join [file dirname [info script]] ..]]
set sdc_file [file normalize $::env(SDC_FILE)]
set out_file $::env(OUT_FILE)
set dump_file $::env(DUMP_FILE)

proc progress {text} {
  puts "HANDOFF SDC: $text"
}

namespace eval ::handoff {
  variable calls {}
  variable sdc_file
  # Constraint commands that the constraints may give; any other command of the SDC standard stops the script
  variable kept {
    create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
    set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  }
  variable refused {
    create_generated_clock set_clock_latency set_clock_groups set_disable_timing set_input_transition
    set_max_transition set_max_capacitance set_max_fanout set_clock_transition set_sense set_data_check
    set_clock_gating_check set_drive set_fanout_load set_logic_zero set_logic_one set_logic_dc group_path
  }

  # Record a call that the constraints file makes itself, with its line, and pass it on
  proc record {command arguments} {
    variable calls
    variable sdc_file
    set frame [info frame -2]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $sdc_file} {
      lappend calls [list [dict get $frame line] $command $arguments]
    }
  }

  # The kind of an object that a command returned, or "" for a plain value
  proc kind {word} {
    if {[regexp {^_[0-9a-f]+_p_(Port|Instance|Pin|Net|Clock)$} $word -> kind]} {
      return $kind
    }
    return ""
  }

  # One argument as text: objects by name, numbers as numbers, the rest as given
  proc word {argument} {
    if {[llength $argument] > 0 && [kind [lindex $argument 0]] ne ""} {
      set groups {}
      foreach object $argument {
        set kind [kind $object]
        if {$kind eq ""} {
          error "a list mixes objects and values: $argument"
        }
        set name [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
        if {[regexp {[\s{}\\*?]} $name]} {
          error "$kind name $name cannot be written as it stands"
        }
        dict lappend groups $kind $name
      }
      set parts {}
      dict for {kind names} $groups {
        set command [dict get {Port get_ports Instance get_cells Pin get_pins Net get_nets Clock get_clocks} $kind]
        set lines {}
        for {set i 0} {$i < [llength $names]} {incr i 4} {
          lappend lines [join [lrange $names $i [expr {$i + 3}]] " "]
        }
        lappend parts "\[$command \{[join $lines "\n    "]\}\]"
      }
      if {[llength $parts] == 1} {
        return [lindex $parts 0]
      }
      return "\[list [join $parts " "]\]"
    }
    if {[string is double -strict $argument]} {
      return [format %.6g $argument]
    }
    if {[regexp {^[-A-Za-z0-9_.]+$} $argument]} {
      return $argument
    }
    error "argument cannot be written as it stands: $argument"
  }
}

if {[catch {
  source $project/flow/design.tcl
  source $project/flow/$kit.tcl
  set corners {slow typical fast}

  # Read the layout with every corner and its parasitics, as sign-off times it
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $libs($corner) {
      read_liberty -corner $corner $file
    }
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF_FILE)
  progress "$kit, [file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)] at the corners $corners"

  # Record the constraint commands of the file as it runs
  set ::handoff::sdc_file $sdc_file
  foreach command $::handoff::kept {
    rename ::$command ::handoff::given_$command
    proc ::$command {args} [format {
      ::handoff::record %s $args
      uplevel 1 [linsert $args 0 ::handoff::given_%s]
    } $command $command]
  }
  foreach command $::handoff::refused {
    proc ::$command {args} [format {error "%s is not written by this script: add it to the kept commands"} $command]
  }
  set ::clock_tree_built 1
  source $sdc_file
  write_sdc -no_timestamp -digits 4 $dump_file
  progress "[llength $::handoff::calls] commands from [file tail $sdc_file], session dump in $dump_file"

  # Split the constraints into paragraphs of lines that are not blank
  set input [open $sdc_file]
  set source_lines [split [read $input] "\n"]
  close $input
  set paragraph_of {}
  set paragraph 0
  set line_number 0
  foreach line $source_lines {
    incr line_number
    if {[string trim $line] eq ""} {
      incr paragraph
    } else {
      dict set paragraph_of $line_number $paragraph
    }
  }

  # Header: the comment paragraphs ahead of the first command's, then where the file comes from
  set output {}
  set first_paragraph [dict get $paragraph_of [lindex [lindex $::handoff::calls 0] 0]]
  set line_number 0
  foreach line $source_lines {
    incr line_number
    set text [string trim $line]
    if {$text eq ""} {
      lappend output ""
      continue
    }
    if {[dict get $paragraph_of $line_number] >= $first_paragraph} {
      break
    }
    if {![string match "#*" $text]} {
      error "line $line_number of [file tail $sdc_file] is no comment and comes ahead of the first constraint: $text"
    }
    lappend output $text
  }
  while {[lindex $output end] eq ""} {
    set output [lrange $output 0 end-1]
  }
  lappend output \
    "" \
    "# Generated by scripts/handoff_sdc.tcl (make handoff) from [file join constraints [file tail $sdc_file]], on the" \
    "# routed layout with the clock tree built and its parasitics read. Do not edit: change the constraints and" \
    "# regenerate. Every object is named and every delay and bound is a number, so the file reads in a timing session" \
    "# that has loaded only the hand-off netlist, SPEF and the kit's Liberty. The comments are those of the constraints."

  # Comment lines of a paragraph that are still to be written, up to a line
  proc comments_before {paragraph limit} {
    upvar 1 paragraph_of paragraph_of source_lines source_lines emitted_comments emitted_comments
    set found {}
    for {set number 1} {$number < $limit} {incr number} {
      if {[dict exists $paragraph_of $number] && [dict get $paragraph_of $number] == $paragraph
          && $number ni $emitted_comments} {
        set text [string trim [lindex $source_lines [expr {$number - 1}]]]
        if {[string match "#*" $text]} {
          lappend found $text
          lappend emitted_comments $number
        }
      }
    }
    return $found
  }

  # Commands in order, each paragraph's comments where they stand among its commands
  set emitted_comments {}
  set last_paragraph -1
  set reference_pins {}
  set end_line [expr {[llength $source_lines] + 1}]
  foreach call $::handoff::calls {
    lassign $call line command arguments
    set paragraph [dict get $paragraph_of $line]
    if {$paragraph != $last_paragraph} {
      if {$last_paragraph >= 0} {
        lappend output {*}[comments_before $last_paragraph $end_line]
      }
      lappend output ""
      set last_paragraph $paragraph
    }
    lappend output {*}[comments_before $paragraph $line]
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0 && [get_full_name [lindex $arguments [expr {$at + 1}]]] ni $reference_pins} {
      set pin [get_full_name [lindex $arguments [expr {$at + 1}]]]
      set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
      set means {}
      foreach corner $corners {
        lappend means [format "%.4g at %s" [mean_clock_arrival $clock $corner] $corner]
      }
      lappend output \
        "# Delays on $clock count from its arrival at $pin, the register clock pin nearest" \
        "# the mean arrival of its registers at every corner, which the constraints chose on this layout. That mean is" \
        "# [join $means {, }] ($time_unit)."
      lappend reference_pins $pin
    }
    set words [list $command]
    foreach argument $arguments {
      lappend words [::handoff::word $argument]
    }
    lappend output [join $words " "]
  }
  lappend output {*}[comments_before $last_paragraph $end_line]

  set file [open $out_file w]
  puts $file [join $output "\n"]
  close $file
  progress "wrote $out_file"
} message]} {
  puts "HANDOFF SDC: ERROR $message"
  exit 1
}
