Hung runs in Verilator
======================

``make bench-hang`` hangs its runs in the four-state simulator. Sign-off
runs the testbench in Verilator, so the same twelve hung runs were made
once by hand in Verilator 5.046 (2026-12-23, on commit bf278a6, whose
testbench equals release 1.2.1's), with the ASAP7 RTL, the testbench,
``tests/bench/hang.sv`` and the kit's sequential cell models (for the
clock gate cell) in a scratch folder outside the checkout::

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sts_corr_tb \
    -f files.f asap7sc7p5t_SEQ_RVT_TT_220101_L.v
  Vsts_corr_tb +test=TEST +pclk_ns=PCLK +hang=MODE +period_ns=CLK

The build took 6 minutes, which is why the project's check stays in the
four-state simulator. The RTL of the IHP level differs only in its clock
gate cell, so the ASAP7 build served all three levels' periods. Each run
ended with exit 1 on the same line as in the four-state simulator (run
037), and the unhung ``workload`` run passed at each period::

  clk 0.801 workload blocks rc=1 : BENCH FAIL: cycle 5265: watchdog: test workload still running after 5100 core cycles of traffic
  clk 0.801 workload ready rc=1 : BENCH FAIL: cycle 914: watchdog: test workload still running after 180 pclk cycles of APB transfers
  clk 0.801 registers ready rc=1 : BENCH FAIL: cycle 1082: APB transfer to 0x00 set up in cycle 77 never ended
  clk 0.801 workload pclk rc=1 : BENCH FAIL: cycle 6073: watchdog: test workload still running after 4805.1 ns, the time of 5100 core and 180 pclk cycles
  clk 0.801 workload none rc=0 : BENCH PASS
  clk 0.6677 workload blocks rc=1 : BENCH FAIL: cycle 5300: watchdog: test workload still running after 5100 core cycles of traffic
  clk 0.6677 workload ready rc=1 : BENCH FAIL: cycle 1096: watchdog: test workload still running after 180 pclk cycles of APB transfers
  clk 0.6677 registers ready rc=1 : BENCH FAIL: cycle 1297: APB transfer to 0x00 set up in cycle 92 never ended
  clk 0.6677 workload pclk rc=1 : BENCH FAIL: cycle 6229: watchdog: test workload still running after 4125.3 ns, the time of 5100 core and 180 pclk cycles
  clk 0.6677 workload none rc=0 : BENCH PASS
  clk 5.341 workload blocks rc=1 : BENCH FAIL: cycle 5225: watchdog: test workload still running after 5100 core cycles of traffic
  clk 5.341 workload ready rc=1 : BENCH FAIL: cycle 690: watchdog: test workload still running after 180 pclk cycles of APB transfers
  clk 5.341 registers ready rc=1 : BENCH FAIL: cycle 815: APB transfer to 0x00 set up in cycle 61 never ended
  clk 5.341 workload pclk rc=1 : BENCH FAIL: cycle 5813: watchdog: test workload still running after 30839.1 ns, the time of 5100 core and 180 pclk cycles
  clk 5.341 workload none rc=0 : BENCH PASS
