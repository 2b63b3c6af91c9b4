Release 1.2.1
=============

Release 1.2.1 is commit da7dd7d. In a clean clone of it, at
``/work/rel121`` with the locked files beside it as CI has them and
``build/`` a link to a fresh folder, these ran one after the other (2026-12-23,
21:58 to 23:22 UTC)::

  make signoff RELEASE=1
  make handoff
  make handoff-faults
  make ir-row
  make power-handset

Each ended with exit 0.

Sign-off
--------

``make signoff RELEASE=1`` rebuilt the three layouts, and their routed
DEF, netlist and GDS files equal those of the recording runs 034 and 037
byte for byte. It ended ``signed off``: 36 of 36 steps passed, all three
sign-off runs with ``SIGNOFF PASS`` under the release bars::

  signoff: 36 steps in 2927 s
  signoff:   signoff-build PASS 207 s
  signoff:   signoff-sources-asap7 PASS 2 s
  signoff:   signoff-sources-ihp PASS 2 s
  signoff:   signoff-sources-asap7_1g5 PASS 3 s
  signoff:   signoff-run-asap7 PASS 671 s
  signoff:   signoff-run-ihp PASS 465 s
  signoff:   signoff-run-asap7_1g5 PASS 586 s
  signoff:   signoff-floorplan-asap7 PASS 4 s
  signoff:   signoff-clocks-asap7 PASS 194 s
  signoff:   signoff-scan-asap7 PASS 0 s
  signoff:   signoff-reset-asap7 PASS 1 s
  signoff:   signoff-bench-sim-asap7 PASS 6 s
  signoff:   signoff-enable-faults-asap7 PASS 64 s
  signoff:   signoff-pair-asap7 PASS 7 s
  signoff:   signoff-scan-enable-asap7 PASS 69 s
  signoff:   signoff-cells-asap7 PASS 15 s
  signoff:   signoff-floorplan-ihp PASS 4 s
  signoff:   signoff-clocks-ihp PASS 87 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 1 s
  signoff:   signoff-bench-sim-ihp PASS 7 s
  signoff:   signoff-enable-faults-ihp PASS 65 s
  signoff:   signoff-pair-ihp PASS 8 s
  signoff:   signoff-scan-enable-ihp PASS 43 s
  signoff:   signoff-cells-ihp PASS 28 s
  signoff:   signoff-floorplan-asap7_1g5 PASS 5 s
  signoff:   signoff-clocks-asap7_1g5 PASS 194 s
  signoff:   signoff-scan-asap7_1g5 PASS 1 s
  signoff:   signoff-reset-asap7_1g5 PASS 2 s
  signoff:   signoff-bench-sim-asap7_1g5 PASS 8 s
  signoff:   signoff-enable-faults-asap7_1g5 PASS 73 s
  signoff:   signoff-pair-asap7_1g5 PASS 6 s
  signoff:   signoff-scan-enable-asap7_1g5 PASS 73 s
  signoff:   signoff-cells-asap7_1g5 PASS 16 s
  signoff:   signoff-bench-bounds PASS 5 s
  signoff:   signoff-pin-compat PASS 0 s
  36 of 36 steps passed
  signoff: signed off

Each level's sign-off, every line of its summary, under the release bars
with the lock check, the record compared and the committed views checked
as rebuilt.

ASAP7, 1.248 GHz::

  signoff 1.6d: sts_corr_asap7 (block, asap7); logs in /var/cache/pujili-corr/build_rel121/signoff/sts_corr_asap7
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 24 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 32 s
  PASS  design       14 of 14 items passed, 43 s
  PASS  grid         7 of 7 items passed, 60 s
  PASS  crossings    12 of 12 items passed, 92 s
  PASS  rtl          5 of 5 items passed, 129 s
  PASS  bench        13 of 13 items passed, 130 s
  PASS  equiv        5 of 5 items passed, 131 s
  PASS  parasitics   3 of 3 items passed, 140 s
  PASS  electrical   13 of 13 items passed, 141 s
  PASS  slack        39 of 39 items passed, 142 s
  PASS  corners      11 of 11 items passed, 142 s
  PASS  lvs          7 of 7 items passed, 162 s
  PASS  routing      6 of 6 items passed, 184 s
  PASS  coverage     3 of 3 items passed, 361 s
  PASS  gatesim      18 of 18 items passed, 394 s
  PASS  drc          3 of 3 items passed, 425 s
  PASS  mutants      2 of 2 items passed, 456 s
  PASS  power        4 of 4 items passed, 560 s
  PASS  constrained  19 of 19 items passed, 595 s
  PASS  exceptions   3 of 3 items passed, 596 s
  PASS  clocks       16 of 16 items passed, 596 s
  PASS  sdc          23 of 23 items passed, 596 s
  PASS  ir           2 of 2 items passed, 666 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=31865 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5663.8 wire_length_um=1.5388e+05 power_mw=8.7656 period_ns=0.801 setup_slack_ns=0.024624 hold_slack_ns=0.005984 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults

IHP SG13G2::

  signoff 1.6d: sts_corr_ihp (block, ihp-sg13g2); logs in /var/cache/pujili-corr/build_rel121/signoff/sts_corr_ihp
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 15 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  antenna      1 of 1 items passed, 39 s
  PASS  parasitics   3 of 3 items passed, 80 s
  PASS  electrical   19 of 19 items passed, 85 s
  PASS  corners      12 of 12 items passed, 85 s
  PASS  grid         7 of 7 items passed, 95 s
  PASS  slack        39 of 39 items passed, 97 s
  PASS  equiv        5 of 5 items passed, 97 s
  PASS  crossings    12 of 12 items passed, 103 s
  PASS  bench        13 of 13 items passed, 150 s
  PASS  rtl          5 of 5 items passed, 197 s
  PASS  constrained  19 of 19 items passed, 208 s
  PASS  clocks       16 of 16 items passed, 208 s
  PASS  exceptions   3 of 3 items passed, 209 s
  PASS  sdc          23 of 23 items passed, 209 s
  PASS  routing      6 of 6 items passed, 279 s
  PASS  coverage     3 of 3 items passed, 280 s
  PASS  power        4 of 4 items passed, 288 s
  PASS  gatesim      18 of 18 items passed, 313 s
  PASS  mutants      2 of 2 items passed, 327 s
  PASS  ir           2 of 2 items passed, 383 s
  PASS  drc          3 of 3 items passed, 412 s
  PASS  lvs          8 of 8 items passed, 461 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=38867 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.5816e+05 wire_length_um=2.115e+06 power_mw=35.235 period_ns=5.341 setup_slack_ns=0.44446 hold_slack_ns=0.065204 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp: 30 passed; not applicable: frozen, macros, levels, faults

ASAP7, 1.4976 GHz grade::

  signoff 1.6d: sts_corr_asap7_1g5 (block, asap7); logs in /var/cache/pujili-corr/build_rel121/signoff/sts_corr_asap7_1g5
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 46 s
  PASS  grid         7 of 7 items passed, 49 s
  PASS  crossings    12 of 12 items passed, 96 s
  PASS  equiv        5 of 5 items passed, 98 s
  PASS  parasitics   3 of 3 items passed, 130 s
  PASS  electrical   13 of 13 items passed, 131 s
  PASS  slack        39 of 39 items passed, 134 s
  PASS  corners      11 of 11 items passed, 137 s
  PASS  lvs          7 of 7 items passed, 159 s
  PASS  rtl          5 of 5 items passed, 170 s
  PASS  routing      6 of 6 items passed, 341 s
  PASS  coverage     3 of 3 items passed, 379 s
  PASS  bench        13 of 13 items passed, 391 s
  PASS  exceptions   3 of 3 items passed, 394 s
  PASS  constrained  19 of 19 items passed, 394 s
  PASS  clocks       16 of 16 items passed, 394 s
  PASS  sdc          23 of 23 items passed, 394 s
  PASS  gatesim      18 of 18 items passed, 450 s
  PASS  drc          3 of 3 items passed, 460 s
  PASS  mutants      2 of 2 items passed, 488 s
  PASS  power        4 of 4 items passed, 494 s
  PASS  ir           2 of 2 items passed, 582 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32351 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5758.2 wire_length_um=1.5571e+05 power_mw=10.531 period_ns=0.6677 setup_slack_ns=0.001265 hold_slack_ns=0.003433 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.6677
  SIGNOFF PASS sts_corr_asap7_1g5: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Watchdog step (``make bench-bounds`` and ``make bench-hang``)::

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

Hand-off
--------

``make handoff`` wrote the hand-off folders of all three levels and read
each level's functional and shift constraints in a fresh OpenSTA session
from the folder alone::

  asap7 func: sts_corr.v: 34373 cells, 0 physical-only
  asap7 func: sts_corr_func.sdc: read with 0 warnings or errors
  asap7 func: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7 func: 1319 lines written back, 0 differ from the layout session's 1319
  asap7 func: slow: worst setup slack 20.9615, worst hold slack 24.9870
  asap7 func: typical: worst setup slack 175.6866, worst hold slack 12.2343
  asap7 func: fast: worst setup slack 221.2429, worst hold slack 5.6134
  asap7 func: PASS asap7 sts_corr_func.sdc
  asap7 shift: sts_corr.v: 34373 cells, 0 physical-only
  asap7 shift: sts_corr_shift.sdc: read with 0 warnings or errors
  asap7 shift: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7 shift: 1314 lines written back, 0 differ from the layout session's 1314
  asap7 shift: slow: worst setup slack 84.4053, worst hold slack 24.9870
  asap7 shift: typical: worst setup slack 334.9378, worst hold slack 12.2343
  asap7 shift: fast: worst setup slack 472.4339, worst hold slack 5.6134
  asap7 shift: PASS asap7 sts_corr_shift.sdc
  ihp func: sts_corr.v: 45720 cells, 0 physical-only
  ihp func: sts_corr_func.sdc: read with 0 warnings or errors
  ihp func: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  ihp func: 1319 lines written back, 0 differ from the layout session's 1319
  ihp func: slow: worst setup slack 0.4557, worst hold slack 0.2318
  ihp func: typical: worst setup slack 1.4725, worst hold slack 0.1312
  ihp func: fast: worst setup slack 1.7448, worst hold slack 0.0686
  ihp func: PASS ihp sts_corr_func.sdc
  ihp shift: sts_corr.v: 45720 cells, 0 physical-only
  ihp shift: sts_corr_shift.sdc: read with 0 warnings or errors
  ihp shift: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  ihp shift: 1314 lines written back, 0 differ from the layout session's 1314
  ihp shift: slow: worst setup slack 0.9383, worst hold slack 0.2318
  ihp shift: typical: worst setup slack 2.6192, worst hold slack 0.1312
  ihp shift: fast: worst setup slack 3.5970, worst hold slack 0.0686
  ihp shift: PASS ihp sts_corr_shift.sdc
  asap7_1g5 func: sts_corr.v: 35218 cells, 0 physical-only
  asap7_1g5 func: sts_corr_func.sdc: read with 0 warnings or errors
  asap7_1g5 func: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7_1g5 func: 1319 lines written back, 0 differ from the layout session's 1319
  asap7_1g5 func: slow: worst setup slack 3.6192, worst hold slack 26.6112
  asap7_1g5 func: typical: worst setup slack 68.7690, worst hold slack 14.0894
  asap7_1g5 func: fast: worst setup slack 102.5469, worst hold slack 5.7641
  asap7_1g5 func: PASS asap7_1g5 sts_corr_func.sdc
  asap7_1g5 shift: sts_corr.v: 35218 cells, 0 physical-only
  asap7_1g5 shift: sts_corr_shift.sdc: read with 0 warnings or errors
  asap7_1g5 shift: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7_1g5 shift: 1314 lines written back, 0 differ from the layout session's 1314
  asap7_1g5 shift: slow: worst setup slack 104.1104, worst hold slack 26.6112
  asap7_1g5 shift: typical: worst setup slack 289.9106, worst hold slack 14.0894
  asap7_1g5 shift: fast: worst setup slack 392.4897, worst hold slack 5.7641
  asap7_1g5 shift: PASS asap7_1g5 sts_corr_shift.sdc

``make handoff-faults`` refused each faulty copy for its own reason::

  handoff faults: unmatched caught: HANDOFF READ: read: Warning 349: unmatched.sdc line 411, instance 'u_nowhere.no_register' not found.
  handoff faults: unconstrained caught: HANDOFF READ: check_setup: Warning: There are 30 unconstrained endpoints.
  handoff faults: changed caught: HANDOFF READ: differs from the layout session's constraints: < set_input_delay 2.9400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pi
  handoff faults: physical caught: HANDOFF READ: netlist: sts_corr_physical.v holds 69245 physical-only cells (filler, tap or end cap)

The SHA-256 sums of the hand-off folders (``SHA256SUMS``). All 30 equal
those of release 1.2 (run 035)::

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

Row of four and the handset's rate
----------------------------------

``make ir-row`` analysed the other three instances of a row of four on
each ASAP7 level, with the chip's M7 straps shifted as each instance meets
them (instance 0, unshifted, is sign-off's own: 1.14% and 0.87%)::

  ir row: asap7 instance 1, straps shifted 14.04 um, drop 1.22%: PASS  ir           2 of 2 items passed, 409 s
  ir row: asap7 instance 2, straps shifted 6.48 um, drop 0.99%: PASS  ir           2 of 2 items passed, 374 s
  ir row: asap7 instance 3, straps shifted 20.52 um, drop 1.08%: PASS  ir           2 of 2 items passed, 389 s
  ir row: asap7_1g5 instance 1, straps shifted 14.04 um, drop 0.88%: PASS  ir           2 of 2 items passed, 457 s
  ir row: asap7_1g5 instance 2, straps shifted 6.48 um, drop 0.78%: PASS  ir           2 of 2 items passed, 419 s
  ir row: asap7_1g5 instance 3, straps shifted 20.52 um, drop 0.86%: PASS  ir           2 of 2 items passed, 434 s

``make power-handset`` ran sign-off's power check on each ASAP7 level with
the testbench's handset run, a pulse every five cycles, as the workload::

  power handset: asap7 7.61 mW (registers 3.28, clock tree 2.31, logic 2.02, leakage 0.032), workload 3924 ns: PASS  power        4 of 4 items passed, 234 s
  power handset: asap7_1g5 9.26 mW (registers 3.90, clock tree 2.59, logic 2.77, leakage 0.043), workload 3290 ns: PASS  power        4 of 4 items passed, 245 s
