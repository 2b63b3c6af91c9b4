# STS correlator, ASAP7, scan shift mode

# Times in ps, loads in fF

# Define the shift clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 24 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test mode
# Shift mode: the resets come straight from their pins, bypassing the synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free so that its tree to every scan flop and clock gate is timed at the shift clock, and so is the
# capture cycle that follows a shift. The tester switches it between shift and capture at that clock.

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load every port
if {!([info exists ::skip_driving_cell] && $::skip_driving_cell)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set port_delay [expr {0.30 * $shift_period}]

# Budget the core side ports at 30% of the period
set core_inputs [get_ports {rst_n smp_first smp_data[*] west_pol west_blk scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {east_pol east_blk res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $port_delay $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Budget the APB side ports at 30% of the period
set apb_inputs [get_ports {preset_n apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[8]}]
set_input_delay {*}$apb_clock -max $port_delay $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $port_delay $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Bound the crossings from pclk to clk
set apb_crossing [get_cells {u_apb.bus_request* u_apb.bus_core_ready* u_apb.bus_word* u_apb.bus_write* u_apb.bus_wdata*}]
# The synchronizers are no scan flops, so request and core-ready still cross in shift mode. Bound these paths by one
# core period as in functional mode, in place of a setup check between unrelated clocks.
set_max_delay -ignore_clock_latency 801 -from $apb_crossing -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the synchronizers take care of the crossing.
set_false_path -hold -from $apb_crossing -to [get_clocks clk]

# Bound the crossings from clk to pclk
set core_crossing [get_cells {u_regs.bus_answer* u_regs.u_core_up_sync.* u_regs.bus_rdata* u_regs.bus_error*}]
# The synchronizers are no scan flops, so answer and core-up still cross in shift mode. Bound these paths by one core
# period as in functional mode, in place of a setup check between unrelated clocks.
set_max_delay -ignore_clock_latency 801 -from $core_crossing -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning, and the synchronizers take care of the crossing.
set_false_path -hold -from $core_crossing -to [get_clocks pclk]
