Release 1.3
===========

Run 042 is the release of 1.3: a clean clone of commit 84e7586
(2026-12-24) with the locked files copied into it and an empty build
folder, in which ``make
signoff RELEASE=1`` rebuilt the three base levels from the RTL, checked
them against ``eco/start.sha256``, made the ECO on each, and ran the
whole sign-off of all six levels under the release bars and the
project's steps. ``make handoff``, ``make handoff-faults``, ``make
power-handset`` and ``make ir-row`` ran in the same clone once the build
step had finished, beside the sign-off runs.

::

  signoff: 71 steps in 5278 s
  signoff:   signoff-build PASS 220 s
  signoff:   signoff-sources-asap7 PASS 1 s
  signoff:   signoff-sources-ihp PASS 2 s
  signoff:   signoff-sources-asap7_1g5 PASS 1 s
  signoff:   signoff-sources-asap7_eco PASS 2 s
  signoff:   signoff-sources-ihp_eco PASS 2 s
  signoff:   signoff-sources-asap7_1g5_eco PASS 1 s
  signoff:   signoff-run-asap7 PASS 441 s
  signoff:   signoff-run-ihp PASS 374 s
  signoff:   signoff-run-asap7_1g5 PASS 508 s
  signoff:   signoff-run-asap7_eco PASS 713 s
  signoff:   signoff-run-ihp_eco PASS 446 s
  signoff:   signoff-run-asap7_1g5_eco PASS 728 s
  signoff:   signoff-floorplan-asap7 PASS 6 s
  signoff:   signoff-clocks-asap7 PASS 197 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 1 s
  signoff:   signoff-bench-sim-asap7 PASS 4 s
  signoff:   signoff-enable-faults-asap7 PASS 61 s
  signoff:   signoff-pair-asap7 PASS 8 s
  signoff:   signoff-scan-enable-asap7 PASS 74 s
  signoff:   signoff-cells-asap7 PASS 15 s
  signoff:   signoff-floorplan-ihp PASS 4 s
  signoff:   signoff-clocks-ihp PASS 91 s
  signoff:   signoff-scan-ihp PASS 0 s
  signoff:   signoff-reset-ihp PASS 0 s
  signoff:   signoff-bench-sim-ihp PASS 7 s
  signoff:   signoff-enable-faults-ihp PASS 58 s
  signoff:   signoff-pair-ihp PASS 6 s
  signoff:   signoff-scan-enable-ihp PASS 36 s
  signoff:   signoff-cells-ihp PASS 26 s
  signoff:   signoff-floorplan-asap7_1g5 PASS 4 s
  signoff:   signoff-clocks-asap7_1g5 PASS 184 s
  signoff:   signoff-scan-asap7_1g5 PASS 0 s
  signoff:   signoff-reset-asap7_1g5 PASS 1 s
  signoff:   signoff-bench-sim-asap7_1g5 PASS 5 s
  signoff:   signoff-enable-faults-asap7_1g5 PASS 53 s
  signoff:   signoff-pair-asap7_1g5 PASS 7 s
  signoff:   signoff-scan-enable-asap7_1g5 PASS 71 s
  signoff:   signoff-cells-asap7_1g5 PASS 15 s
  signoff:   signoff-floorplan-asap7_eco PASS 15 s
  signoff:   signoff-clocks-asap7_eco PASS 125 s
  signoff:   signoff-scan-asap7_eco PASS 1 s
  signoff:   signoff-reset-asap7_eco PASS 1 s
  signoff:   signoff-bench-sim-asap7_eco PASS 9 s
  signoff:   signoff-enable-faults-asap7_eco PASS 72 s
  signoff:   signoff-pair-asap7_eco PASS 7 s
  signoff:   signoff-scan-enable-asap7_eco PASS 71 s
  signoff:   signoff-cells-asap7_eco PASS 13 s
  signoff:   signoff-floorplan-ihp_eco PASS 16 s
  signoff:   signoff-clocks-ihp_eco PASS 74 s
  signoff:   signoff-scan-ihp_eco PASS 1 s
  signoff:   signoff-reset-ihp_eco PASS 1 s
  signoff:   signoff-bench-sim-ihp_eco PASS 8 s
  signoff:   signoff-enable-faults-ihp_eco PASS 82 s
  signoff:   signoff-pair-ihp_eco PASS 7 s
  signoff:   signoff-scan-enable-ihp_eco PASS 38 s
  signoff:   signoff-cells-ihp_eco PASS 22 s
  signoff:   signoff-floorplan-asap7_1g5_eco PASS 16 s
  signoff:   signoff-clocks-asap7_1g5_eco PASS 130 s
  signoff:   signoff-scan-asap7_1g5_eco PASS 1 s
  signoff:   signoff-reset-asap7_1g5_eco PASS 1 s
  signoff:   signoff-bench-sim-asap7_1g5_eco PASS 9 s
  signoff:   signoff-enable-faults-asap7_1g5_eco PASS 71 s
  signoff:   signoff-pair-asap7_1g5_eco PASS 6 s
  signoff:   signoff-scan-enable-asap7_1g5_eco PASS 72 s
  signoff:   signoff-cells-asap7_1g5_eco PASS 12 s
  signoff:   signoff-bench-bounds PASS 5 s
  signoff:   signoff-bench-bounds-eco PASS 4 s
  signoff:   signoff-pin-compat PASS 1 s
  signoff:   signoff-pin-compat-eco PASS 3 s

Every layout equals the recording run's (run 041) byte for byte: the
GDS and routed DEF of all six levels. The base levels' hand-off files
equal release 1.2.1's (run 038), all 30 of them.

ECO levels, every line of each summary
--------------------------------------

``sts_corr_asap7_eco``::

  signoff 1.6d: sts_corr_asap7_eco (block, asap7); logs in /var/cache/pujili-corr/build_rel13/signoff/sts_corr_asap7_eco
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  grid         7 of 7 items passed, 47 s
  PASS  design       14 of 14 items passed, 77 s
  PASS  crossings    12 of 12 items passed, 87 s
  PASS  parasitics   3 of 3 items passed, 96 s
  PASS  electrical   13 of 13 items passed, 98 s
  PASS  slack        39 of 39 items passed, 100 s
  PASS  corners      11 of 11 items passed, 102 s
  PASS  frozen       6 of 6 items passed, 103 s
  PASS  equiv        5 of 5 items passed, 123 s
  PASS  rtl          5 of 5 items passed, 132 s
  PASS  lvs          7 of 7 items passed, 138 s
  PASS  routing      6 of 6 items passed, 154 s
  PASS  bench        14 of 14 items passed, 340 s
  PASS  coverage     3 of 3 items passed, 341 s
  PASS  drc          3 of 3 items passed, 369 s
  PASS  mutants      2 of 2 items passed, 402 s
  PASS  power        4 of 4 items passed, 411 s
  PASS  clocks       16 of 16 items passed, 428 s
  PASS  constrained  19 of 19 items passed, 428 s
  PASS  exceptions   3 of 3 items passed, 428 s
  PASS  sdc          23 of 23 items passed, 428 s
  PASS  gatesim      20 of 20 items passed, 440 s
  PASS  ir           2 of 2 items passed, 494 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 212 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32315 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5667.2 wire_length_um=1.5525e+05 power_mw=8.6916 period_ns=0.801 setup_slack_ns=0.024624 hold_slack_ns=0.005921 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7_eco: 31 passed; not applicable: macros, antenna, levels

``sts_corr_ihp_eco``::

  signoff 1.6d: sts_corr_ihp_eco (block, ihp-sg13g2); logs in /var/cache/pujili-corr/build_rel13/signoff/sts_corr_ihp_eco
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 22 s
  PASS  structure    7 of 7 items passed, 26 s
  PASS  antenna      1 of 1 items passed, 40 s
  PASS  grid         7 of 7 items passed, 47 s
  PASS  parasitics   3 of 3 items passed, 60 s
  PASS  electrical   19 of 19 items passed, 62 s
  PASS  corners      12 of 12 items passed, 63 s
  PASS  slack        39 of 39 items passed, 64 s
  PASS  crossings    12 of 12 items passed, 72 s
  PASS  equiv        5 of 5 items passed, 79 s
  PASS  frozen       6 of 6 items passed, 130 s
  PASS  constrained  19 of 19 items passed, 151 s
  PASS  exceptions   3 of 3 items passed, 151 s
  PASS  clocks       16 of 16 items passed, 151 s
  PASS  sdc          23 of 23 items passed, 151 s
  PASS  rtl          5 of 5 items passed, 179 s
  PASS  routing      6 of 6 items passed, 218 s
  PASS  coverage     3 of 3 items passed, 298 s
  PASS  bench        14 of 14 items passed, 298 s
  PASS  gatesim      20 of 20 items passed, 319 s
  PASS  power        4 of 4 items passed, 333 s
  PASS  mutants      2 of 2 items passed, 347 s
  PASS  drc          3 of 3 items passed, 379 s
  PASS  ir           2 of 2 items passed, 419 s
  PASS  lvs          8 of 8 items passed, 441 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=38879 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.5863e+05 wire_length_um=2.1322e+06 power_mw=35.009 period_ns=5.341 setup_slack_ns=0.37809 hold_slack_ns=0.065547 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp_eco: 31 passed; not applicable: macros, levels, faults

``sts_corr_asap7_1g5_eco``::

  signoff 1.6d: sts_corr_asap7_1g5_eco (block, asap7); logs in /var/cache/pujili-corr/build_rel13/signoff/sts_corr_asap7_1g5_eco
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  grid         7 of 7 items passed, 59 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  design       14 of 14 items passed, 79 s
  PASS  frozen       6 of 6 items passed, 116 s
  PASS  parasitics   3 of 3 items passed, 123 s
  PASS  electrical   13 of 13 items passed, 124 s
  PASS  slack        39 of 39 items passed, 128 s
  PASS  crossings    12 of 12 items passed, 130 s
  PASS  corners      11 of 11 items passed, 131 s
  PASS  routing      6 of 6 items passed, 170 s
  PASS  equiv        5 of 5 items passed, 172 s
  PASS  lvs          7 of 7 items passed, 178 s
  PASS  rtl          5 of 5 items passed, 229 s
  PASS  bench        14 of 14 items passed, 374 s
  PASS  constrained  19 of 19 items passed, 385 s
  PASS  exceptions   3 of 3 items passed, 385 s
  PASS  clocks       16 of 16 items passed, 385 s
  PASS  sdc          23 of 23 items passed, 385 s
  PASS  coverage     3 of 3 items passed, 425 s
  PASS  drc          3 of 3 items passed, 428 s
  PASS  gatesim      20 of 20 items passed, 440 s
  PASS  mutants      2 of 2 items passed, 461 s
  PASS  power        4 of 4 items passed, 630 s
  PASS  ir           2 of 2 items passed, 721 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32766 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5761.6 wire_length_um=1.5675e+05 power_mw=10.424 period_ns=0.6677 setup_slack_ns=0.00219 hold_slack_ns=0.003332 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.6677
  SIGNOFF PASS sts_corr_asap7_1g5_eco: 30 passed; not applicable: macros, antenna, levels, faults

Base levels, every line of each summary
---------------------------------------

::

  signoff 1.6d: sts_corr_asap7 (block, asap7); logs in /var/cache/pujili-corr/build_rel13/signoff/sts_corr_asap7
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  design       14 of 14 items passed, 25 s
  PASS  grid         7 of 7 items passed, 45 s
  PASS  crossings    12 of 12 items passed, 66 s
  PASS  equiv        5 of 5 items passed, 82 s
  PASS  parasitics   3 of 3 items passed, 88 s
  PASS  electrical   13 of 13 items passed, 88 s
  PASS  corners      11 of 11 items passed, 89 s
  PASS  slack        39 of 39 items passed, 90 s
  PASS  lvs          7 of 7 items passed, 108 s
  PASS  rtl          5 of 5 items passed, 118 s
  PASS  routing      6 of 6 items passed, 181 s
  PASS  bench        13 of 13 items passed, 284 s
  PASS  coverage     3 of 3 items passed, 324 s
  PASS  gatesim      18 of 18 items passed, 342 s
  PASS  power        4 of 4 items passed, 352 s
  PASS  drc          3 of 3 items passed, 355 s
  PASS  mutants      2 of 2 items passed, 376 s
  PASS  clocks       16 of 16 items passed, 396 s
  PASS  exceptions   3 of 3 items passed, 396 s
  PASS  constrained  19 of 19 items passed, 396 s
  PASS  sdc          23 of 23 items passed, 396 s
  PASS  ir           2 of 2 items passed, 437 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=31865 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5663.8 wire_length_um=1.5388e+05 power_mw=8.7656 period_ns=0.801 setup_slack_ns=0.024624 hold_slack_ns=0.005984 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
  signoff 1.6d: sts_corr_ihp (block, ihp-sg13g2); logs in /var/cache/pujili-corr/build_rel13/signoff/sts_corr_ihp
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 7 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 14 s
  PASS  structure    7 of 7 items passed, 20 s
  PASS  antenna      1 of 1 items passed, 34 s
  PASS  crossings    12 of 12 items passed, 56 s
  PASS  parasitics   3 of 3 items passed, 60 s
  PASS  electrical   19 of 19 items passed, 61 s
  PASS  corners      12 of 12 items passed, 62 s
  PASS  slack        39 of 39 items passed, 63 s
  PASS  grid         7 of 7 items passed, 71 s
  PASS  equiv        5 of 5 items passed, 78 s
  PASS  bench        13 of 13 items passed, 86 s
  PASS  coverage     3 of 3 items passed, 110 s
  PASS  clocks       16 of 16 items passed, 173 s
  PASS  constrained  19 of 19 items passed, 173 s
  PASS  exceptions   3 of 3 items passed, 173 s
  PASS  sdc          23 of 23 items passed, 173 s
  PASS  rtl          5 of 5 items passed, 188 s
  PASS  routing      6 of 6 items passed, 194 s
  PASS  power        4 of 4 items passed, 218 s
  PASS  gatesim      18 of 18 items passed, 281 s
  PASS  mutants      2 of 2 items passed, 287 s
  PASS  ir           2 of 2 items passed, 320 s
  PASS  lvs          8 of 8 items passed, 340 s
  PASS  drc          3 of 3 items passed, 370 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=38867 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.5816e+05 wire_length_um=2.115e+06 power_mw=35.235 period_ns=5.341 setup_slack_ns=0.44446 hold_slack_ns=0.065204 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp: 30 passed; not applicable: frozen, macros, levels, faults
  signoff 1.6d: sts_corr_asap7_1g5 (block, asap7); logs in /var/cache/pujili-corr/build_rel13/signoff/sts_corr_asap7_1g5
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 23 s
  PASS  structure    7 of 7 items passed, 26 s
  PASS  design       14 of 14 items passed, 26 s
  PASS  grid         7 of 7 items passed, 44 s
  PASS  crossings    12 of 12 items passed, 68 s
  PASS  parasitics   3 of 3 items passed, 92 s
  PASS  electrical   13 of 13 items passed, 93 s
  PASS  slack        39 of 39 items passed, 94 s
  PASS  corners      11 of 11 items passed, 94 s
  PASS  equiv        5 of 5 items passed, 97 s
  PASS  rtl          5 of 5 items passed, 106 s
  PASS  lvs          7 of 7 items passed, 108 s
  PASS  routing      6 of 6 items passed, 161 s
  PASS  bench        13 of 13 items passed, 215 s
  PASS  constrained  19 of 19 items passed, 312 s
  PASS  clocks       16 of 16 items passed, 312 s
  PASS  exceptions   3 of 3 items passed, 312 s
  PASS  sdc          23 of 23 items passed, 313 s
  PASS  coverage     3 of 3 items passed, 313 s
  PASS  drc          3 of 3 items passed, 324 s
  PASS  gatesim      18 of 18 items passed, 331 s
  PASS  mutants      2 of 2 items passed, 366 s
  PASS  power        4 of 4 items passed, 413 s
  PASS  ir           2 of 2 items passed, 503 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32351 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5758.2 wire_length_um=1.5571e+05 power_mw=10.531 period_ns=0.6677 setup_slack_ns=0.001265 hold_slack_ns=0.003433 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.6677
  SIGNOFF PASS sts_corr_asap7_1g5: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Hand-off
--------

``make handoff`` read each mode's constraints of each level from its
hand-off folder alone::

  asap7 func: PASS asap7 sts_corr_func.sdc
  asap7 shift: PASS asap7 sts_corr_shift.sdc
  ihp func: PASS ihp sts_corr_func.sdc
  ihp shift: PASS ihp sts_corr_shift.sdc
  asap7_1g5 func: PASS asap7_1g5 sts_corr_func.sdc
  asap7_1g5 shift: PASS asap7_1g5 sts_corr_shift.sdc
  asap7_eco func: PASS asap7_eco sts_corr_func.sdc
  asap7_eco shift: PASS asap7_eco sts_corr_shift.sdc
  ihp_eco func: PASS ihp_eco sts_corr_func.sdc
  ihp_eco shift: PASS ihp_eco sts_corr_shift.sdc
  asap7_1g5_eco func: PASS asap7_1g5_eco sts_corr_func.sdc
  asap7_1g5_eco shift: PASS asap7_1g5_eco sts_corr_shift.sdc

``make handoff-faults`` refused each faulty copy for its own reason::

  handoff faults: unmatched caught: HANDOFF READ: read: Warning 349: unmatched.sdc line 411, instance 'u_nowhere.no_register' not found.
  handoff faults: unconstrained caught: HANDOFF READ: check_setup: Warning: There are 30 unconstrained endpoints.
  handoff faults: changed caught: HANDOFF READ: differs from the layout session's constraints: < set_input_delay 2.9400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pi
  handoff faults: physical caught: HANDOFF READ: netlist: sts_corr_physical.v holds 69245 physical-only cells (filler, tap or end cap)

The SHA-256 sums of the hand-off folders (``SHA256SUMS``). The LEF of each
ECO level differs from its base level's in its marker line alone (``make
eco-lef`` in ``signoff-pin-compat-eco``)::

    build/handoff/asap7/
    e33fca797bd64e945f0a181bfa1bc0170ee915802523abb7516493fa7fd759ef  sts_corr.gds
    6ed148852f2996c14ede643a3af866588c7ceb37da244e83fa80928f6a7cc4f1  sts_corr.lef
    26ea139b2a9e2dd274578a255a59319aa5ba35d85fc7b23c908fefd3c4fb3883  sts_corr.spef
    648cbe071085ad90b0cc56833506c5f4aeec3c712b5b95f6e8322d8986f44bb9  sts_corr.v
    e1521e0e539460702b815a65566191d5cc38dfba15aa1a90df51be9d115c1b33  sts_corr_ff.lib
    00d03941d0aa2061915c7781919356c19359bbf73a014d4db9ce6516c0a5fcf6  sts_corr_func.sdc
    8a07b7a920b3d7e43501a6c1f20227da0433f12431dd75923e211147a1f16bad  sts_corr_physical.v
    3bb6e54c919d76f992a4eea2ada98176885057ecab4a21d274011d4091b9b4e8  sts_corr_shift.sdc
    9efe2c2fbc2db026ab3cf0f24b3242b548b640029b220233d371cc799a50982a  sts_corr_ss.lib
    610889174e9112093104ea86b311ac1062c822f82e67fb565d4a5d2954a31950  sts_corr_tt.lib
  
    build/handoff/ihp/
    45049f1b98fe1ffbad05c39e3f891ada673a30901b4d0478869d82f881878ff7  sts_corr.gds
    ec8c2b0715c6fb272929941615621b696510191f03941ecdf4ff9a475bea9877  sts_corr.lef
    f440020f34d50312d9c17083b6947200644841673ff6356e15e22c7e5d70cf48  sts_corr.spef
    904ffd26e79282c320ed28bfd35a559e673d62b2de57c45cda797dd47a73ace7  sts_corr.v
    0ee118cd329d672202be198de8c3f56df5318c10ed66a25b78b95d57f816e2b2  sts_corr_fast.lib
    877e9eda596b321342a8a401ce7aa28a87fbbc955279eac276591ea4ab6b002c  sts_corr_func.sdc
    35df915673bd6b2ff1022079019cc13d4292cb8d3c028a64b7d0fb2ad3ea092f  sts_corr_physical.v
    cdd58cd24e703a7da4662cf5cab3e4729344815c04d593a9c66a68f4a71993f8  sts_corr_shift.sdc
    2f56b1aadd210a6728235fbdd222bdfd6c6b1a4ac8af2f50d1720a33613ccc52  sts_corr_slow.lib
    7533c8eb7e65e3ab64ae5417f40cf9308b00d76b3e7c99e4e1de984779dc5839  sts_corr_typ.lib
  
    build/handoff/asap7_1g5/
    d327fa0d08db3d264da3d8529d2600793fc55fc402ba7f513efa4e0dae193d7f  sts_corr.gds
    eebe2bf3f15c4dc0c848463cf9e9e3142e18ce301a13ffb1f4814dd49e37c9a5  sts_corr.lef
    4c3cbe6aead085788c17754b1cc6cdc2b30f56596a91626e6c64ae965bc15ce5  sts_corr.spef
    d8287198f7aed0dc4cd90fe9bdff31757d3f736cbd8efd41c75f4f8effd1dcc1  sts_corr.v
    a44c9c39b33b6b7559117d94d762c5ec636d1f280d202a56cde66701455fb85e  sts_corr_ff.lib
    dd753a9e1ae2f1177ffa7fb0479708881d8afad78f031e39184a1cc357056d4e  sts_corr_func.sdc
    e69c2a7eaea48e3aba9b8f27827954ce5430b82591ee3b6e1144c4fc0fb6d52f  sts_corr_physical.v
    f2643add6cf4267af1520bcd9d34d9333910de016fdf536397583fa57a8d27b7  sts_corr_shift.sdc
    5bd76c17fb48b1beb2f3cd29ad4534fa55fcbbd5a5b84742c711291a3affa451  sts_corr_ss.lib
    e9a3f918e85b7fafd08779f7d2374a9cb383e79d8bdc4f14b89730d5454f2238  sts_corr_tt.lib
  
    build/handoff/asap7_eco/
    f96bd60c2948f04d466a490d64fd26aba73e44bf0e7138488b4d875d972102b4  sts_corr.gds
    b48a7e82c5dbd63a1f7b36f756c8483932ffd4997c5b90a457839c54918d90b9  sts_corr.lef
    3bc5a26403b84fedb6080288a0bc4ee5ace2495315f26f7617dbe03c2a637cda  sts_corr.spef
    8bb0edf17b11d893e037ee7ba4919185ed908add242674c14a2ef9b5fd7f51eb  sts_corr.v
    49b736bcd1499c380bc5d8311682644cabcb263c4a08706e34bd26761d6481d7  sts_corr_ff.lib
    d86a7a717daa2c2c3382283560caf7fd70263035c5a7219729a430ace18fdd23  sts_corr_func.sdc
    e1784bafa8faad7f74d0b40e205f374553dc14df23f2588db227d60d3783fa10  sts_corr_physical.v
    72c2697b59224b3e83fe8519d8f72e9a35428dfdf076337f34a0f82d010f4ed8  sts_corr_shift.sdc
    12cd4c6a6cc5331152bbc2baa087ed759edce6976e11e75760702d55b5a12dbc  sts_corr_ss.lib
    8c3e22b25045f383c4340cb134e043780b905d9bd2fa0b50d70f35e31f869f88  sts_corr_tt.lib
  
    build/handoff/ihp_eco/
    e199a1a85c34d6f35cd9fd67ebe1abfc7d0b5c5ade69069af05aab2fda2ebe29  sts_corr.gds
    5d9ee4524fc70d591e316aa5a46a6a7ef08404c54b4d14e746e4c4c8ba4516ce  sts_corr.lef
    63e3acc56040428304d05bbe662d4f876c1be919f7af30024f5242865f32e8f8  sts_corr.spef
    124ecc5a211d40f623de2ead07335a60ebffc00f3c8eb6b481b60bb037280a40  sts_corr.v
    ae3fa0279db0d45664f594ad7834a85489c3694dce09c3b1f4fc4d7894da104a  sts_corr_fast.lib
    a4e560300c146bddc0f5a7bba1942042af967cc50762c47e850d1db2e857236c  sts_corr_func.sdc
    c2ce9513d60dd4d582ed1d7d784a8e5f7ba0540260bb3471fd7d389710dea557  sts_corr_physical.v
    c7e8369758b76924841c0cdf7c792430ae5e26c0979ae3f21d1387fa257e8f4d  sts_corr_shift.sdc
    28f38594c4ccdcec32c4c247d70fad070d4541bac8231b38f36d5e97bc498c98  sts_corr_slow.lib
    ec63724a01d851e182416a9e70b72c3200a93e2ec447d8e68ff284087ea96bf9  sts_corr_typ.lib
  
    build/handoff/asap7_1g5_eco/
    f3d9ec68472e4ed0282fb02551d4835282d29461dff1767f62dbc5c1f9fac4da  sts_corr.gds
    42b1853013f586325ff16ea7112508fba1c2d0a8546b4ec52f888d59ae0af053  sts_corr.lef
    7b905da5c543006e00eb621f7a814aeea53c3b03c879e29d55ecd6ea1775251e  sts_corr.spef
    5320dece8a7051c06d6a43cc946f1101de33d117389087821936df0a10384953  sts_corr.v
    189bbe72f9c4ecfa6afba40d91492cc01e32e03bbc4dcc72679e09bfe6a798ba  sts_corr_ff.lib
    245a84f523147816d61ae03ba00b59c443b8dcd92c11ce2faf9be337f8c22a7d  sts_corr_func.sdc
    6f1a86b4eb00345eff977093921c4bdb81702ffdd5953b0dc8e87feeb17b91b9  sts_corr_physical.v
    442437f9c698a783b6368c511ce01612544a6522c31870be388fcf01e5fb72d5  sts_corr_shift.sdc
    ed140b61b211be41b5e8b079388c8fccc1f0b84dca1a287cc4c4af8456d0a990  sts_corr_ss.lib
    b07b0993bc798662ab43dab272b84febc51be82b6b0ce0e90911bf4badf59aac  sts_corr_tt.lib

Row of four and the handset's rate
----------------------------------

::

  ir row: asap7 instance 1, straps shifted 14.04 um, drop 1.22%: PASS  ir           2 of 2 items passed, 350 s
  ir row: asap7 instance 2, straps shifted 6.48 um, drop 0.99%: PASS  ir           2 of 2 items passed, 330 s
  ir row: asap7 instance 3, straps shifted 20.52 um, drop 1.08%: PASS  ir           2 of 2 items passed, 350 s
  ir row: asap7_1g5 instance 1, straps shifted 14.04 um, drop 0.88%: PASS  ir           2 of 2 items passed, 346 s
  ir row: asap7_1g5 instance 2, straps shifted 6.48 um, drop 0.78%: PASS  ir           2 of 2 items passed, 347 s
  ir row: asap7_1g5 instance 3, straps shifted 20.52 um, drop 0.86%: PASS  ir           2 of 2 items passed, 346 s
  ir row: asap7_eco instance 1, straps shifted 14.04 um, drop 1.21%: PASS  ir           2 of 2 items passed, 436 s
  ir row: asap7_eco instance 2, straps shifted 6.48 um, drop 0.99%: PASS  ir           2 of 2 items passed, 401 s
  ir row: asap7_eco instance 3, straps shifted 20.52 um, drop 1.08%: PASS  ir           2 of 2 items passed, 420 s
  ir row: asap7_1g5_eco instance 1, straps shifted 14.04 um, drop 0.87%: PASS  ir           2 of 2 items passed, 463 s
  ir row: asap7_1g5_eco instance 2, straps shifted 6.48 um, drop 0.78%: PASS  ir           2 of 2 items passed, 456 s
  ir row: asap7_1g5_eco instance 3, straps shifted 20.52 um, drop 0.86%: PASS  ir           2 of 2 items passed, 472 s

::

  power handset: asap7 7.61 mW (registers 3.28, clock tree 2.31, logic 2.02, leakage 0.032), workload 3924 ns: PASS  power        4 of 4 items passed, 212 s
  power handset: asap7_1g5 9.26 mW (registers 3.90, clock tree 2.59, logic 2.77, leakage 0.043), workload 3290 ns: PASS  power        4 of 4 items passed, 252 s
  power handset: asap7_eco 7.61 mW (registers 3.28, clock tree 2.31, logic 2.02, leakage 0.032), workload 3924 ns: PASS  power        4 of 4 items passed, 316 s
  power handset: asap7_1g5_eco 9.33 mW (registers 3.92, clock tree 2.60, logic 2.81, leakage 0.043), workload 3718 ns: PASS  power        4 of 4 items passed, 305 s

Not run here: CI, which ran in another clean clone (README).
