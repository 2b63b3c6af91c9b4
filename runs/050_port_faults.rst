Port faults of release 1.4: mend, layouts and record
=====================================================

Release 1.4 broke the Interface specification in three cases, each on
every level. Run 050 covers the new testbench checks, the mended RTL, the
rebuilt layouts and the record sign-off of the three levels, all in the
working checkout on a replaced machine whose build folder started empty
(2026-12-25).

Faults and mends
----------------

``CLIP`` after a dropped block. A rejected strobe put its ``CLIP`` into a
snapshot in ``corr_ctrl``, and the level source stayed on it until the
next accepted pulse. The lanes copy the source one cycle ahead of use, so
an accepted strobe that dropped the block took the dropped block's level.
The level source is now ``CLIP`` itself, and a rejected strobe makes the
lanes store their copy of ``CLIP`` as the block level on the last beat of
the running pulse (``store_level``), before any later pulse can be
accepted. An accepted strobe always switches to the copy of ``CLIP``
(``take_level``), in S2 as before.

Writes around a core reset. The register file saw the reset two edges
late through the registered reset tree and served requests meanwhile.
The bridge tested the core-down flag ahead of the answer, and the core
reset cleared the answer, possibly before the bridge had seen it. The
core-up flag now comes from a two-flop chain that ``rst_n`` clears at once
and that follows the synchronized core reset by two edges
(``u_regs.u_core_up_sync``), serving needs the flag, the answer has no
reset and falls only with the request, and the bridge takes the answer
first and sees the core reset through three ``pclk`` flops, so that an
answer served before the fall arrives first even from a synchronizer that
resolves one edge late.

Short core resets. The core-up flag fell only through the synchronous
reset, so after a reset of under about three cycles the APB side could
sample a stale high level and then a late two-cycle low, and end a served
write with ``apb_slverr``. The chain above is low from the fall until the
reset tree has released, however short the reset.

Testbench
---------

The bench gained the runs ``reset_fall`` and ``reset_short`` and a last
case in ``sequencing`` (Verification plan, Transfers and settings around a
core reset). With the twelve runs on the RTL of release 1.4 (commit
c668e0e) in the four-state simulator, exactly the three runs failed on
each level, with these first lines:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - First ``BENCH FAIL`` line of ``sequencing``, ``reset_fall``, ``reset_short``
   * - ASAP7
     - ``res_peak 73 at tap 0, expected 46 at tap 0 from CLIP 30``;
       ``the OFFSET write ended with apb_slverr, yet the result in cycle
       7662 has first tap 0 with code 2``; ``a write of OFFSET set up at
       pclk edge 3 after a core reset of 0.3 cycles ended with apb_slverr,
       yet OFFSET reads 200``
   * - Grade
     - 73 for 46; the same at cycle 8474; OFFSET after a reset of 1.0
       cycles
   * - IHP
     - 73 for 46; the same at cycle 8796; CLIP reads 55 after a reset of
       1.0 cycles

On the mended RTL the first run of the grade failed in ``reset_fall``: a
write whose ``apb_ready`` rose at the ``pclk`` edge just before ``rst_n``
fell was served before the fall, and the block read ``OFFSET`` 0 after
the reset, but the model took the write as served up to the cycle in which
the transfer ended, after the fall, and expected 255. That was the
bench's error. The model now bounds the serving cycle by any fall after
the access phase began (commit cefa583). The bench's bound of a transfer
that a fall meets went from three to four ``pclk`` edges with the third
flop of the bridge. Then all twelve runs passed on every level
(``make bench-sim``), and ``make bench-bounds`` gave a highest use of
75.2%. ``scripts/bench_hang.py`` took one ``pclk`` period for all runs and
stopped on the two periods that the design descriptions now give; it
takes each hung test's own run now, and stopped 4 of 4 hung runs on each
level. ``make enable-faults`` caught 17 of 17 enables on ASAP7 and IHP,
``make result-faults`` caught 17 of 17 faults on ASAP7 and IHP, ``make
reset-xcheck`` passed on the RTL and netlists of every level, and ``make
scan-shift`` passed on all nine chains of ASAP7 and IHP.

Layouts
-------

``make -j 2 THREADS=7 gds views`` rebuilt every level from synthesis.
IHP's global route first ended with two tracks of vertical overflow, on
Metal2 and Metal4 over the combiner (tightest area 102%), where the median
buses rise from the lanes. A placement density 0.02 lower left the same
overflow with a tighter area (107%). With 10% of Metal4 kept free in place
of 15% (commit 03c861f), IHP routed without overflow (tightest area 100%)
and with 0 router violations. The ASAP7 levels routed unchanged. The
views were rebuilt and committed (pins and outline equal release 1.3's
LEF by ``make pins-release``), and ``make power-sources`` left the feed
points unchanged.

Record sign-off
---------------

``make signoff RECORD=1 SIGNOFF_THREADS=9`` ran on commit dca7185, and its
sign-off steps wrote the figures into ``runs/signoff.csv``.
``scripts/bench_hang.py`` was mended while it ran (commit 43f794b), before the
step that uses it.

Each level's sign-off took 1702 s (ASAP7), 2161 s (IHP) and 1806 s
(grade), and the whole run 7696 s. Every level gave ``SIGNOFF PASS``
with the lock check passing. The repeated notes that ``scan_in[0]`` to
``scan_in[8]`` are taken as 0 are left out of the summaries below.

``sts_corr_asap7``, the lines of the summary::

  signoff 1.6d: sts_corr_asap7 (block, asap7); logs in /var/cache/pujili-corr/build/signoff/sts_corr_asap7
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 21 s
  PASS  size         2 of 2 items passed, 24 s
          note: the design has 32009 of the 90000 cells planned
  PASS  structure    7 of 7 items passed, 26 s
          note: unread inputs that are listed: 23
  PASS  design       14 of 14 items passed, 33 s
  PASS  equiv        5 of 5 items passed, 65 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  crossings    12 of 12 items passed, 98 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_regs.u_core_up_sync.stages[1], other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  parasitics   3 of 3 items passed, 120 s
  PASS  electrical   13 of 13 items passed, 121 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        39 of 39 items passed, 125 s
  PASS  corners      11 of 11 items passed, 126 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  grid         7 of 7 items passed, 132 s
  PASS  lvs          7 of 7 items passed, 151 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  routing      6 of 6 items passed, 178 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  rtl          5 of 5 items passed, 456 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  clocks       16 of 16 items passed, 557 s
  PASS  constrained  19 of 19 items passed, 557 s
  PASS  exceptions   3 of 3 items passed, 557 s
  PASS  sdc          23 of 23 items passed, 558 s
  PASS  bench        16 of 16 items passed, 661 s
  PASS  coverage     3 of 3 items passed, 721 s
  PASS  power        4 of 4 items passed, 733 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  drc          3 of 3 items passed, 792 s
          note: the deck ran on 36 of the die's 120 windows; --seed draws others
          note: 10207 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 795 s
  PASS  mutants      2 of 2 items passed, 868 s
          note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  PASS  ir           2 of 2 items passed, 877 s
          note: static, with ideal supplies: VDD at the 55 points of power.sources; VSS at the 44 points of power.sources
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 819 s
          note: the project is over 3 GB, so its copies lack 177 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32019 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5688.4 wire_length_um=1.5393e+05 power_mw=8.5318 period_ns=0.801 setup_slack_ns=0.029953 hold_slack_ns=0.005225 timed_endpoints=40737 exceptions=13 excepted_endpoints=476 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, record

``sts_corr_ihp``, the lines of the summary::

  signoff 1.6d: sts_corr_ihp (block, ihp-sg13g2); logs in /var/cache/pujili-corr/build/signoff/sts_corr_ihp
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 19 s
  PASS  structure    7 of 7 items passed, 28 s
          note: unread inputs that are listed: 23
  PASS  antenna      1 of 1 items passed, 45 s
  PASS  grid         7 of 7 items passed, 57 s
  PASS  crossings    12 of 12 items passed, 74 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_regs.u_core_up_sync.stages[1], other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        5 of 5 items passed, 173 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  parasitics   3 of 3 items passed, 229 s
  PASS  electrical   19 of 19 items passed, 230 s
  PASS  corners      12 of 12 items passed, 230 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  slack        39 of 39 items passed, 230 s
  PASS  rtl          5 of 5 items passed, 243 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  routing      6 of 6 items passed, 388 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  lvs          8 of 8 items passed, 479 s
  PASS  constrained  19 of 19 items passed, 500 s
  PASS  clocks       16 of 16 items passed, 500 s
  PASS  exceptions   3 of 3 items passed, 500 s
  PASS  sdc          23 of 23 items passed, 501 s
  PASS  bench        16 of 16 items passed, 501 s
  PASS  power        4 of 4 items passed, 552 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  coverage     3 of 3 items passed, 557 s
  PASS  gatesim      24 of 24 items passed, 652 s
  PASS  mutants      2 of 2 items passed, 689 s
  PASS  ir           2 of 2 items passed, 697 s
          note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 135 points of power.sources
  PASS  drc          3 of 3 items passed, 1340 s
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 815 s
          note: the project is over 3 GB, so its copies lack 174 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=39195 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.6421e+05 wire_length_um=2.1765e+06 power_mw=35.89 period_ns=5.341 setup_slack_ns=0.40152 hold_slack_ns=0.045806 timed_endpoints=40737 exceptions=13 excepted_endpoints=476 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp: 30 passed; not applicable: frozen, macros, levels, record

``sts_corr_asap7_1g5``, the lines of the summary::

  signoff 1.6d: sts_corr_asap7_1g5 (block, asap7); logs in /var/cache/pujili-corr/build/signoff/sts_corr_asap7_1g5
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 35 s
          note: the design has 32908 of the 90000 cells planned
  PASS  structure    7 of 7 items passed, 38 s
          note: unread inputs that are listed: 23
  PASS  design       14 of 14 items passed, 46 s
  PASS  parasitics   3 of 3 items passed, 149 s
  PASS  electrical   13 of 13 items passed, 150 s
          note: neither Liberty nor the SDC limits fanout
  PASS  equiv        5 of 5 items passed, 150 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  slack        39 of 39 items passed, 151 s
  PASS  corners      11 of 11 items passed, 151 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  lvs          7 of 7 items passed, 157 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  crossings    12 of 12 items passed, 175 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_regs.u_core_up_sync.stages[1], other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  routing      6 of 6 items passed, 241 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  rtl          5 of 5 items passed, 242 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  grid         7 of 7 items passed, 369 s
  PASS  exceptions   3 of 3 items passed, 552 s
  PASS  constrained  19 of 19 items passed, 552 s
  PASS  clocks       16 of 16 items passed, 553 s
  PASS  sdc          23 of 23 items passed, 553 s
  PASS  power        4 of 4 items passed, 662 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  bench        16 of 16 items passed, 744 s
  PASS  coverage     3 of 3 items passed, 778 s
  PASS  drc          3 of 3 items passed, 801 s
          note: the deck ran on 36 of the die's 120 windows; --seed draws others
          note: 10181 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 837 s
          note: static, with ideal supplies: VDD at the 105 points of power.sources; VSS at the 84 points of power.sources
  PASS  gatesim      24 of 24 items passed, 848 s
  PASS  mutants      2 of 2 items passed, 912 s
          note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 887 s
          note: the project is over 3 GB, so its copies lack 177 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32918 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5742.1 wire_length_um=1.5583e+05 power_mw=10.14 period_ns=0.6677 setup_slack_ns=0.000243 hold_slack_ns=0.003203 timed_endpoints=40737 exceptions=13 excepted_endpoints=476 max_delays_ns=0.6677
  SIGNOFF PASS sts_corr_asap7_1g5: 29 passed; not applicable: frozen, macros, antenna, levels, record

The project's steps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - ASAP7
     - Grade
     - IHP
   * - Floorplan and spares (``signoff-floorplan``)
     - FAIL, then PASS
     - FAIL, then PASS
     - FAIL, then PASS
   * - Clocks, scan shift, reset, bench in four states, clock gate
       enables, pair, scan enable, cell count
     - PASS
     - PASS
     - PASS
   * - Bench bounds and hung runs, pin compatibility, pins against
       release 1.3, ``RESULT`` faults
     - PASS
     - PASS
     - PASS

The floorplan check failed on every level, because the spare groups aim
at the same slots as in release 1.4 but their free sites moved with the
new netlist, and ``doc/spares/`` still held release 1.4's lists::

  spares_place         FAIL  168 spares listed in 12 groups (8 north, 4 middle), 165 missing, moved, of another master or unlisted spare_g01_tielo_1 at 21.546 105.300 R0, listed 21.006 105.840 R0, ...

The lists were copied from the scan stitch step's output of these layouts
(commit cd5c1b9), and ``make signoff-floorplan-<level>`` then passed on
all three levels, with the spare faults caught. The other 35 steps passed
in the run itself (35 of 38).

Figures against release 1.4
---------------------------

Sign-off's figures and the project's clock report on the routed layout at
the slow corner, release 1.4 from run 049:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ASAP7, 1.4 and now
     - Grade, 1.4 and now
     - IHP, 1.4 and now
   * - Setup slack
     - +21.8, +30.0 ps
     - +5.4, +0.2 ps
     - +0.510, +0.402 ns
   * - Hold slack
     - +5.6, +5.2 ps
     - +1.6, +3.2 ps
     - +0.033, +0.046 ns
   * - Synthesized, placed cells
     - 32,315, 34,981; 32,019, 34,734
     - 32,766, 35,732; 32,918, 35,427
     - 38,879, 46,911; 39,195, 46,219
   * - Utilization
     - 56.5%, 56.6%
     - 57.5%, 57.1%
     - 56.6%, 56.0%
   * - Power, workload
     - 8.40, 8.53 mW
     - 10.39, 10.14 mW
     - 36.87, 35.89 mW
   * - Static IR drop, worst rail
     - 1.17%, 1.23%
     - 0.91%, 1.00%
     - 0.13%, 0.12%
   * - Clock insertion, skew, port spread
     - 290, 26, 4.6 ps; 297, 28, 3.8 ps
     - 294, 36, 1.8 ps; 294, 28, 4.8 ps
     - 2.21, 0.28, 0.011 ns; 2.06, 0.22, 0.023 ns
   * - SLVT share
     - 0%, 0%
     - 2.4%, 3.2%
     - 
   * - Coverage (line, branch), mutants (all, control)
     - 99.8%, 98.9%, 100%, 100%; 99.8%, 98.8%, 100%, 100%
     - the same
     - the same

The grade's setup margin fell to +0.24 ps. It is met at sign-off, but a
layout change of any size will need the grade's timing judged again.

What was not run
----------------

- No synchronizer resolves late in simulation, so the bridge's third
  flop, which is there for an answer that resolves one ``pclk`` edge
  late, is argued from the timing above and not shown by a run.
- ASAP7's DRC ran only with the default draw of 36 of 120 windows in this
  run. Seeds 2 to 7 ran beside the release run 051.
- The hand mutants of earlier releases were not run.
