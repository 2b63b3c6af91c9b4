# Detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_repair
connect_supplies

# Legalize and improve
detailed_placement
improve_placement
optimize_mirroring

# Check the placement and supplies
check_placement -verbose
check_macros
check_supply_pins

run_hook detail_place
report_timing_figures 3_4_detail_place

# Report the worst path into each pipeline stage
set report [open $build_dir/reports/3_4_detail_place.stages w]
puts $report [format "%-8s %10s %6s  %s" stage slack levels "startpoint -> endpoint"]
foreach {stage patterns} $pipeline_stages {
  set ends {}
  foreach pattern $patterns {
    lappend ends {*}[get_cells -quiet $pattern] {*}[get_ports -quiet $pattern]
  }
  set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0 || [llength $paths] == 0} {
    error "stage $stage: no timed path ends on $patterns"
  }
  set path [lindex $paths 0]
  set levels -1
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  set line [format "%-8s %10.3f %6d  %s -> %s" $stage [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  progress $line
}
close $report

save_stage 3_4_detail_place
