# STS correlator, IHP SG13G2, functional mode

# Times in ns, loads in pF

# Define the core clock
set clk_period 5.341
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.160 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Define the APB clock
set pclk_period 20.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.160 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks pclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls
# Functional mode: the scan multiplexers select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the reset trees, not the reset pins.
set_case_analysis 0 [get_ports scan_mode]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load every port
if {!([info exists ::skip_driving_cell] && $::skip_driving_cell)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Budget the south samples
set_input_delay {*}$core_clock -max 2.94 [get_ports {smp_first smp_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {smp_first smp_data[*]}]

# Budget the west stream
set_input_delay {*}$core_clock -max 2.14 [get_ports {west_pol west_blk}]
set_input_delay {*}$core_clock -min 0 [get_ports {west_pol west_blk}]

# Budget the east stream
set_output_delay {*}$core_clock -max 2.14 [get_ports {east_pol east_blk}]
set_output_delay {*}$core_clock -min 0 [get_ports {east_pol east_blk}]

# Budget the north results
set_output_delay {*}$core_clock -max 2.40 [get_ports res_*]
set_output_delay {*}$core_clock -min 0 [get_ports res_*]

# Budget the APB at 45% of its period
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max [expr {0.45 * $pclk_period}] $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max [expr {0.45 * $pclk_period}] $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Budget the scan ports at 30% of their chain's period
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {0.30 * $clk_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.30 * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max [expr {0.30 * $pclk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max [expr {0.30 * $pclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# Bound the asynchronous resets
# Each reset gets an input delay of 0 on its own clock only so that no input is left unclocked. The bound below
# replaces the check against that clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports preset_n]
# rst_n and preset_n reach only the clear pins of their two-flop reset synchronizers, and rst_n also clears the
# two-flop chains of the core-up flag, one in each domain. Bound them by one core period, the specification's limit for asynchronous
# inputs, in place of a recovery check against a clock that they do not follow.
set_max_delay -ignore_clock_latency 5.341 -from [get_ports {rst_n preset_n}]
# Removal is left to the synchronizers, because the second stage still holds the asserted value when the first one
# releases.
set_false_path -hold -from [get_ports {rst_n preset_n}]

# Bound the crossings from pclk to clk
set apb_crossing [get_cells {u_apb.bus_request* u_apb.bus_core_ready* u_apb.bus_word* u_apb.bus_write* u_apb.bus_wdata*}]
# Request and core-ready enter two-flop synchronizers, and address, direction and write data stay unchanged until the
# synchronized request has been answered. Bound these paths by one core period, less than the request spends in its
# synchronizer, in place of a setup check between unrelated clocks.
set_max_delay -ignore_clock_latency 5.341 -from $apb_crossing -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the handshake keeps the data stable while it is read.
set_false_path -hold -from $apb_crossing -to [get_clocks clk]

# Bound the crossings from clk to pclk
set core_crossing [get_cells {u_regs.bus_answer* u_regs.u_core_up_sync.* u_regs.bus_rdata* u_regs.bus_error*}]
# Answer and core-up enter two-flop synchronizers, and read data and error stay unchanged until the synchronized
# answer has been taken. Bound these paths by one core period, less than the answer spends in its synchronizer, in
# place of a setup check between unrelated clocks.
set_max_delay -ignore_clock_latency 5.341 -from $core_crossing -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning, and the handshake keeps the data stable while it is read.
set_false_path -hold -from $core_crossing -to [get_clocks pclk]
