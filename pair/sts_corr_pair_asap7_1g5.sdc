# Two abutted correlators, ASAP7 at 1.4976 GHz, functional mode

# Times in ps, loads in fF

# Define the clocks, which reach every instance's pin with no delay of the assembly
set clk_period 667.7
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set pclk_period 4000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 24 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate the clocks through each instance's tree
set_propagated_clock [all_clocks]

# Hold the test controls of both instances
set_case_analysis 0 [get_ports {scan_en_0 scan_en_1 scan_mode_0 scan_mode_1}]

# Derate for on-chip variation
# The block views carry these derates in their checks but not in their delays, so both timings take them here.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Load every output
set_load 5.0 [all_outputs]

# Budget the stream into the west instance and out of the east one
# Port delays count from the clock at the assembly's pins, not from the mean arrival at the registers as in the
# block's constraints, because a view has no registers to refer to. Port slack here serves to compare the two
# timings and does not judge the budgets.
set_input_delay -clock clk -max 320 [get_ports {west_pol west_blk}]
set_input_delay -clock clk -min 0 [get_ports {west_pol west_blk}]
set_output_delay -clock clk -max 320 [get_ports {east_pol east_blk}]
set_output_delay -clock clk -min 0 [get_ports {east_pol east_blk}]

# Budget each instance's own ports as the block's constraints do
foreach instance {0 1} {
    set samples [get_ports "smp_first_$instance smp_data_$instance\[*\]"]
    set_input_delay -clock clk -max 440 $samples
    set_input_delay -clock clk -min 0 $samples
    set_output_delay -clock clk -max 360 [get_ports "res_*_$instance res_*_$instance\[*\]"]
    set_output_delay -clock clk -min 0 [get_ports "res_*_$instance res_*_$instance\[*\]"]

    set apb_inputs [get_ports "apb_addr_$instance\[*\] apb_sel_$instance apb_enable_$instance apb_write_$instance apb_wdata_$instance\[*\]"]
    set apb_outputs [get_ports "apb_rdata_$instance\[*\] apb_ready_$instance apb_slverr_$instance"]
    set_input_delay -clock pclk -max [expr {0.45 * $pclk_period}] $apb_inputs
    set_input_delay -clock pclk -min 0 $apb_inputs
    set_output_delay -clock pclk -max [expr {0.45 * $pclk_period}] $apb_outputs
    set_output_delay -clock pclk -min 0 $apb_outputs

    set core_scan_in [get_ports "scan_in_$instance\[0\] scan_in_$instance\[1\] scan_in_$instance\[2\] scan_in_$instance\[3\] scan_in_$instance\[4\] scan_in_$instance\[5\] scan_in_$instance\[6\] scan_in_$instance\[7\]"]
    set core_scan_out [get_ports "scan_out_$instance\[0\] scan_out_$instance\[1\] scan_out_$instance\[2\] scan_out_$instance\[3\] scan_out_$instance\[4\] scan_out_$instance\[5\] scan_out_$instance\[6\] scan_out_$instance\[7\]"]
    set_input_delay -clock clk -max [expr {0.30 * $clk_period}] $core_scan_in
    set_input_delay -clock clk -min 0 $core_scan_in
    set_output_delay -clock clk -max [expr {0.30 * $clk_period}] $core_scan_out
    set_output_delay -clock clk -min 0 $core_scan_out
    set_input_delay -clock pclk -max [expr {0.30 * $pclk_period}] [get_ports "scan_in_$instance\[8\]"]
    set_input_delay -clock pclk -min 0 [get_ports "scan_in_$instance\[8\]"]
    set_output_delay -clock pclk -max [expr {0.30 * $pclk_period}] [get_ports "scan_out_$instance\[8\]"]
    set_output_delay -clock pclk -min 0 [get_ports "scan_out_$instance\[8\]"]

    # Time the resets as plain inputs of their clocks in both timings. The block bounds them by one period instead,
    # with an exception that a view cannot carry.
    set_input_delay -clock clk 0 [get_ports rst_n_$instance]
    set_input_delay -clock pclk 0 [get_ports preset_n_$instance]
    set_false_path -hold -from [get_ports "rst_n_$instance preset_n_$instance"]
    # apb_ready follows the synchronized APB reset in functional mode, as in the block's constraints.
    set_false_path -from [get_ports preset_n_$instance] -to [get_ports apb_ready_$instance]
}
