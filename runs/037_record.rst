Record of release 1.2.1
=======================

``make signoff RECORD=1`` ran in the working checkout on commit 532c36d
(the testbench's watchdogs bound by the clock that paces each run, ``make
bench-bounds`` and ``make bench-hang``), with the layouts of all three
levels built at seven layout threads from the same files as run 034, and
wrote sign-off's figures to ``runs/signoff.csv``. The file came out
unchanged: every recorded figure of every level equals run 034's. It ran
36 steps in 3,068 s and passed all 36 (``signed off``)::

  signoff:   signoff-build PASS 3 s
  signoff:   signoff-sources-asap7 PASS 2 s
  signoff:   signoff-sources-ihp PASS 2 s
  signoff:   signoff-sources-asap7_1g5 PASS 2 s
  signoff:   signoff-run-asap7 PASS 550 s
  signoff:   signoff-run-ihp PASS 985 s
  signoff:   signoff-run-asap7_1g5 PASS 620 s
  signoff:   signoff-floorplan-asap7 PASS 4 s
  signoff:   signoff-clocks-asap7 PASS 183 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 1 s
  signoff:   signoff-bench-sim-asap7 PASS 5 s
  signoff:   signoff-enable-faults-asap7 PASS 50 s
  signoff:   signoff-pair-asap7 PASS 6 s
  signoff:   signoff-scan-enable-asap7 PASS 69 s
  signoff:   signoff-cells-asap7 PASS 16 s
  signoff:   signoff-floorplan-ihp PASS 3 s
  signoff:   signoff-clocks-ihp PASS 80 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 0 s
  signoff:   signoff-bench-sim-ihp PASS 5 s
  signoff:   signoff-enable-faults-ihp PASS 48 s
  signoff:   signoff-pair-ihp PASS 5 s
  signoff:   signoff-scan-enable-ihp PASS 38 s
  signoff:   signoff-cells-ihp PASS 26 s
  signoff:   signoff-floorplan-asap7_1g5 PASS 3 s
  signoff:   signoff-clocks-asap7_1g5 PASS 179 s
  signoff:   signoff-scan-asap7_1g5 PASS 0 s
  signoff:   signoff-reset-asap7_1g5 PASS 1 s
  signoff:   signoff-bench-sim-asap7_1g5 PASS 5 s
  signoff:   signoff-enable-faults-asap7_1g5 PASS 58 s
  signoff:   signoff-pair-asap7_1g5 PASS 8 s
  signoff:   signoff-scan-enable-asap7_1g5 PASS 83 s
  signoff:   signoff-cells-asap7_1g5 PASS 16 s
  signoff:   signoff-bench-bounds PASS 6 s
  signoff:   signoff-pin-compat PASS 0 s
  36 of 36 steps passed
  signoff: signed off

The three sign-off verdicts::

  SIGNOFF PASS sts_corr_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS sts_corr_ihp: 29 passed; not applicable: frozen, macros, levels, faults, record
  SIGNOFF PASS sts_corr_asap7_1g5: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

All three give ``SIGNOFF PASS``, the grade for the first time: bench,
gatesim, coverage and mutants pass at 667.7 ps, and ``signoff/pending``
is gone. On every level coverage reached 99.8% of lines (531 of 532) and
98.9% of branches (175 of 177), and mutants 30 of 30 and 20 of 20 (one
set aside by rule on each ASAP7 level). Each level's enable check caught
17 of 17 enables, with the testbench as it stands.

Goals (the goals check's items in each ``report.json``)::

  asap7      power_mw         8.7656 (at most 12.3)
  asap7      utilisation_pct  56.361 (at most 58)
  ihp        power_mw         35.235 (at most 53.7)
  ihp        utilisation_pct  55.623 (at most 58)
  asap7_1g5  power_mw         10.531 (at most 12.3)
  asap7_1g5  utilisation_pct  57.294 (at most 58)

Setup and hold are those of run 034: ASAP7 +24.6 and +6.0 ps, IHP +0.444
and +0.065 ns, the grade +1.3 and +3.4 ps.

The watchdog steps (``signoff-bench-bounds``)::

  BENCH BOUNDS PASS: 27 runs on 3 levels, highest use 75.0% of a bound
  bench hang: asap7 (clk 0.801 ns, pclk 4.0 ns) blocks in workload: BENCH FAIL: cycle 5265: watchdog: test workload still running after 5100 core cycles of traffic
  bench hang: asap7 (clk 0.801 ns, pclk 4.0 ns) ready in workload: BENCH FAIL: cycle 914: watchdog: test workload still running after 180 pclk cycles of APB transfers
  bench hang: asap7 (clk 0.801 ns, pclk 4.0 ns) ready in registers: BENCH FAIL: cycle 1082: APB transfer to 0x00 set up in cycle 77 never ended
  bench hang: asap7 (clk 0.801 ns, pclk 4.0 ns) pclk in workload: BENCH FAIL: cycle 6073: watchdog: test workload still running after 4805.1 ns, the time of 5100 core and 180 pclk cycles
  BENCH HANG PASS: asap7: 4 of 4 hung runs stopped by their watchdog
  bench hang: ihp (clk 5.341 ns, pclk 20.0 ns) blocks in workload: BENCH FAIL: cycle 5225: watchdog: test workload still running after 5100 core cycles of traffic
  bench hang: ihp (clk 5.341 ns, pclk 20.0 ns) ready in workload: BENCH FAIL: cycle 690: watchdog: test workload still running after 180 pclk cycles of APB transfers
  bench hang: ihp (clk 5.341 ns, pclk 20.0 ns) ready in registers: BENCH FAIL: cycle 815: APB transfer to 0x00 set up in cycle 61 never ended
  bench hang: ihp (clk 5.341 ns, pclk 20.0 ns) pclk in workload: BENCH FAIL: cycle 5813: watchdog: test workload still running after 30839.1 ns, the time of 5100 core and 180 pclk cycles
  BENCH HANG PASS: ihp: 4 of 4 hung runs stopped by their watchdog
  bench hang: asap7_1g5 (clk 0.6677 ns, pclk 4.0 ns) blocks in workload: BENCH FAIL: cycle 5300: watchdog: test workload still running after 5100 core cycles of traffic
  bench hang: asap7_1g5 (clk 0.6677 ns, pclk 4.0 ns) ready in workload: BENCH FAIL: cycle 1096: watchdog: test workload still running after 180 pclk cycles of APB transfers
  bench hang: asap7_1g5 (clk 0.6677 ns, pclk 4.0 ns) ready in registers: BENCH FAIL: cycle 1297: APB transfer to 0x00 set up in cycle 92 never ended
  bench hang: asap7_1g5 (clk 0.6677 ns, pclk 4.0 ns) pclk in workload: BENCH FAIL: cycle 6229: watchdog: test workload still running after 4125.3 ns, the time of 5100 core and 180 pclk cycles
  BENCH HANG PASS: asap7_1g5: 4 of 4 hung runs stopped by their watchdog

The use of each bound by each run is in the verification plan's
Testbench watchdogs section. Sign-off's Verilator runs printed the same
``WATCHDOG`` lines as the four-state runs, but for ``apb_reset``, which
counted 7 fewer core cycles on each level.

Every line of the grade's summary::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 29 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  grid         7 of 7 items passed, 59 s
  PASS  crossings    12 of 12 items passed, 105 s
  PASS  equiv        5 of 5 items passed, 130 s
  PASS  electrical   13 of 13 items passed, 149 s
  PASS  parasitics   3 of 3 items passed, 150 s
  PASS  rtl          5 of 5 items passed, 150 s
  PASS  slack        39 of 39 items passed, 154 s
  PASS  corners      11 of 11 items passed, 154 s
  PASS  lvs          7 of 7 items passed, 168 s
  PASS  bench        13 of 13 items passed, 212 s
  PASS  routing      6 of 6 items passed, 277 s
  PASS  coverage     3 of 3 items passed, 452 s
  PASS  gatesim      18 of 18 items passed, 500 s
  PASS  drc          3 of 3 items passed, 507 s
  PASS  power        4 of 4 items passed, 528 s
  PASS  mutants      2 of 2 items passed, 531 s
  PASS  constrained  19 of 19 items passed, 533 s
  PASS  clocks       16 of 16 items passed, 533 s
  PASS  exceptions   3 of 3 items passed, 533 s
  PASS  sdc          23 of 23 items passed, 533 s
  PASS  ir           2 of 2 items passed, 615 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sts_corr_asap7_1g5: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
