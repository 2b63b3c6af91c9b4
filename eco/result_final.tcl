# RESULT register ECO: final database and parasitics

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the spliced layout
set clock_tree_built 1
read_views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/7_3_splice.def

# Put the supply ports last, as they stand in the base level's database, so that the block's abstract lists its
# pins in the same order as the base level's
set block [ord::get_db_block]
foreach name $supply_nets {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set kind [list [$port getSigType] [$port getIoType] [$port isSpecial]]
  set pins {}
  foreach pin [$port getBPins] {
    set boxes [lmap box [$pin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend pins [list [$pin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $port
  set port [odb::dbBTerm_create $net $name]
  lassign $kind signal direction special
  $port setSigType $signal
  $port setIoType $direction
  if {$special} {
    $port setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set new_pin [odb::dbBPin_create $port]
    foreach box $boxes {
      odb::dbBox_create $new_pin {*}$box
    }
    $new_pin setPlacementStatus $status
  }
}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
connect_supplies
check_placement -verbose
check_supply_pins
check_tie_nets

# Check the spliced routing and the antenna rules
tee -variable check_log [list detailed_route -check_only -output_drc $build_dir/reports/7_3_splice.violations]
set counts [regexp -all -inline {Number of violations = (\d+)} $check_log]
if {[llength $counts] == 0} {
  error "eco final: the router's check reported no violation count"
}
set violations [lindex $counts end]
if {$violations > 0} {
  error "eco final: $violations router violations in the spliced layout, see $build_dir/reports/7_3_splice.violations"
}
set antennas [check_antennas -report_file $build_dir/reports/7_3_splice.antenna]
if {$antennas > 0} {
  error "eco final: $antennas antenna violations, see $build_dir/reports/7_3_splice.antenna"
}
set route_figures [list router_violations $violations antenna_violations $antennas]
progress "spliced layout: no router or antenna violations"

# Write the final database
run_hook final
save_stage 6_2_final
write_verilog $build_dir/6_2_final.v

# List the kit's files for the GDS stream
set stream [open $build_dir/6_2_final.stream w]
puts $stream "# Files for the GDS stream of 6_2_final.def, written by the final step of the RESULT ECO"
puts $stream "tech $stream_tech"
foreach lef [concat [list $tech_lef] $cell_lefs] {
  puts $stream "lef $lef"
}
foreach gds $cell_gds {
  puts $stream "gds $gds"
}
close $stream

# Extract, write the parasitics and time the result
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_2_final.spef
read_spef $build_dir/6_2_final.spef
report_timing_figures 6_2_final extracted
write_figures 6_2_final
report_wire_length -summary

# Time the changed endpoints
set report [open $build_dir/reports/7_4_endpoints.timing w]
puts $report "# setup and hold slack of the RESULT ECO's endpoints, written by eco/result_final.tcl"
foreach pattern {u_regs.bus_rdata* u_regs.bus_error*} {
  foreach pin [get_pins -quiet $pattern/D] {
    set name [get_full_name $pin]
    set setup [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
    puts $report [format "%s setup %.4f hold %.4f" $name [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]]]
  }
}
close $report
progress "endpoint slack in $build_dir/reports/7_4_endpoints.timing"
