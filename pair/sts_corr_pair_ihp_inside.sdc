# Two abutted correlators, IHP SG13G2, paths inside each instance

# Times in ns

# Apply each instance's crossing exceptions in flat timing
# These are the block's functional exceptions, with each cell name under its instance. A block view has no inner
# paths, so only flat timing reads this file.
foreach instance {u_0 u_1} {
    set apb_crossing [get_cells "$instance/u_apb.bus_request* $instance/u_apb.bus_core_ready* $instance/u_apb.bus_word* $instance/u_apb.bus_write* $instance/u_apb.bus_wdata*"]
    set core_crossing [get_cells "$instance/u_regs.bus_answer* $instance/u_regs.u_core_up_sync.* $instance/u_regs.bus_rdata* $instance/u_regs.bus_error*"]
    if {[llength $apb_crossing] == 0 || [llength $core_crossing] == 0} {
        error "no crossing registers found in $instance"
    }

    # Request and core-ready enter two-flop synchronizers, and address, direction and write data stay unchanged until
    # the synchronized request has been answered. Bound these paths by one core period, as in the block.
    set_max_delay -ignore_clock_latency 5.341 -from $apb_crossing -to [get_clocks clk]
    # Hold between unrelated clocks has no meaning, and the handshake keeps the data stable while it is read.
    set_false_path -hold -from $apb_crossing -to [get_clocks clk]

    # Answer and core-up enter two-flop synchronizers, and read data and error stay unchanged until the synchronized
    # answer has been taken. Bound these paths by one core period, as in the block.
    set_max_delay -ignore_clock_latency 5.341 -from $core_crossing -to [get_clocks pclk]
    # Hold between unrelated clocks has no meaning, and the handshake keeps the data stable while it is read.
    set_false_path -hold -from $core_crossing -to [get_clocks pclk]
}
