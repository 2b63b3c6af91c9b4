# Synthesis

lassign $argv kit build_dir
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/design.tcl
source $flow_dir/$kit.tcl
file mkdir $build_dir

# Read the kit
set_thread_count $::env(THREADS)
foreach lib $synth_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set_dont_use $synth_dont_use
set_tie_cells -high $tie_high -low $tie_low -per_port

# Keep every register of the RTL, so that the per-lane copies and pipeline stages stay and the RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design and its constraints
read_rtl -top $top -parameter TAPS=$taps {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build and write the netlist
synthesize -effort high -stages $build_dir/synth_stages
write_netlist $build_dir/1_synth.v
report_cell_usage -flat
report_design_area
report_checks -path_count 5
