// Watchdog of the testbench, raised for one run
//
// Bound into the testbench, this holds its watchdog at the core-cycle count given as +watchdog=N, in place of the
// counts that each test sets. It changes nothing else. Without +watchdog it does nothing.
module watchdog_raise;
  longint cycles;
  initial
    if ($value$plusargs("watchdog=%d", cycles))
      force sts_corr_tb.watchdog_cycles = cycles;
endmodule

bind sts_corr_tb watchdog_raise u_watchdog_raise();
