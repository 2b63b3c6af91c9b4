# Scan enable paths in the shift mode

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
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
  puts "scan enable: $kit at the $corner corner, [file tail $::env(DEF_FILE)] with [file tail $::env(SPEF_FILE)]"

  # Count the endpoints that scan_en reaches
  set port [get_ports scan_en]
  set ends [get_fanout -from $port -endpoints_only -only_cells]
  puts "scan enable: reaches [llength $ends] registers and clock gates"

  # List the cells on the pin's own net
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
  }
  puts "scan enable: the pin's net drives [llength $loads] pins: [join $loads {, }]"

  # Report the worst setup and hold paths from scan_en
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path from scan_en, which the constraints may hold constant"
    }
    set path [lindex $paths 0]
    puts [format "scan enable: worst %s slack %.4f %s at %s" $check [get_property $path slack] $time_unit \
      [get_full_name [get_property $path endpoint]]]
    report_checks -from $port -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} \
      -digits 4
  }
} message]} {
  puts "scan enable: ERROR $message"
  exit 1
}
