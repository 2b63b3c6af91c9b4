Release 1.2
===========

Release 1.2 is commit 3e87cbb. In a clean clone of it, at ``/work/rel12``
with the locked files beside it as CI has them and ``build/`` a fresh
folder, these ran one after the other (2026-12-23, 17:24 to 18:54 UTC)::

  make signoff RELEASE=1
  make handoff
  make handoff-faults
  make ir-row
  make power-handset

Sign-off
--------

``make signoff RELEASE=1`` rebuilt the three layouts, and their routed
DEF and GDS files equal those of the recording run 034 byte for byte. It
ended ``not signed off``: 34 of 36 steps passed. The two that failed are
the grade's sign-off run and its four-state testbench step, both on the
locked testbench's ``core_reset`` run, which stops on its watchdog at
667.7 ps (run 033). Under the release bars the pending rows don't apply,
so the grade's verdict is FAIL where the recording run gave OPEN; the
same four checks fail, and nothing else::

  signoff: 36 steps in 3017 s
  signoff:   signoff-build PASS 147 s
  signoff:   signoff-sources-asap7 PASS 1 s
  signoff:   signoff-sources-ihp PASS 2 s
  signoff:   signoff-sources-asap7_1g5 PASS 1 s
  signoff:   signoff-run-asap7 PASS 552 s
  signoff:   signoff-run-ihp PASS 459 s
  signoff:   signoff-run-asap7_1g5 FAIL 643 s
  signoff:   signoff-floorplan-asap7 PASS 6 s
  signoff:   signoff-clocks-asap7 PASS 240 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 1 s
  signoff:   signoff-bench-sim-asap7 PASS 6 s
  signoff:   signoff-enable-faults-asap7 PASS 75 s
  signoff:   signoff-pair-asap7 PASS 8 s
  signoff:   signoff-scan-enable-asap7 PASS 93 s
  signoff:   signoff-cells-asap7 PASS 21 s
  signoff:   signoff-floorplan-ihp PASS 5 s
  signoff:   signoff-clocks-ihp PASS 120 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 1 s
  signoff:   signoff-bench-sim-ihp PASS 6 s
  signoff:   signoff-enable-faults-ihp PASS 62 s
  signoff:   signoff-pair-ihp PASS 7 s
  signoff:   signoff-scan-enable-ihp PASS 50 s
  signoff:   signoff-cells-ihp PASS 44 s
  signoff:   signoff-floorplan-asap7_1g5 PASS 6 s
  signoff:   signoff-clocks-asap7_1g5 PASS 254 s
  signoff:   signoff-scan-asap7_1g5 PASS 1 s
  signoff:   signoff-reset-asap7_1g5 PASS 1 s
  signoff:   signoff-bench-sim-asap7_1g5 FAIL 6 s
  signoff:   signoff-enable-faults-asap7_1g5 PASS 70 s
  signoff:   signoff-pair-asap7_1g5 PASS 7 s
  signoff:   signoff-scan-enable-asap7_1g5 PASS 87 s
  signoff:   signoff-cells-asap7_1g5 PASS 21 s
  signoff:   signoff-bench-watchdog PASS 6 s
  signoff:   signoff-pin-compat PASS 1 s
  34 of 36 steps passed
  signoff: not signed off

Each level's sign-off, every line of its summary, under the release bars
with the lock check, the record compared and the committed views checked
as rebuilt.

ASAP7, 1.248 GHz::

  signoff 1.6d: sts_corr_asap7 (block, asap7); logs in /var/cache/pujili-corr/build_rel12/signoff/sts_corr_asap7
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 21 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    7 of 7 items passed, 25 s
  PASS  design       14 of 14 items passed, 35 s
  PASS  crossings    12 of 12 items passed, 70 s
  PASS  grid         7 of 7 items passed, 79 s
  PASS  equiv        5 of 5 items passed, 99 s
  PASS  parasitics   3 of 3 items passed, 104 s
  PASS  electrical   13 of 13 items passed, 104 s
  PASS  corners      11 of 11 items passed, 104 s
  PASS  slack        39 of 39 items passed, 105 s
  PASS  lvs          7 of 7 items passed, 124 s
  PASS  routing      6 of 6 items passed, 241 s
  PASS  rtl          5 of 5 items passed, 245 s
  PASS  bench        13 of 13 items passed, 274 s
  PASS  coverage     3 of 3 items passed, 360 s
  PASS  gatesim      18 of 18 items passed, 377 s
  PASS  drc          3 of 3 items passed, 386 s
  PASS  constrained  19 of 19 items passed, 400 s
  PASS  clocks       16 of 16 items passed, 400 s
  PASS  exceptions   3 of 3 items passed, 400 s
  PASS  sdc          23 of 23 items passed, 400 s
  PASS  mutants      2 of 2 items passed, 412 s
  PASS  power        4 of 4 items passed, 448 s
  PASS  ir           2 of 2 items passed, 546 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=31865 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5663.8 wire_length_um=1.5388e+05 power_mw=8.7656 period_ns=0.801 setup_slack_ns=0.024624 hold_slack_ns=0.005984 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults

IHP SG13G2::

  signoff 1.6d: sts_corr_ihp (block, ihp-sg13g2); logs in /var/cache/pujili-corr/build_rel12/signoff/sts_corr_ihp
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 12 s
  PASS  structure    7 of 7 items passed, 26 s
  PASS  antenna      1 of 1 items passed, 32 s
  PASS  equiv        5 of 5 items passed, 83 s
  PASS  crossings    12 of 12 items passed, 103 s
  PASS  grid         7 of 7 items passed, 106 s
  PASS  bench        13 of 13 items passed, 127 s
  PASS  parasitics   3 of 3 items passed, 135 s
  PASS  electrical   19 of 19 items passed, 136 s
  PASS  corners      12 of 12 items passed, 137 s
  PASS  slack        39 of 39 items passed, 137 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  routing      6 of 6 items passed, 182 s
  PASS  rtl          5 of 5 items passed, 187 s
  PASS  power        4 of 4 items passed, 345 s
  PASS  gatesim      18 of 18 items passed, 353 s
  PASS  mutants      2 of 2 items passed, 370 s
  PASS  constrained  19 of 19 items passed, 402 s
  PASS  exceptions   3 of 3 items passed, 402 s
  PASS  clocks       16 of 16 items passed, 402 s
  PASS  sdc          23 of 23 items passed, 403 s
  PASS  lvs          8 of 8 items passed, 404 s
  PASS  drc          3 of 3 items passed, 415 s
  PASS  ir           2 of 2 items passed, 455 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=38867 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.5816e+05 wire_length_um=2.115e+06 power_mw=35.235 period_ns=5.341 setup_slack_ns=0.44446 hold_slack_ns=0.065204 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp: 30 passed; not applicable: frozen, macros, levels, faults

ASAP7, 1.4976 GHz grade::

  signoff 1.6d: sts_corr_asap7_1g5 (block, asap7); logs in /var/cache/pujili-corr/build_rel12/signoff/sts_corr_asap7_1g5
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 20 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  grid         7 of 7 items passed, 40 s
  PASS  electrical   13 of 13 items passed, 115 s
  PASS  parasitics   3 of 3 items passed, 116 s
  PASS  corners      11 of 11 items passed, 118 s
  PASS  slack        39 of 39 items passed, 119 s
  PASS  lvs          7 of 7 items passed, 134 s
  PASS  rtl          5 of 5 items passed, 190 s
  PASS  crossings    12 of 12 items passed, 211 s
  PASS  routing      6 of 6 items passed, 264 s
  PASS  equiv        5 of 5 items passed, 267 s
  FAIL  bench        12 of 13 items passed, 308 s
  ERROR mutants      0 of 1 items passed, 390 s
  ERROR coverage     1 of 2 items passed, 420 s
  FAIL  gatesim      16 of 18 items passed, 453 s
  PASS  drc          3 of 3 items passed, 458 s
  PASS  power        4 of 4 items passed, 501 s
  PASS  ir           2 of 2 items passed, 607 s
  PASS  clocks       16 of 16 items passed, 638 s
  PASS  constrained  19 of 19 items passed, 638 s
  PASS  exceptions   3 of 3 items passed, 638 s
  PASS  sdc          23 of 23 items passed, 638 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32351 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5758.2 wire_length_um=1.5571e+05 power_mw=10.531 period_ns=0.6677 setup_slack_ns=0.001265 hold_slack_ns=0.003433 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.6677
  SIGNOFF FAIL sts_corr_asap7_1g5 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, levels, faults

Hand-off
--------

``make handoff`` wrote the three hand-off folders and read each level's
two constraint files in a fresh OpenSTA session with the timing netlist,
which holds no filler, tap or end cap cell (``make handoff-faults``
read IHP's folder again before its faulty copies)::

  asap7 func: PASS asap7 sts_corr_func.sdc
  asap7 shift: PASS asap7 sts_corr_shift.sdc
  ihp func: PASS ihp sts_corr_func.sdc
  ihp shift: PASS ihp sts_corr_shift.sdc
  asap7_1g5 func: PASS asap7_1g5 sts_corr_func.sdc
  asap7_1g5 shift: PASS asap7_1g5 sts_corr_shift.sdc

The fresh session's worst setup slack at the slow corner was +21.0 ps on
ASAP7, +3.6 ps on the grade and +0.456 ns on IHP in the functional mode
(the integration notes, Hand-off views, give every corner).

``make handoff-faults`` passed, with each faulty input refused for its own
reason::

  handoff faults: unmatched caught: HANDOFF READ: read: Warning 349: unmatched.sdc line 411, instance 'u_nowhere.no_register' not found.
  handoff faults: unconstrained caught: HANDOFF READ: check_setup: Warning: There are 30 unconstrained endpoints.
  handoff faults: changed caught: HANDOFF READ: differs from the layout session's constraints: < set_input_delay 2.9400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pi
  handoff faults: physical caught: HANDOFF READ: netlist: sts_corr_physical.v holds 69245 physical-only cells (filler, tap or end cap)

The SHA-256 sums of the hand-off folders (``SHA256SUMS``)::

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

  ir row: asap7 instance 1, straps shifted 14.04 um, drop 1.22%: PASS  ir           2 of 2 items passed, 456 s
  ir row: asap7 instance 2, straps shifted 6.48 um, drop 0.99%: PASS  ir           2 of 2 items passed, 475 s
  ir row: asap7 instance 3, straps shifted 20.52 um, drop 1.08%: PASS  ir           2 of 2 items passed, 486 s
  ir row: asap7_1g5 instance 1, straps shifted 14.04 um, drop 0.88%: PASS  ir           2 of 2 items passed, 474 s
  ir row: asap7_1g5 instance 2, straps shifted 6.48 um, drop 0.78%: PASS  ir           2 of 2 items passed, 443 s
  ir row: asap7_1g5 instance 3, straps shifted 20.52 um, drop 0.86%: PASS  ir           2 of 2 items passed, 464 s

``make power-handset`` ran sign-off's power check on each ASAP7 level with
the testbench's handset run, a pulse every five cycles, as the workload::

  power handset: asap7 7.61 mW (registers 3.28, clock tree 2.31, logic 2.02, leakage 0.032), workload 3924 ns: PASS  power        4 of 4 items passed, 272 s
  power handset: asap7_1g5 9.26 mW (registers 3.90, clock tree 2.59, logic 2.77, leakage 0.043), workload 3290 ns: PASS  power        4 of 4 items passed, 271 s
