Release notes
=============

Each release of the block below names its commit and the release run
whose figures it gives. The record of every run is kept in ``runs/``.

Release 1.5
-----------

Release 1.5 is commit ce106ef, for the same three sign-off levels as
release 1.4. It mends three faults of release 1.4 at the block's ports
and lays out every level again from synthesis:

- A block started by an accepted strobe that drops a block opened by a
  rejected strobe was clipped at the dropped block's ``CLIP``. A rejected
  strobe now makes the lanes store ``CLIP`` as the block level at the end
  of the running pulse, and an accepted strobe always takes the lanes'
  copy of ``CLIP``.
- A write that the core served around the fall of ``rst_n`` could end
  with ``apb_slverr`` and still act. The register file now serves nothing
  from the fall until its reset has released, the answer has no reset and
  falls only with the request, and the bridge takes the answer ahead of
  the core-down flag, which it sees through three ``pclk`` flops. A
  transfer served before the fall therefore ends within four ``pclk``
  cycles of it (Interface specification, Resets, Core reset).
- After a core reset shorter than about three ``clk`` cycles, an early
  write could end with ``apb_slverr`` and still act. The core-up flag now
  falls at once with ``rst_n`` and stays low until the core is up.

The ports, registers, latency and throughput are those of release 1.4.
The bench has two new runs and a new case in ``sequencing``, which fail
on release 1.4's RTL and pass on release 1.5's at every level (run 050).
The interface specification and the integration notes also state nine
rules that they had left open, among them that the ``pclk`` period must
be more than twice the ``clk`` period. IHP's global route keeps 10% of
Metal4 free in place of 15%, because the new netlist left two tracks of
overflow over the combiner. The spare groups aim at the slots of release
1.4, and their places follow the new netlist (``doc/spares/``). Each
level's LEF pins and outline equal its release 1.3 LEF.

The record run is run 050 (``runs/050_port_faults.rst``), and the release
run is run 051 (``runs/051_release.rst``). Run 051 ran ``make signoff
RELEASE=1`` in a clean clone of ce106ef beside the locked files, and gave
``SIGNOFF PASS`` on all three levels with 38 of 38 steps passing, in
7,160 s. The lock check passed on every level. The layouts equal those of
run 050 byte for byte. The release run left out IHP's extra DRC rules, as
sign-off does for a release of over 10,000 cells, and the record run 050
ran them and passed. ``make handoff``, ``make handoff-faults``, ``make
ir-row`` and ``make power-handset`` ran in the same clone, and ASAP7's DRC
passed on seeds 2 to 7 of both ASAP7 levels, which with the default draw
reached 108 of 120 windows of each.

Figures of the release run (worst of every mode and corner; the clock
figures are the project's clock report on the routed layout at the slow
corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - Grade
     - IHP
   * - Setup and hold slack
     - +30.0 ps, +5.2 ps
     - +0.24 ps, +3.2 ps
     - +0.402 ns, +0.046 ns
   * - Clock insertion, skew, port register spread
     - 297, 28, 3.8 ps
     - 294, 28, 4.8 ps
     - 2.06, 0.22, 0.023 ns
   * - Static IR drop, alone and worst of a row of four
     - 1.23%, 1.24%
     - 1.00%, 1.00%
     - 0.12%
   * - Power, workload and handset rate
     - 8.53 mW, 7.51 mW
     - 10.14 mW, 9.10 mW
     - 35.89 mW
   * - Utilization, placed cells, SLVT share
     - 56.6%, 34,734, 0%
     - 57.1%, 35,427, 3.2%
     - 56.0%, 46,219
   * - Pair: port slack against the views, flat setup and hold
     - 3.0 ps; +25.1 ps, +7.0 ps
     - 5.5 ps; +21.9 ps, +6.6 ps
     - 8 ps; +0.398 ns, +0.052 ns
   * - Coverage (line, branch) and mutants (all, control)
     - 99.8%, 98.8%; 100%, 100%
     - the same
     - the same

Against release 1.4 ASAP7's setup slack rose from +21.8 to +30.0 ps, the
grade's fell from +5.4 to +0.24 ps and IHP's from +0.510 to +0.402 ns,
and hold stayed positive at every level.

These items were open or unchecked at release 1.5:

- ASAP7's DRC reads 36 of 120 windows in each run. The default draw and
  seeds 2 to 7 left 12 windows of each ASAP7 level undrawn (run 051).
- Sign-off's DRC runs without the density rules, its default for a block.
  The block holds filler cells but no metal fill and no decoupling cells,
  so density and decoupling are left to the chip.
- The grade's setup margin is +0.24 ps at sign-off.
- The simulation has no metastability, so no run shows a synchronizer
  that resolves one edge late. The bridge's third flop on the core-down
  path is there for that case and is argued from the timing alone.
- The testbench accepts a ``RESULT`` read over a window that ends up to
  three cycles after the cycle that served it.
- The spare groups are made in the scan stitch step, the first step after
  global placement (design review, F3), and a metal-only change that uses
  them has not been tried.
- The hand mutants of earlier releases were not run again; sign-off's own
  mutants (100%, 100%) were.
- The watchdog bounds fit the three levels' periods (75.2% at most), and
  a faster ``pclk`` needs them checked again. ``make bench-hang`` runs in
  the four-state simulator alone.
- The ASAP7 timer term for gate inputs that switch together is still on
  in the flow's own timing.
- A two-state start with every register at 1 fires the assertion in
  ``corr_combine`` at time 0.
- The pair's port slack compares the views and does not judge the
  budgets.
- The hand-off constraints name one reference register for each clock,
  while sign-off picks one for each corner.
- The handset's power has no goal, and the south sample and clip
  registers load on every cycle.
- On release 1.0's layout, 83 unused full-adder carry outputs on ASAP7
  had no parasitics in the hand-off SPEF. They were not counted again
  since.
- The integration notes give figures of older runs outside their
  release 1.4 section.

Release 1.4
-----------

Release 1.4 is commit cedb32e, revision B of the block, for three
sign-off levels: ``sts_corr_asap7`` (ASAP7, 1.248 GHz), ``sts_corr_ihp``
(IHP SG13G2, 187.2 MHz) and ``sts_corr_asap7_1g5`` (the 1.4976 GHz
grade). It takes the read-only ``RESULT`` register at 0x14 into the RTL
of every level, adds twelve groups of spare cells to every layout, and
retires the three ECO levels of release 1.3 (plan, Release 1.4: revision
B).

The sources are release 1.2.1's RTL with release 1.3's RTL patch
applied, and release 1.2.1's testbench and model with release 1.3.1's
test patch applied. The function is release 1.3.1's: no port, register,
latency or throughput changes. The 17 planted ``RESULT`` faults of
``tests/faults/`` are now sign-off faults of all three levels, each
planted in a copy of the sources, and all 17 fail the bench on each
level. ``make result-faults`` runs them in CI in the four-state simulator.

Each level was rebuilt from synthesis with the full flow. Each level has
twelve spare groups: eight in the north band and four over the lanes at
mid-height. Each group holds four AND-OR cells, a 4-input AND, a 3-input
AND, a NOR2, two NAND2 and a scan flop, with tie-low cells of its own (and
a tie-high on IHP). That is 168 spare cells on ASAP7 and 180 on IHP (plan,
Floorplan, Spare cells). The floorplan check compares each routed layout
with the list of spares in ``doc/spares/`` and caught each of 8 faults
(ASAP7) and 9 faults (IHP) in faulty copies (``make spare-faults``). Each
level's LEF pins and outline equal its release 1.3 LEF (``make
pins-release``), and the check refused 10 faulty copies. The integration
notes give the layers that a metal-only change may use.

The release run is run 049 (``runs/049_release.rst``). It ran ``make
signoff RELEASE=1`` in a clean clone of cedb32e, with the locked files
copied in where sign-off's lock check finds them, and gave
``SIGNOFF PASS`` on all three levels with 38 of 38 steps passing, in
7,798 s. The lock check passed on every level. The layouts (GDS and
routed DEF) equal those of the record run 047 byte for byte. The IHP
sign-off ran the kit's extra DRC rules and passed them. ``make handoff``,
``make handoff-faults``, ``make ir-row`` and ``make power-handset`` ran in
the same clone beside the sign-off runs. Run 048 ran ASAP7's DRC with
further seeds on the same layouts (see below). The commits after cedb32e
change only documents, records and the window report of
``scripts/drc_windows.py``.

Figures of the release run (worst of every mode and corner; the clock
figures are the project's clock report on the routed layout at the slow
corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - Grade
     - IHP
   * - Setup and hold slack
     - +21.8 ps, +5.6 ps
     - +5.4 ps, +1.6 ps
     - +0.510 ns, +0.033 ns
   * - Clock insertion, skew, port register spread
     - 290, 26, 4.6 ps
     - 294, 36, 1.8 ps
     - 2.21, 0.28, 0.011 ns
   * - Static IR drop, alone and worst of a row of four
     - 1.17%, 1.17%
     - 0.91%, 0.96%
     - 0.13%
   * - Power, workload and handset rate
     - 8.40 mW, 7.36 mW
     - 10.39 mW, 9.30 mW
     - 36.87 mW
   * - Utilization, placed cells, SLVT share
     - 56.5%, 34,981, 0%
     - 57.5%, 35,732, 2.4%
     - 56.6%, 46,911
   * - Pair: port slack against the views, flat setup and hold
     - 3.7 ps; +16.4 ps, +8.0 ps
     - 4.5 ps; +21.3 ps, +7.7 ps
     - 7 ps; +0.529 ns, +0.073 ns
   * - Coverage (line, branch) and mutants (all, control)
     - 99.8%, 98.9%; 100%, 100%
     - the same
     - the same

Against release 1.3.1's layouts (run 046) ASAP7's setup slack fell from
+24.6 to +21.8 ps, the grade's rose from +2.2 to +5.4 ps and IHP's from
+0.378 to +0.510 ns, and hold stayed positive at every level (the
grade's at +1.6 ps). The spares and the merged logic added 0.2% (ASAP7),
0.3% (grade) and 1.7% (IHP) of cell area.

Run 048 ran ASAP7's DRC on seeds 2 to 21 of both ASAP7 levels (and 22 to
27 of ``sts_corr_asap7``), all passing. With the default draw they reached
117 of 120 windows of ``sts_corr_asap7`` and 119 of the grade. The undrawn
windows lie at the east and west edges and in the north-east corner, and
hold no spare cell (runs/048_drc_seeds.rst).

Release 1.3.1 stays buildable from its own commit, 43ca85b, together with
its three ECO levels, and release 1.3 from 84e7586.

These items were open or unchecked at release 1.4:

- ASAP7's DRC reads 36 of 120 windows in each run. The windows c0r7,
  c9r7 and c8r11 of ``sts_corr_asap7`` and c9r7 of the grade were drawn
  by no seed from 2 to 21 (run 048), so they have had no DRC.
- Sign-off's DRC runs without the density rules, its default for a block.
  The block holds filler cells but no metal fill and no decoupling cells,
  so density and decoupling are left to the chip.
- The testbench accepts a ``RESULT`` read over a window that ends up to
  three cycles after the cycle that served it.
- The grade's margins are small: +5.4 ps of setup and +1.6 ps of hold at
  sign-off.
- The spare groups are made in the scan stitch step, the first step after
  global placement, and not at the start of detailed placement, since the
  chains are stitched there (design review, F3). Each spare flop's scan
  enable joins the nearest enable leaf net with room under the fanout
  limit, not the port's net.
- A metal-only change that uses the spares has not been tried on these
  layouts.
- The hand mutants of earlier releases were not run again on the merged
  sources; sign-off's own mutants (100%, 100%) were.
- The watchdog bounds fit the three levels' periods (75.0% at most), and
  a faster ``pclk`` needs them checked again. ``make bench-hang`` runs in
  the four-state simulator alone.
- The ASAP7 timer term for gate inputs that switch together is still on
  in the flow's own timing.
- A two-state start with every register at 1 fires the assertion in
  ``corr_combine`` at time 0.
- The pair's port slack compares the views and does not judge the
  budgets.
- The hand-off constraints name one reference register for each clock,
  while sign-off picks one for each corner.
- The handset's power has no goal, and the south sample and clip
  registers load on every cycle.
- On release 1.0's layout, 83 unused full-adder carry outputs on ASAP7
  had no parasitics in the hand-off SPEF. They were not counted again
  since.
- The integration notes give figures of older runs outside their
  release 1.4 section.

Release 1.3.1
-------------

Release 1.3.1 is commit 43ca85b. Its layouts, views, hand-off files and
figures are those of release 1.3, and all 60 hand-off files of the six
levels came out equal to release 1.3's byte for byte.

The release changes the verification of ``RESULT``. A copy of the result
fields one cycle late had passed release 1.3's patched testbench at the
grade. The ``result`` run now also times 60 reads against the results,
and each read first served in the cycle of a new result must return it.
The late copy fails on all three ECO levels. 17 planted ``RESULT`` faults
stand in ``tests/faults/`` (field bits held at 0 or 1, reserved bits set,
the decodes, fields traded or shifted, and two late copies). ``make
result-faults`` runs all 17 in CI in the four-state simulator on the
three ECO levels, and sign-off plants nine of them on
``sts_corr_asap7_eco`` and the late copy on ``sts_corr_asap7_1g5_eco``
(verification plan, The RESULT register).

The release run is run 046 (``runs/046_release.rst``). It ran ``make
signoff RELEASE=1`` in a clean clone of 43ca85b on a machine that had
replaced the one of release 1.3, and gave ``SIGNOFF PASS`` on all six
levels with 74 of 74 steps passing, in 110 minutes. The clone had no lock
folder beside it where sign-off's lock check looks, so that check read
N/A on every level in that run. It passed in run 042. The commits that
followed 43ca85b changed only documents and records until the work on
release 1.4 began.

Release 1.3.1 stays buildable from its own commit, 43ca85b, together with
its three ECO levels (``sts_corr_asap7_eco``, ``sts_corr_ihp_eco`` and
``sts_corr_asap7_1g5_eco``), which release 1.4 retires.

These items were open or unchecked at release 1.3.1:

- The testbench accepts a ``RESULT`` read over a window that ends up to
  three cycles after the cycle that served it, so a design that served
  the read itself later would pass (verification plan, The RESULT
  register).
- The watchdog bounds were set from the runs' use at the three levels'
  periods, and another pair of periods can move a run's use. The
  ``random`` run's share of ``pclk`` time grows as ``pclk`` gets faster
  against ``clk`` (52.4% of its bound at the grade, 75.0% on IHP), so a
  level with a still faster ``pclk`` would need its bounds checked again.
  ``make bench-bounds`` does this for the levels that exist.
- ``make bench-hang`` hangs its runs in the four-state simulator alone.
  Verilator, which sign-off's bench uses, printed the same use of the
  bounds (but 7 fewer core cycles in ``apb_reset``), and the same twelve
  hung runs, built once outside any check, stopped on the same lines in
  it (run 039). No check repeats that.
- The grade's setup margin is +1.3 ps at the sample inputs, and the
  flow's timer read +2.0 ps there. A layout change elsewhere can move it
  by that much. The ASAP7 timer term for gate inputs that switch together
  is still on in the flow's own timing. It is off for the views and the
  pair (run 029).
- The RTL's concurrent assertions are disabled while the internal reset
  is not a known 1, so a four-state start passes. A two-state start with
  every register at 1, which releases the internal reset before any reset
  has acted, still fires the assertion in ``corr_combine`` at time 0. No
  check of the project or of sign-off starts the RTL that way.
- Sign-off's DRC runs without the density rules, its default for a
  block. The block holds filler cells but no metal fill and no decoupling
  cells, so density and decoupling are left to the chip. ASAP7's DRC runs
  on the windows that sign-off draws (36 of 120). On release 1.1's layout
  26 more seeds all passed and drew 117 of the 120 windows (run 028). On
  release 1.2's two ASAP7 layouts seeds 2 to 9 all passed (run 036), but
  which windows they drew was not read out. IHP's release runs leave out
  the kit's extra DRC rules, which passed in the recording runs 034 and
  037 on the same layout.
- The pair's port delays count from its clock pins, so its port slack
  compares the views and does not judge the budgets.
- The hand-off constraints name one reference register for each clock,
  the one nearest the mean arrival at all three corners together, while
  sign-off picks one for each corner. The fresh session's slack therefore
  differs slightly from sign-off's.
- The handset's power is measured, but it has no goal. The sample and
  clip registers at the south edge still load on every cycle, so at the
  handset's rate they clock on beats that carry no pulse.
- On release 1.0's layout, 83 unused full-adder carry outputs on ASAP7
  had no parasitics in the hand-off SPEF. They were not counted again
  since.

Release 1.3
-----------

Release 1.3 is commit 84e7586, for six sign-off levels, all signed off.
It adds one read-only register, ``RESULT`` at 0x14, which gives the
latest result in one read (interface guide, Registers). The register is
made as a functional ECO on the routed layouts of release 1.2.1, so three
ECO levels are the released layouts: ``sts_corr_asap7_eco`` (ASAP7,
1.248 GHz), ``sts_corr_ihp_eco`` (IHP SG13G2, 187.2 MHz) and
``sts_corr_asap7_1g5_eco`` (the 1.4976 GHz grade). The three base levels
stay as release 1.2.1 left them and are signed off again unchanged. The
ECO levels are handed off as release 1.3 and the base levels as release
1.2.1.

The frozen design (``rtl/``, ``tb/``, constraints and flow) is as it was,
and make rebuilds its layouts, which must equal release 1.2.1's before
any patch (``eco/start.sha256``). ``eco/rtl.patch`` and ``eco/tb.patch``
change copies of the RTL, testbench and model under ``build/eco_src``.
The ``eco/`` scripts patch the routed databases in place and route only
the changed nets while every other net is held, and those routes are
spliced in. The plan's Release 1.3 section derives the patch and lists
its cells. The release's pictures (``make pictures``) showed the north
band of ``sts_corr_asap7_eco`` with the 39 new cells in green and the 108
nets that the patch routed in yellow.

At 84e7586, ``make asap7_eco-gds`` (and ``ihp_eco``, ``asap7_1g5_eco``)
builds the base level's layout, checks it against ``eco/start.sha256``
(``make asap7_eco-start``), applies the ECO (``make asap7_eco-eco``) and
writes the GDS. ``make eco-sources`` writes the patched copies of the
RTL, testbench and model, and ``make eco-lef`` compares each ECO level's
LEF with its base level's but for the marker line (``ECO_LEF_DIR=views``
for the committed ones).

The release run is run 042 (``runs/042_release.rst``). It ran ``make
signoff RELEASE=1``, ``make handoff``, ``make handoff-faults``, ``make
ir-row`` and ``make power-handset`` in a clean checkout of 84e7586 with
the locked files beside it, and gave ``SIGNOFF PASS`` on all six levels
under the release bars with every step passing (71 of 71, in 88
minutes). ``make signoff`` rebuilt the base layouts, equal to release
1.2.1's as the start check requires, and patched them. The project's own
steps passed on every level, with the ECO levels' floorplan check reading
their final layouts and the bound and hang checks running on the patched
testbench. ``make handoff`` wrote the hand-off folders of all six levels,
and each mode's constraints read from each folder alone. The recording
run before it is run 041. The layouts of both runs are equal byte for
byte, as are the base levels' 30 hand-off files and release 1.2.1's.

On the ASAP7 ECO levels ``make ir-row`` read at most 1.21% (1.248 GHz)
and 0.87% (grade) of drop at the worst instance of a row of four, and
``make power-handset`` read 7.61 mW and 9.33 mW at the handset's rate.

The frozen check compares each ECO level with its base level's routed
DEF.

.. csv-table:: Frozen check (run 042)
   :header: "Figure (goal)", "sts_corr_asap7_eco", "sts_corr_ihp_eco", "sts_corr_asap7_1g5_eco"
   :widths: 34 22 22 22

   "Cells added (39, 38, 39 at most)", "39", "38", "39"
   "Cells removed, resized, moved (0)", "0, 0, 0", "0, 0, 0", "0, 0, 0"
   "Nets rerouted (the 108, 107, 108 whose pins change)", "108", "107", "108"
   "Ports, pins, pin order, outline, clock tree, placement", "unchanged", "unchanged", "unchanged"

.. csv-table:: Targets and results of the release 1.3 levels (run 042)
   :header: "Target (limits as the base levels')", "sts_corr_asap7_eco", "sts_corr_asap7_1g5_eco", "sts_corr_ihp_eco"
   :widths: 34 22 22 22

   "Setup slack, every mode and corner", "+24.6 ps", "+2.2 ps", "+0.378 ns"
   "Hold slack, every mode and corner", "+5.9 ps", "+3.3 ps", "+0.066 ns"
   "Power, workload of the patched testbench, typical corner", "8.69 mW (goal 12.3)", "10.42 mW (goal 12.3)", "35.01 mW (goal 53.7)"
   "Utilization after routing (goal 58%)", "56.39%", "57.33%", "55.65%"
   "Static IR drop, block share", "1.14%", "0.87%", "0.14%"
   "Placed cells", "34,412", "35,257", "45,758"
   "Line and branch coverage, mutants (all, control)", "99.8%, 98.9%, 100%, 100%", "99.8%, 98.9%, 100%, 100%", "99.8%, 98.9%, 100%, 100%"
   "Cycles per pulse, result latency", "3, 14", "3, 14", "3, 14"
   "Watchdog use, highest of any run (80%)", "75.0%", "75.0%", "75.0%"

IHP's worst setup path is now a crossing path through the patch
(``u_apb.bus_word[5]`` to ``u_regs.bus_rdata[27]``, bounded to 5.341 ns).
The grade's worst stays at the south sample input ``smp_data[211]``,
whose slack moved from +1.3 to +2.2 ps with the extracted wires around
the patch. No threshold swap was needed. Power is measured on the
patched testbench's workload run, which reads ``RESULT`` once more, so it
is not the base levels' workload. The LEF of each ECO level equals its
base level's but for its marker line (``make eco-lef``), and its Liberty
views are rebuilt at every corner under ``views/<level>_eco/``.

After the release, commit b49cc0e added seven planted faults of the
``RESULT`` lines to the configuration of ``sts_corr_asap7_eco``, and run
043 signed that level off again with them (faults 8 of 8, every figure as
in run 042). The later commits up to release 1.3.1 added the checks named
below and in the notes of release 1.3.1, and otherwise changed only
documents and records.

These items were open or unchecked at release 1.3:

- None of the mutants that sign-off drew landed on the ``RESULT`` lines.
  73 mutants of those lines, built once outside any check, were all
  caught by the patched testbench, and they are not repeated. A copy of
  the result fields one cycle late, tried later, passed release 1.3's
  testbench at the grade and was caught on the other two ECO levels only
  through the core resets. Release 1.3.1's timed reads catch it on all
  three.
- The grade's south-input setup moved from +1.3 to +2.2 ps though none of
  its wires changed, through the extracted wires around the patch. A
  later change of the same kind can move it by as much the other way.
- Sign-off's frozen check compares no filler and no wire of the clock
  tree. Since commit acf1d45, after the release, the project's own step
  ``make <level>_eco-frozen-wires`` compares each ECO level's routed DEF
  with its base level's. Only the changed nets, the patch cells and
  fillers of the north band differ, so every clock wire and every filler
  outside the band is unchanged on all three levels. ``make
  <level>_eco-frozen-wires-faults`` runs it on four faulty copies, each of
  which must fail. ``make signoff`` passed 74 of 74 steps with it at
  commit 7b2731f (run 045), in 86 minutes with the eight planted faults.
  Release 1.3's own run 042 did not have that step.
- The IHP patch's cells stand 11 um from their aim on average (27 um at
  most), because they avoid the wires of held nets. The slack of the
  paths through them is +0.378 ns or more.
- On the two ASAP7 ECO levels the sign-off runs' 36 DRC windows held only
  part of the patch (31 and 32 of its 39 cells). Seeds 2 to 17 on
  ``sts_corr_asap7_eco`` and 2 to 9 on the grade's ECO level all passed,
  and with the default draw they reached 118 and 110 of the 120 windows
  (run 044, ``make <level>-drc-windows``). These windows hold every patch
  cell and every routed point of the changed nets but for 157 of 17,699
  on ``sts_corr_asap7_eco``. Those lie on four nets in the window under
  the north-east pins, which no seed drew there (nor any of 26 seeds on
  release 1.1). Only the router checked those segments, and it reported
  no violation.

Release 1.2.1
-------------

Release 1.2.1 is commit da7dd7d, for three sign-off levels, all signed
off. ``sts_corr_asap7`` (ASAP7, 1.248 GHz), ``sts_corr_ihp`` (IHP SG13G2,
187.2 MHz) and ``sts_corr_asap7_1g5``, the ASAP7 speed grade at 1.4976
GHz (667.7 ps), each give ``SIGNOFF PASS`` under the release bars. The
grade is pin-compatible with the 1.248 GHz block and built from the same
RTL. The RTL, constraints, flow, outlines and layouts are those of
release 1.2.

What changed is the testbench's watchdogs. Each run now counts the cycles
of the clock that paces each of its stretches, core cycles for traffic
and ``pclk`` cycles for APB transfers, against a bound of its own, so no
bound depends on the ratio of the two clocks. The grade's ``core_reset``
run, which ``pclk`` paces and which stopped on its single core-cycle
watchdog at 667.7 ps in release 1.2, now passes, and with it the grade's
bench, gatesim, coverage and mutants checks (verification plan, Testbench
watchdogs). At the grade the run uses 4,412 of its 6,000 core cycles and
1,698 of its 2,270 ``pclk`` cycles, and no run of any level uses more
than 75.0% of a bound (``make bench-bounds``, run 037). The testbench's
model equals the locked one, and the testbench itself differs from
release 1.2's in its watchdogs and their report alone.

The release run is run 038 (``runs/038_release.rst``). It ran ``make
signoff RELEASE=1``, ``make handoff``, ``make handoff-faults``, ``make
ir-row`` and ``make power-handset`` in a clean checkout of da7dd7d with
the locked files beside it, and records every line of each sign-off
summary and the SHA-256 sums of the hand-off folders. The recording run
before it is run 037. ``make signoff RELEASE=1`` rebuilt all three
layouts from the checkout (the same routed DEF and GDS as runs 034 and
037) and gave ``SIGNOFF PASS`` on every level under the release bars,
with the lock check passing, the record compared and the committed views
checked as rebuilt. The project's floorplan, clock, scan shift,
four-state reset, four-state testbench, clock gate enable, two-instance,
scan enable and cell count steps passed on every level, as did the
watchdog step (``make bench-bounds`` and ``make bench-hang``) and pin
compatibility. ``make signoff`` ended ``signed off``, 36 of 36 steps.
``make handoff`` wrote the hand-off folders of all three levels. Each
level's functional and shift constraints read in a fresh OpenSTA session
from the hand-off folder alone, with the timing netlist, no warning, no
unconstrained endpoint and the same constraints as the layout session
held. There was no ``signoff/pending``. The commits after da7dd7d up to
release 1.3's work changed only documents. The README's pictures from
this release to release 1.3.1 showed run 034's routed ASAP7 layouts.

Every figure in the table is from run 038: sign-off's ``report.json`` for
timing, power, IR drop, size and tests, ``make clocks`` for the clock
rows, ``make pair`` for the two-instance rows, ``make ir-row`` for the
row of four and ``make power-handset`` for the handset's rate. The
grade's limits are those of the ASAP7 column, at 667.7 ps.

.. csv-table:: Targets and results of release 1.2.1 (run 038)
   :header: "Target", "ASAP7 limit", "ASAP7", "Grade", "IHP limit", "IHP"
   :widths: 28 12 15 15 12 18

   "Setup slack, every mode and corner", ">= 0", "+24.6 ps", "+1.3 ps", ">= 0", "+0.444 ns"
   "Hold slack, every mode and corner", ">= 0", "+6.0 ps", "+3.4 ps", ">= 0", "+0.065 ns"
   "Cycles per pulse (workload run)", "3", "3", "3", "3", "3"
   "Result latency, cycles", "26", "14", "14", "26", "14"
   "Clock insertion, latest register, slow corner", "350 ps", "292 ps", "289 ps", "2.7 ns", "2.11 ns"
   "Clock skew, slow corner", "80 ps", "32 ps", "26 ps", "0.6 ns", "0.23 ns"
   "West and east port register spread, slow corner", "30 ps", "2.3 ps", "5.6 ps", "0.25 ns", "0.060 ns"
   "Static IR drop (block share), fed at the chip's strap pitch", "1.5%", "1.14% (1.22% at the worst instance of a row)", "0.87% (0.88% at the worst instance of a row)", "1.0%", "0.14%"
   "Power, workload at the typical corner (goal)", "12.3 mW", "8.77 mW", "10.53 mW", "53.7 mW", "35.24 mW"
   "Power at the handset's rate, typical corner", "-", "7.61 mW (7.57 mW in release 1.1)", "9.26 mW", "", ""
   "SLVT share of logic cells", "25%", "0%", "2.86%", "", ""
   "Utilization after routing (goal)", "58%", "56.36%", "57.29%", "58%", "55.62%"
   "Outline, tall to wide", "1.2", "1.195 (93.960 x 112.320 um)", "the same", "1.2", "1.199 (1,153.92 x 1,383.48 um)"
   "Die area (outline goal)", "10,553.6 um2", "10,553.6 um2", "10,553.6 um2", "1,596,426 um2", "1,596,425 um2"
   "Placed cells (estimate before synthesis, replaced in the plan)", "about 45,000", "34,373", "35,218", "about 33,000", "45,720"
   "Two instances: Liberty against flat port slack", "10 ps", "2.9 ps", "3.4 ps", "80 ps", "10 ps"
   "Two instances: flat slack between registers, setup and hold", ">= 0", "+21.0 ps, +6.6 ps", "+22.4 ps, +8.5 ps", ">= 0", "+0.456 ns, +0.069 ns"
   "Hand-off constraints read alone, no fault", "2 files", "2 of 2", "2 of 2", "2 files", "2 of 2"
   "Router and DRC violations", "0", "0, 0", "0, 0", "0", "0, 0"
   "Line and branch coverage", "90%, 90%", "99.8%, 98.9%", "99.8%, 98.9%", "90%, 90%", "99.8%, 98.9%"
   "Mutants caught, all and control", "85%, 70%", "100%, 100%", "100%, 100%", "85%, 70%", "100%, 100%"
   "Watchdog use, highest of any run (limit of the project)", "80%", "75.0%", "75.0%", "80%", "75.0%"

The RTL stayed as release 1.1 froze it, and the grade needed no change.
The plan's RTL freeze section lists the later changes with their
reasons, its Size and Power sections the measured cell counts and power,
and its Speed grade section the grade's budget, paths, threshold mix and
leakage.

Release 1.2: the 1.4976 GHz grade
---------------------------------

Release 1.2 is commit 3e87cbb, and its release run is run 035. It adds
``sts_corr_asap7_1g5``, an ASAP7 speed grade that runs the core clock at
three times the 499.2 MHz chip rate, so that at one pulse per three
cycles it takes a pulse on every chip. The RTL, outline, signal pins,
port delays, ``pclk`` and modes are those of the 1.248 GHz block, and its
settings are in ``flow/asap7_1g5.tcl``. The plan's Speed grade section
derives its budget and gives each change and what it gained.

- No RTL change was needed. Synthesized for 667.7 ps, the same RTL placed
  with every internal stage +15 ps or more after routing (run 030). The
  binding paths were the 256 south sample inputs, whose hold fix at FF
  costs setup at SS. Four placement-level attempts left them between
  -5.2 and -0.1 ps. A threshold-swap step on the routed layout
  (``flow/eco.tcl``) then moved 65 RVT delay and input cells on those
  paths to LVT, with no new placement or routing, and sign-off setup went
  from -1.2 to +1.3 ps (run 033).
- SLVT is 2.86% of the cells (1,006 SLVT, 14,629 LVT, 19,583 RVT), put in
  by setup repair after placement. Leakage is 360, 39 and 22 uW at SS, TT
  and FF, against 303, 30 and 17 uW at 1.248 GHz.
- The M6 straps lie at 5.4 um, half the M5 pitch, and every second one
  where the 1.248 GHz grid has its own (run 032). ``make pin-compat``
  passes. The two ASAP7 LEFs have the same size and the same 392 signal
  pins with the same directions, uses, layers and rectangles. The check
  failed on each of ten faulty copies (``make pin-compat-faults``).
- The testbench's ``core_reset`` run is paced by ``pclk``. It takes
  12,848 core cycles at 801 ps and 14,544 at 667.7 ps, where a ``pclk``
  cycle is six core cycles in place of five. Release 1.2's testbench had
  one watchdog of 14,000 core cycles for it, which stopped it at the
  grade. At 667.7 ps, coverage reaches 99.8% of lines and 98.9% of
  branches, mutants 30 of 30 and 20 of 20, and ``make enable-faults``
  catches 17 of 17 enables (figures of release 1.2.1).

In release 1.2 the grade was not signed off. Its locked testbench's
``core_reset`` run stopped on its watchdog at 667.7 ps, and the grade was
handed off from its routed layout as it stood. Release 1.2.1 signs it off
with the same layout.

Release 1.2 changed the 1.248 GHz layouts only through flow changes. The
port budgets' reference register is picked on estimated wires.
``scan_en`` takes an input buffer and a buffer of its own ahead of the SE
pins that hung on its port net, which raised ASAP7 hold from +1.1 to
+6.0 ps. A threshold-swap step follows routing, and it changes nothing on
those two levels.

.. csv-table:: Figures of release 1.2 (run 035)
   :header: "Level", "Power, utilization", "Setup, hold"
   :widths: 30 35 35

   "ASAP7, 1.248 GHz", "8.77 mW, 56.36%", "+24.6 ps, +6.0 ps"
   "ASAP7, grade", "10.53 mW, 57.29%", "+1.3 ps, +3.4 ps"
   "IHP SG13G2", "35.24 mW, 55.62%", "+0.444 ns, +0.065 ns"

On release 1.2's two ASAP7 layouts DRC seeds 2 to 9 all passed (run
036). Releases 1.0, 1.1 and 1.2 stay buildable from their commits.

Release 1.1
-----------

Release 1.1 is commit 8b865b2, and its release run is run 027. It cut
the workload power of both kits and left the RTL that later releases up
to 1.3.1 kept. On its layout 26 more DRC seeds all passed and drew 117 of
the 120 windows (run 028), and the handset's power was 7.57 mW.

.. csv-table:: Figures of release 1.1 (run 027)
   :header: "Level", "Power, utilization", "Setup, hold"
   :widths: 30 35 35

   "ASAP7, 1.248 GHz", "8.72 mW, 56.31%", "+27.2 ps, +1.1 ps"
   "IHP SG13G2", "35.09 mW, 55.61%", "+0.367 ns, +0.029 ns"

Release 1.0
-----------

Release 1.0 is commit bc9d324, and its release run is run 022. It holds
the two levels ``sts_corr_asap7`` and ``sts_corr_ihp``.
On its layout, 83 unused full-adder carry outputs on ASAP7 had no
parasitics in the hand-off SPEF.

.. csv-table:: Figures of release 1.0 (run 022)
   :header: "Level", "Power, utilization", "Setup, hold"
   :widths: 30 35 35

   "ASAP7, 1.248 GHz", "15.39 mW, 58.07%", "+27.1 ps, +4.5 ps"
   "IHP SG13G2", "67.10 mW, 57.97%", "+0.499 ns, +0.030 ns"
