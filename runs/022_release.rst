Release 1.0
===========

Release 1.0 is commit bc9d324. In a clean clone of it, with ``build/`` a
fresh folder, these ran one after the other (2026-12-23, 03:02 to 03:45
UTC)::

  make signoff RELEASE=1
  make handoff
  make handoff-faults
  make ir-row

Two earlier passes of the same commands, in clean clones of commits
873592c and d940dab, gave the same sign-off and hand-off figures. The
second showed that the README's clock rows had been changed in d940dab
from a clock report of the working build that dated from an earlier
layout, and that the GDS sums changed from run to run, because the GDS
carried its write time (432 bytes of date fields on IHP). Commit 60138a1
writes the GDS without time stamps, and bc9d324 takes the clock rows from
that pass's reports, which this run repeats line for line. The GDS files
of this run equal, byte for byte, those of a separate build of the same
commit, so their sums below repeat.

Sign-off
--------

``make signoff RELEASE=1`` rebuilt both layouts, and their routed DEF
files equal those of runs 019 and 020 byte for byte. Every step passed::

  signoff: 21 steps in 1665 s
  signoff:   signoff-build PASS 119 s
  signoff:   signoff-sources-asap7 PASS 1 s
  signoff:   signoff-sources-ihp PASS 1 s
  signoff:   signoff-run-asap7 PASS 554 s
  signoff:   signoff-run-ihp PASS 465 s
  signoff:   signoff-floorplan-asap7 PASS 5 s
  signoff:   signoff-clocks-asap7 PASS 239 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 1 s
  signoff:   signoff-bench-sim-asap7 PASS 6 s
  signoff:   signoff-pair-asap7 PASS 7 s
  signoff:   signoff-scan-enable-asap7 PASS 85 s
  signoff:   signoff-cells-asap7 PASS 13 s
  signoff:   signoff-floorplan-ihp PASS 4 s
  signoff:   signoff-clocks-ihp PASS 92 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 1 s
  signoff:   signoff-bench-sim-ihp PASS 4 s
  signoff:   signoff-pair-ihp PASS 5 s
  signoff:   signoff-scan-enable-ihp PASS 43 s
  signoff:   signoff-cells-ihp PASS 13 s
  21 of 21 steps passed
  signoff: signed off

Each kit's sign-off, under the release bars, with the record compared
and the committed views checked as rebuilt (the line of the lock check,
not applicable here, is left out)::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 20 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  structure    7 of 7 items passed, 23 s
  PASS  design       14 of 14 items passed, 33 s
  PASS  grid         7 of 7 items passed, 44 s
  PASS  crossings    12 of 12 items passed, 80 s
  PASS  equiv        5 of 5 items passed, 114 s
  PASS  parasitics   3 of 3 items passed, 119 s
  PASS  electrical   13 of 13 items passed, 120 s
  PASS  rtl          5 of 5 items passed, 120 s
  PASS  slack        39 of 39 items passed, 122 s
  PASS  corners      11 of 11 items passed, 123 s
  PASS  bench        13 of 13 items passed, 127 s
  PASS  coverage     3 of 3 items passed, 127 s
  PASS  lvs          7 of 7 items passed, 145 s
  PASS  routing      6 of 6 items passed, 215 s
  PASS  clocks       16 of 16 items passed, 357 s
  PASS  exceptions   3 of 3 items passed, 357 s
  PASS  constrained  19 of 19 items passed, 357 s
  PASS  sdc          23 of 23 items passed, 357 s
  PASS  drc          3 of 3 items passed, 393 s
  PASS  gatesim      18 of 18 items passed, 419 s
  PASS  power        4 of 4 items passed, 446 s
  PASS  mutants      2 of 2 items passed, 486 s
  PASS  ir           2 of 2 items passed, 550 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sts_corr_asap7: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 8 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 17 s
  PASS  structure    7 of 7 items passed, 27 s
  PASS  antenna      1 of 1 items passed, 38 s
  PASS  equiv        5 of 5 items passed, 74 s
  PASS  crossings    12 of 12 items passed, 134 s
  PASS  bench        13 of 13 items passed, 134 s
  PASS  grid         7 of 7 items passed, 137 s
  PASS  parasitics   3 of 3 items passed, 139 s
  PASS  electrical   19 of 19 items passed, 139 s
  PASS  corners      12 of 12 items passed, 139 s
  PASS  slack        39 of 39 items passed, 140 s
  PASS  rtl          5 of 5 items passed, 158 s
  PASS  coverage     3 of 3 items passed, 159 s
  PASS  routing      6 of 6 items passed, 217 s
  PASS  power        4 of 4 items passed, 329 s
  PASS  gatesim      18 of 18 items passed, 330 s
  PASS  constrained  19 of 19 items passed, 334 s
  PASS  clocks       16 of 16 items passed, 334 s
  PASS  exceptions   3 of 3 items passed, 334 s
  PASS  sdc          23 of 23 items passed, 334 s
  PASS  lvs          8 of 8 items passed, 347 s
  PASS  mutants      2 of 2 items passed, 413 s
  PASS  drc          3 of 3 items passed, 421 s
  PASS  ir           2 of 2 items passed, 460 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sts_corr_ihp: 29 passed; not applicable: lock, frozen, macros, levels, faults

The ``rebuilt`` check compared the LEF of each kit byte for byte and each
Liberty view entry by entry::

  asap7: pass equals build/checks/views/asap7/sts_corr.lef
  asap7: pass 0 entries differ from build/checks/views/asap7/sts_corr_ff.lib
  asap7: pass 0 entries differ from build/checks/views/asap7/sts_corr_ss.lib
  asap7: pass 0 entries differ from build/checks/views/asap7/sts_corr_tt.lib
  ihp: pass equals build/checks/views/ihp/sts_corr.lef
  ihp: pass 0 entries differ from build/checks/views/ihp/sts_corr_fast.lib
  ihp: pass 0 entries differ from build/checks/views/ihp/sts_corr_slow.lib
  ihp: pass 0 entries differ from build/checks/views/ihp/sts_corr_typ.lib

The lock check is not applicable in a clone outside the project's own
folder, as in runs 013 to 020. The release bars leave out IHP's extra DRC
rules at this size; they passed on the same layout in run 019.

Hand-off
--------

``make handoff`` wrote the hand-off folders and read each mode's
constraints in a fresh OpenSTA session that loaded the kit's Liberty and,
from the hand-off folder, only ``sts_corr.v``, ``sts_corr.spef`` and the
constraints file::

  asap7 func: sts_corr_func.sdc: read with 0 warnings or errors
  asap7 func: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7 func: 1319 lines written back, 0 differ from the layout session's 1319
  asap7 func: slow: worst setup slack 23.7440, worst hold slack 24.1823
  asap7 func: typical: worst setup slack 196.6577, worst hold slack 11.0309
  asap7 func: fast: worst setup slack 235.2513, worst hold slack 4.3562
  asap7 func: PASS asap7 sts_corr_func.sdc
  asap7 shift: sts_corr_shift.sdc: read with 0 warnings or errors
  asap7 shift: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7 shift: 1314 lines written back, 0 differ from the layout session's 1314
  asap7 shift: slow: worst setup slack 98.8809, worst hold slack 24.1823
  asap7 shift: typical: worst setup slack 344.0596, worst hold slack 11.0309
  asap7 shift: fast: worst setup slack 477.1236, worst hold slack 4.3562
  asap7 shift: PASS asap7 sts_corr_shift.sdc
  ihp func: sts_corr_func.sdc: read with 0 warnings or errors
  ihp func: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  ihp func: 1319 lines written back, 0 differ from the layout session's 1319
  ihp func: slow: worst setup slack 0.4946, worst hold slack 0.1810
  ihp func: typical: worst setup slack 1.5029, worst hold slack 0.0975
  ihp func: fast: worst setup slack 1.7625, worst hold slack 0.0411
  ihp func: PASS ihp sts_corr_func.sdc
  ihp shift: sts_corr_shift.sdc: read with 0 warnings or errors
  ihp shift: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  ihp shift: 1314 lines written back, 0 differ from the layout session's 1314
  ihp shift: slow: worst setup slack 1.0864, worst hold slack 0.1810
  ihp shift: typical: worst setup slack 2.6876, worst hold slack 0.0975
  ihp shift: fast: worst setup slack 3.6406, worst hold slack 0.0411
  ihp shift: PASS ihp sts_corr_shift.sdc

Every file read with no warning; ``check_setup`` listed no unconstrained
endpoint, unclocked register, loop or clock fault; and the constraints
that the fresh session wrote back (``write_sdc``) equalled the layout
session's line for line. The session's slack differs slightly from
sign-off's (ASAP7 setup +23.7 ps against +27.1 ps), since sign-off
extracts its own parasitics and picks its reference register for each
corner alone. The reading links the filler and tap cells of the netlist
as empty cells, and 83 full-adder carry outputs of the ASAP7 netlist that
drive nothing have no parasitics.

Clock insertion that the Liberty views give, rising edge (earliest and
latest register at an ideal edge, then at a slew of 20 ps or 0.2 ns)::

  asap7/sts_corr_ss.lib clk 215.2 254 221.1 259.8 ps
  asap7/sts_corr_ss.lib pclk 43.01 46.42 48.85 52.23 ps
  asap7/sts_corr_tt.lib clk 162.2 192 167.4 197.2 ps
  asap7/sts_corr_tt.lib pclk 33.09 35.63 38.15 40.65 ps
  asap7/sts_corr_ff.lib clk 132.7 157.9 137.1 162.3 ps
  asap7/sts_corr_ff.lib pclk 27.56 29.74 31.78 33.89 ps
  ihp/sts_corr_slow.lib clk 1.607 1.758 1.708 1.86 ns
  ihp/sts_corr_slow.lib pclk 0.3181 0.3203 0.4185 0.4206 ns
  ihp/sts_corr_typ.lib clk 1.028 1.128 1.11 1.21 ns
  ihp/sts_corr_typ.lib pclk 0.205 0.2067 0.2861 0.2877 ns
  ihp/sts_corr_fast.lib clk 0.7082 0.7724 0.7708 0.835 ns
  ihp/sts_corr_fast.lib pclk 0.1439 0.1454 0.2057 0.2072 ns

SHA-256 sums of the hand-off folders (``build/handoff/<kit>/SHA256SUMS``)::

  asap7:
    783e09911f6df1a1ccad60adcab1a9e6c48f36bb95b561a1365ddd29325ca058  sts_corr.gds
    6ed148852f2996c14ede643a3af866588c7ceb37da244e83fa80928f6a7cc4f1  sts_corr.lef
    667fa0af2646ce49fba5c13a00fc7b178cf96e13233bfcadafb70bcf719eb93a  sts_corr.spef
    24f6399498443cf29608502e63e17ed1cd08c2f7b6bb6a2175b0fd7fc0f0d89c  sts_corr.v
    760630623debc72a74da375dcf6eb8cd73e06fb8c04c97b410ca07a4f728f936  sts_corr_ff.lib
    9837444aa305fa6f816d58f3830716bddd227b5e8ed097f94f9f6cbde9242a0e  sts_corr_func.sdc
    5f5bd5acc650b83134875be76a90959bedb679e8862c220290006e8b5be56b4e  sts_corr_shift.sdc
    7b857dd04d4c1f5d89e9c0e2d989289e1c0012c0f9ba92b9e6de2dc3db3ccb97  sts_corr_ss.lib
    c142b1e14ecebb4c3beb1e67cb475fe7b665a92bc64b1f6bbc6cb55621ae9bb2  sts_corr_tt.lib
  ihp:
    b870c1b93041b224e361ad7c7c17ea90fbac30e18d016dedfe0406cd70ed76ce  sts_corr.gds
    cf1d625eaa85d04fb40f0d6414b7f5f70d8a74a78d3272b8315eb70e839afca2  sts_corr.lef
    3de93b141618140b3c203cbc0ac5e02a9f563c8a63f6c088ef1cd7ca559ec47d  sts_corr.spef
    de02871d28e234a26818a108273ec735e5dc2134a6c053f17dc27bdf28774815  sts_corr.v
    474e186e1a00eee438176df38914596d1f3a471bdfdba63237f41d2e0370c99c  sts_corr_fast.lib
    ce01ef821815ddb2aff7f7cbf38b4c71414335ca1adbb5179a758fe1edcfb24d  sts_corr_func.sdc
    d990c8ff81c9f595e4ffb373503df0a6b677e6146213467914187a6efd0e524e  sts_corr_shift.sdc
    c15622b335388fb71b01de94091ca1aad470f9dcba69717381c4d6948dcd18d4  sts_corr_slow.lib
    7ffe831a7c5175522a49c8f09653660d7486655e704e3300a5ce179f4fd423eb  sts_corr_typ.lib

``make handoff-faults`` read three faulty copies of IHP's functional-mode
constraints, and each failed for its own reason::

  handoff faults: unmatched caught: HANDOFF READ: read: Warning 349: unmatched.sdc line 411, instance 'u_nowhere.no_regi
  handoff faults: unconstrained caught: HANDOFF READ: check_setup: Warning: There are 30 unconstrained endpoints.
  handoff faults: changed caught: HANDOFF READ: differs from the layout session's constraints: < set_input_delay 2.9400 

Row of four
-----------

``make ir-row`` ran sign-off's IR check with the chip's straps shifted as
they meet instances 1 to 3 of an ASAP7 row::

  ir row: instance 1, straps shifted 14.04 um, drop 1.44%: PASS  ir           2 of 2 items passed, 420 s
  ir row: instance 2, straps shifted 6.48 um, drop 1.17%: PASS  ir           2 of 2 items passed, 381 s
  ir row: instance 3, straps shifted 20.52 um, drop 1.34%: PASS  ir           2 of 2 items passed, 423 s

README figures
--------------

Each figure of the README's table was compared with this run's outputs:
sign-off's ``report.json`` of each kit for setup and hold slack, cycles
per pulse, result latency, IR drop, power, utilization, die size, placed
cells, router and DRC violations and mutants; ``build/<kit>/reports/
6_2_final.clocks`` for insertion, skew and port spread at the slow corner;
``build/checks/pair/<kit>/`` for the two-instance rows; the read lines
above for the hand-off row; and ``make ir-row`` for the row of four. The
SLVT share is the count of SLVT cells in the routed ASAP7 DEF (0). Every
figure equals this run's, rounded as the README gives it.
