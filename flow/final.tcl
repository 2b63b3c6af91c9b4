# Final database and parasitics

source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
load_stage 6_1_fill
check_tie_nets

# Write the routed design before extraction
run_hook final
save_stage 6_2_final
write_verilog $build_dir/6_2_final.v

# List the kit's files for the GDS stream
set stream [open $build_dir/6_2_final.stream w]
puts $stream "# Files for the GDS stream of 6_2_final.def, written by the final step of the layout flow"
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
