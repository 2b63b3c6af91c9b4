# Setup endpoints under a slack bound

set kit $::env(KIT)
set project [file normalize [file join [file dirname [info script]] ..]]

if {[catch {
  source $project/flow/design.tcl
  source $project/flow/$kit.tcl
  set corner $::env(CORNER)
  if {![info exists libs($corner)]} {
    error "corner $corner is not one of [array names libs]"
  }

  # Read the views of one corner, the layout and its parasitics
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach file $libs($corner) {
    read_liberty $file
  }
  read_def $::env(DEF_FILE)
  if {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT) eq "0"} {
    set ::clock_tree_built 0
  } else {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics [file tail $::env(SPEF_FILE)]
  } else {
    source $rc_script
    if {[info exists clock_wire_layer]} {
      set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts "setup endpoints: $kit at the $corner corner, [file tail $::env(DEF_FILE)] with $parasitics"

  # Write every endpoint under the bound, worst path each
  set bound $::env(SLACK_BOUND)
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound \
    -fields {capacitance slew fanout} -format json >$::env(OUT_FILE)
  puts "setup endpoints: worst setup [format %.1f [worst_slack -max]] $time_unit, paths under $bound $time_unit in $::env(OUT_FILE)"
} message]} {
  puts "setup endpoints: ERROR $message"
  exit 1
}
