Planted RESULT faults
=====================

Run 043 signed off ``sts_corr_asap7_eco`` once more, on commit b49cc0e
(2026-12-24), after seven planted faults were added to its configuration
beside ``result_shift``. Each is a patch under ``tests/faults/`` that
sign-off applies to a copy of the patched RTL (``build/eco_src``), one
for each kind of the hand mutants of the ``RESULT`` lines that run 040
made once: a field bit held at 0 (``result_peak_bit0_low``) and one held
at 1 (``result_first_tap_bit5_high``), ``full`` inverted
(``result_full_inverted``), ``peak_tap`` and ``first_tap`` traded
(``result_taps_swapped``), the word-5 decode one bit off
(``result_word7``), and 0x14 lost from the read-only decode
(``result_writable``) and from the known decode (``result_unmapped``).

The run used the build folder of run 041, whose layouts equal release
1.3's (run 042) byte for byte; the GDS of ``sts_corr_asap7_eco`` was
compared again before the run. ``signoff run
signoff/sts_corr_asap7_eco.toml`` (without ``--release``) printed::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  grid         7 of 7 items passed, 50 s
  PASS  design       14 of 14 items passed, 94 s
  PASS  crossings    12 of 12 items passed, 111 s
  PASS  frozen       6 of 6 items passed, 128 s
  PASS  parasitics   3 of 3 items passed, 132 s
  PASS  electrical   13 of 13 items passed, 132 s
  PASS  slack        39 of 39 items passed, 135 s
  PASS  corners      11 of 11 items passed, 137 s
  PASS  equiv        5 of 5 items passed, 157 s
  PASS  lvs          7 of 7 items passed, 183 s
  PASS  routing      6 of 6 items passed, 196 s
  PASS  rtl          5 of 5 items passed, 229 s
  PASS  bench        14 of 14 items passed, 266 s
  PASS  coverage     3 of 3 items passed, 320 s
  PASS  constrained  19 of 19 items passed, 396 s
  PASS  exceptions   3 of 3 items passed, 396 s
  PASS  clocks       16 of 16 items passed, 396 s
  PASS  sdc          23 of 23 items passed, 396 s
  PASS  drc          3 of 3 items passed, 401 s
  PASS  mutants      2 of 2 items passed, 434 s
  PASS  gatesim      20 of 20 items passed, 458 s
  PASS  power        4 of 4 items passed, 504 s
  PASS  ir           2 of 2 items passed, 591 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       8 of 8 items passed, 361 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32315 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5667.2 wire_length_um=1.5525e+05 power_mw=8.6916 period_ns=0.801 setup_slack_ns=0.024624 hold_slack_ns=0.005921 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7_eco: 31 passed; not applicable: macros, antenna, levels

A run with ``--only bench,faults`` just before it, on the same files,
also passed 8 of 8 faults (414 s). The first failing item that its log
lists for each fault, cut at 150 characters::

  result_first_tap_bit5_high: run/test=workload,pclk_ns=4.0: BENCH FAIL: cycle 3742: RESULT 0x5c35955c read in cycles 3723 to 3725, while the result ports gave 0x5c15955c to 0x5c15
  result_full_inverted: run/test=workload,pclk_ns=4.0: BENCH FAIL: cycle 3742: RESULT 0x5c15155c read in cycles 3723 to 3725, while the result ports gave 0x5c15955c to 0x5c15
  result_peak_bit0_low: run/test=handset,pclk_ns=4.0: BENCH FAIL: cycle 1310: RESULT 0x42040954 read in cycles 1291 to 1293, while the result ports gave 0x42040955 to 0x42040
  result_shift: run/test=workload,pclk_ns=4.0: BENCH FAIL: cycle 3742: RESULT 0xb82b2ab8 read in cycles 3723 to 3725, while the result ports gave 0x5c15955c to 0x5c15
  result_taps_swapped: run/test=handset,pclk_ns=4.0: BENCH FAIL: cycle 1310: RESULT 0x42090455 read in cycles 1291 to 1293, while the result ports gave 0x42040955 to 0x42040
  result_unmapped: run/test=workload,pclk_ns=4.0: BENCH FAIL: cycle 3742: APB read of 0x14 data 0x00000000: apb_slverr 1, expected 0
  result_word7: run/test=workload,pclk_ns=4.0: BENCH FAIL: cycle 3742: RESULT 0x00000000 read in cycles 3723 to 3725, while the result ports gave 0x5c15955c to 0x5c15
  result_writable: run/test=registers,pclk_ns=4.0: BENCH FAIL: cycle 1645: APB write of 0x14 data 0xffffffff: apb_slverr 0, expected 1

Sign-off's figures equal run 042's (the record check passed against
``runs/signoff.csv``). The faults check runs only in the whole sign-off
of this level, not in CI. The other 65 hand mutants of run 040 are not
repeated.
