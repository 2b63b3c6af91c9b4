# Threshold mix and leakage of a layout at one corner

# Reads the level's views of one corner, the layout's DEF, its parasitics where given, and the functional
# constraints, then prints the count of logic cells of each threshold flavor and the leakage that the timer reports.
# Leakage takes no activity, so no workload is read.

set kit $::env(KIT)
set project [file normalize [file join [file dirname [info script]] ..]]

if {[catch {
  source $project/flow/design.tcl
  source $project/flow/$kit.tcl
  set corner $::env(CORNER)
  if {![info exists libs($corner)]} {
    error "corner $corner is not one of [array names libs]"
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach file $libs($corner) {
    read_liberty $file
  }
  read_def $::env(DEF_FILE)
  set clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
  }

  # Logic cells by flavor: fill, decap, taps and end caps left out
  set counts [dict create]
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp -nocase {FILL|DECAP|TAPCELL} $master]} {
      continue
    }
    set flavor other
    foreach {pattern name} {*_ASAP7_75t_SL SLVT *_ASAP7_75t_L LVT *_ASAP7_75t_R RVT} {
      if {[string match $pattern $master]} {
        set flavor $name
        break
      }
    }
    dict incr counts $flavor
    incr logic
  }

  tee -variable power_log {report_power -digits 6}
  set leakage ""
  foreach line [split $power_log "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leak total]} {
      set leakage $leak
    }
  }
  if {$leakage eq ""} {
    error "no Total line in the power report"
  }
  set line "vt leakage: [file tail $::env(DEF_FILE)] $corner: $logic logic cells"
  foreach flavor {SLVT LVT RVT other} {
    if {[dict exists $counts $flavor]} {
      set count [dict get $counts $flavor]
      append line [format ", %s %d (%.2f%%)" $flavor $count [expr {100.0 * $count / $logic}]]
    }
  }
  append line [format ", leakage %.2f uW" [expr {$leakage * 1e6}]]
  puts $line
} message]} {
  puts "vt leakage: ERROR $message"
  exit 1
}
