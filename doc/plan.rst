Pujili-CORR design plan
=======================

Pujili-CORR is the scrambled-timestamp-sequence (STS) correlator of one
UWB receive chain. It accumulates each pulse of a block over a 48-tap
window, keeps the log-compressed magnitude of the last five blocks per tap,
and reports the per-tap median, the peak and the earliest tap near the peak.
One SystemVerilog RTL (top module ``sts_corr``) is hardened twice, as an
arrayable hard macro without memories:

.. list-table::
   :header-rows: 1

   * - Product
     - Kit
     - Core clock
     - Pulse rate
     - Cycles a pulse
     - Instances
   * - Handset ranging SoC
     - ASAP7
     - 1.248 GHz (801 ps)
     - 249.6 MHz (HPRF)
     - 5
     - 4, one per receive chain
   * - Car-access anchor
     - IHP SG13G2
     - 187.2 MHz (5.341 ns)
     - 62.4 MHz (BPRF)
     - 3
     - 2

The ports, registers and every rule that a user sees are in the interface
document. This plan covers how the block is built: the pipeline, the
arithmetic widths, the floorplan, the clocks and the budgets.

Data flow
---------

A pulse is three beats on consecutive cycles. Beat g carries taps 16g to
16g + 15, so lane l serves taps l, l + 16 and l + 32, one per beat. Every
per-tap resource is built as 16 lanes by 3 tap groups, and the datapath
works in beat order: a block end passes through the compressor, the history
and the median one group per cycle, in the same three cycles in which the
next pulse starts its sums. Only the combiner sees all 48 taps.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Stage
     - Unit
     - Work
   * - S1
     - ``corr_input``
     - Capture the sample bus and ``smp_first`` at the south edge and the
       stream at the west edge.
   * - S2
     - ``corr_ctrl``, ``corr_clip``
     - Accept or reject the pulse, send registered per-lane copies of the
       beat controls east, flip the sample at nine bits and saturate it to
       the block's CLIP.
   * - S3
     - ``corr_accum``
     - Add the clipped sample to the beat's group (from zero on the block's
       first accumulated pulse) and write it back under the group's clock
       gate.
   * - S4
     - ``corr_compress``
     - On a block's last pulse, take the absolute values of the final sums.
   * - S5
     - ``corr_compress``
     - Larger plus a quarter of the smaller, shifted right by two.
   * - S6
     - ``corr_compress``
     - Leading one and the 8-bit log code.
   * - S7
     - ``corr_history``
     - Write the code into the current row of its tap (five rows,
       circular).
   * - S8, S9
     - ``corr_median``
     - Median of five for the group just written, 16 taps a cycle, into
       the hold registers.
   * - S10, S11
     - ``corr_combine``
     - Peak of 16 with its tap, then the running peak over the groups.
   * - S12, S13
     - ``corr_combine``
     - Threshold (peak less OFFSET, floored at 0) and the lowest tap at or
       above it.
   * - S14
     - ``corr_combine``
     - Result registers at the north edge.

With the block's last beat in cycle c, group 2 enters S1 at the end of
cycle c and the result leaves in cycle c + 14, against the 26 allowed. No
spare stage is kept: the feedthrough is fixed at one cycle and the result
latency is already inside its limit, so port timing and long paths are met
by placement and by splitting logic inside the stages.

The remaining units are ``corr_stream`` (the feedthrough registers),
``corr_apb`` (the APB bridge in the ``pclk`` domain), ``corr_regs`` (the
registers and the readback copy in the ``clk`` domain) and the wrappers
``corr_clock_gate`` (one file per kit, instantiating the kit's gate),
``corr_sync`` and ``corr_reset_sync``.

Arithmetic
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Width
   * - Flipped sample
     - -128 to +128 (-128 inverted)
     - 9 bits signed
   * - Clipped sample
     - -127 to +127
     - 8 bits signed
   * - Tap sum, 1,024 pulses
     - at most 1,024 x 127 = 130,048 in size
     - 18 bits signed
   * - max + floor(min / 4)
     - at most 130,048 + 32,512 = 162,560
     - 18 bits
   * - Magnitude after the shift
     - at most 40,640
     - 16 bits
   * - Log code
     - 0 to 207 (exponent 12 and mantissa 15 at most)
     - 8 bits

A sum can't wrap while CLIP is at most 127 and a block at most 1,024
pulses, which the registers enforce. The code rises with the magnitude, so
the median, the peak and the threshold compare codes directly.

The combiner reads the hold registers until S13 of a block, while the next
block's medians load them from its own S9 on. Rejected pulses count towards a block, so with
pulses offered in every cycle a block of ``BLOCK_LEN`` pulses can end after
about ``BLOCK_LEN`` cycles, and the floor of 8 pulses keeps block ends at
least six cycles apart, which is enough. An assertion in ``corr_combine``
checks that the hold registers are never reloaded before S13 has read
them. With pulses
three or more cycles apart, block ends are at least 24 cycles apart.

Size
----

The specification put the block at about 45,000 placed cells on ASAP7 and
33,000 on IHP, as estimates to be replaced after trial synthesis. The
counts below are measured, and they replace those estimates. They are
taken by ``make cell-count`` from the layout step databases of release
1.1 (runs 026 and 027, which built the same layouts). Areas are cell
areas from the kits' LEF sizes, without taps, end caps and filler.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - ASAP7 cells
     - ASAP7 um2
     - IHP cells
     - IHP um2
   * - Synthesized netlist
     - 31,865
     - 4,790
     - 38,867
     - 680,173
   * - Scan flops swapped in
     - +0
     - +579
     - +0
     - +115,280
   * - Design repair in global placement, IHP tie cells
     - +906
     - +106
     - +3,373
     - +24,714
   * - Scan stitching
     - -9
     - -0.4
     - -9
     - -65
   * - Port buffers and design repair
     - +384
     - +38
     - +985
     - +6,878
   * - Clock trunk and tree
     - +644
     - +117
     - +2,082
     - +25,496
   * - Setup and hold repair after the tree
     - +308
     - +11
     - +57
     - +1,720
   * - Hold repair in the shift mode
     - +9
     - +0.4
     - +19
     - +149
   * - Repair after global routing
     - +214
     - +17
     - +461
     - +3,671
   * - Placed, routed
     - 34,321
     - 5,658
     - 45,835
     - 858,015
   * - Routed utilization (sign-off)
     - 56.31%
     - 
     - 55.61%
     - 

The 1.4976 GHz grade (``make cell-count`` in run 034, whose 1.248 GHz
ASAP7 layout the flow changes of runs 030 and 031 had also rebuilt):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - ASAP7 cells
     - ASAP7 um2
     - Grade cells
     - Grade um2
   * - Synthesized netlist
     - 31,865
     - 4,790
     - 32,351
     - 4,855
   * - Global placement, with its design repair
     - +906
     - +106
     - +846
     - +102
   * - Port buffers and design repair
     - +306
     - +21
     - +637
     - +76
   * - Clock trunk and tree
     - +639
     - +118
     - +613
     - +114
   * - Repair after the tree, both modes
     - +405
     - +44
     - +443
     - +9
   * - Repair after global routing
     - +261
     - +7
     - +337
     - +24
   * - Placed, routed (threshold swaps add no cell)
     - 34,373
     - 5,664
     - 35,218
     - 5,758
   * - Routed utilization (sign-off)
     - 56.36%
     - 
     - 57.29%
     - 

Synthesized for 667.7 ps, the grade's netlist maps the carry chains and
compares for speed (+486 cells). Setup repair adds more buffers and
upsized cells, and the grade ends with 847 hold cells against the
1.248 GHz block's 663 (273 and 281 of them at scan inputs). Scan swap (+579
um2) and stitching (-9 cells) are the same on both.

Both netlists hold 7,954 flops and 278 clock gates. Scan swaps 7,942
flops for their scan twins in place, which adds area but no cell. The
twelve flops of the synchronizers stay plain. Stitching removes the nine
tie cells that held the ``scan_out`` ports low.

The synthesized netlist sets most of the count, and each library takes a
different number of cells for the same logic. ASAP7 has AND-OR cells of
three levels and up to eight inputs (AO32, OA332, OA222 and others),
full adders and majority cells. The tap sums, the magnitude and the
comparisons of the median and the peak therefore take few cells. Its flop
has only an inverting output, which costs most of its inverters. IHP's
AND-OR cells have two levels and at most five inputs (a21oi, a22oi,
a221oi and o21ai), and it has no full adder or majority cell. Each adder
bit is built from XOR and two-level gates.

Release 1.1 removed cells that bought nothing. The figures of release 1.0
are those of run 022, on its own RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Cells
     - Release 1.0
     - Release 1.1
   * - ASAP7 hold cells, routed
     - 1,984
     - 577
   * - ASAP7 hold cells whose chain ends at a scan input
     - 1,194
     - 245
   * - ASAP7 clock gates raised to double-height cells
     - 160
     - 0
   * - IHP buffers on the reset tie net, global placement
     - 1,366
     - 0
   * - IHP tie cells serving reset pins
     - 1
     - 994
   * - IHP clock tree buffers, of them sg13g2_buf_16
     - 1,469, 965
     - 2,082, 77
   * - IHP hold cells, of them ending at a scan input
     - 113, 2
     - 134, 46

At 801 ps with 8 ps of hold uncertainty, a flop's output reaches the next
flop's scan input after little delay. On release 1.0's layout every scan
input that needed a hold cell at the fast corner sat on a hop between
clock branches, where the clock paths below their common point see skew
and derates without the reconvergence credit (run 024). ASAP7's chains
therefore take every flop of a clock gate in turn, and hold repair may use
the kit's HB delay cells, one of which adds 13 to 38 ps at the fast corner
in at most the area of a BUFx4. The remaining scan input hold cells sit
mostly on hops between leaves of the free tree, which the stitch can't
see before the tree is built. IHP keeps its chains by location, since
keeping branches whole there added 43% of chain wire.

IHP's Liberty limits every net to a fanout of 8, clocks included, and
every IHP flop has an asynchronous reset pin. The 7,950 unused reset pins
are held high by tie cells placed beside them, eight pins to a cell, in
place of the buffer tree that timing-driven placement built on one tie
net. Each layout step checks that no tie net is buffered or over the
limit. Design repair still builds buffer trees on ``scan_en`` and on
further nets of more than eight loads. The clock tree needs 2,082
buffers, most of them sg13g2_buf_2 leaves, to reach the clock pins in
clusters of at most eight.

``TAPS`` stays at 48 on both kits. The 48-tap window is the function that
both products use, three beats of 16 taps that cover the window that the
preamble's first path places, and the readback holds 48 medians. One value
serves both kits, because they share the RTL. A trial synthesis with
``TAPS`` at 32 gave 27,919 cells on ASAP7 and 32,504 on IHP (run 018),
86% and 82% of the 48-tap netlists, because the 16 lanes, the control and
the APB side do not shrink with the taps. At 32 taps ASAP7 would land
further below its estimate and IHP would still be above its own after the
layout, so no accepted value brings both kits to the estimates. At 48 taps
both kits meet every limit on the frozen outline.

Power
-----

Sign-off measures power on the final netlist with its extracted
parasitics, at the typical corner, with the activity of the testbench's
workload run: a pulse every three cycles, the peak rate, in blocks of 48
pulses. Release 1.1 sets a goal on that figure 20% below release 1.0 on
each kit (12.3 mW on ASAP7, 53.7 mW on IHP), which sign-off judges. The
handset sends a pulse every five cycles. ``make power-handset`` runs the
same power check on ASAP7 with the testbench's handset run as the
workload.

.. list-table:: Sign-off power at the typical corner, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - 
     - ASAP7, 1.0
     - ASAP7, 1.1
     - IHP, 1.0
     - IHP, 1.1
   * - Registers and clock gates
     - 7.58
     - 3.69
     - 38.28
     - 20.01
   * - Clock tree
     - 3.71
     - 2.45
     - 17.44
     - 7.88
   * - Logic
     - 4.09
     - 2.57
     - 11.38
     - 7.19
   * - Leakage
     - 0.030
     - 0.032
     - 0.012
     - 0.011
   * - Workload, total
     - 15.39
     - 8.72
     - 67.10
     - 35.09
   * - Handset rate, total
     - 13.98
     - 7.57
     - 
     - 

The 1.4976 GHz grade runs the same workload in fewer nanoseconds, so its
dynamic power rises with the clock. Release 1.2's ASAP7 levels, split
by cell from sign-off's per-instance report (flops and clock gates; the
trunk and ``clkbuf`` buffers; every other cell; each with its own
leakage, shown also on its own), at TT on the workload:

.. list-table:: Sign-off power at the typical corner, release 1.2 (run 034), mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - 
     - ASAP7, 1.248 GHz
     - ASAP7, 1.4976 GHz
     - Ratio
   * - Registers and clock gates
     - 3.91
     - 4.59
     - 1.18
   * - Clock tree
     - 2.29
     - 2.54
     - 1.11
   * - Logic
     - 2.57
     - 3.40
     - 1.32
   * - Leakage (in the rows above)
     - 0.032
     - 0.043
     - 1.34
   * - Workload, total (goal 12.3 mW)
     - 8.77
     - 10.53
     - 1.20

This split sorts cells by name and so differs slightly from the one of
the table above for release 1.1. The clock's power rises by less than the
clock rate (1.2), because the workload's APB phases run on ``pclk``; the
logic rises by more, since synthesis for 667.7 ps and setup repair add
cells and faster thresholds. At the handset's rate, a pulse every five
cycles, the two draw 7.61 and 9.26 mW (``make power-handset``, run 035).

Release 1.0's per-instance report showed that most registers clocked on
every cycle, although many of them change only at a block end or when
the clip level is written. Release 1.1 removes that power in three
steps, each judged on the routed layout with the workload's activity
before the next was taken.

.. list-table:: What each change saved, workload power in mW
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change
     - ASAP7
     - IHP
     - Run
   * - Clock gates on the registers that hold (RTL freeze lists them)
     - 15.39 to 10.17
     - 67.10 to 39.65
     - 025
   * - Clock gates kept at their synthesized size after the tree
     - 10.17 to 9.31
     - 
     - 025
   * - Clock tree leaves and gate roots sized for power, with the IHP
       tie cells and the ASAP7 scan chain order
     - 9.31 to 8.72
     - 39.65 to 35.09
     - 025

The register groups of the new clock gates drew 3.86 mW on ASAP7 and
17.59 mW on IHP in release 1.0, with their gates included
(``scripts/power_groups.py`` on the two per-instance reports). The
registers of the history rows, the medians' hold registers and the
readback copy were gated already. The accumulators load only on a beat
that carries a pulse, and at the workload's peak rate every beat does, so
their power stays. The sample and clip registers at the south edge still
load on every cycle, because a gate there would take its enable straight
from the ``smp_first`` port, inside the port's input budget.

Floorplan
---------

The outline follows the data flow. Samples enter along the whole south
edge in lane order, lane 0 at the west, so each lane's 16 input bits sit
under its own column. The lanes stand as columns from west to east, each
holding its clip, accumulators, compressor, history and median from south
to north. The combiner, the hold and readback registers, the result
registers, the APB bridge and the register file form a band along the
north edge, where their pins are. The control unit and the stream capture
register sit at the south-west beside the clock and stream pins, and the
feedthrough registers at the east edge, level with the stream pins.

.. list-table::
   :header-rows: 1

   * - 
     - ASAP7
     - IHP SG13G2
   * - Pins, north and south
     - M5
     - Metal2
   * - Pins, west and east
     - M4, identical offsets
     - Metal3, identical offsets
   * - Signal layers
     - M1 to M6
     - Metal1 to Metal4
   * - Power grid
     - M1 and M2 rails, M5 and M6 straps
     - Metal1 rails, Metal5 and TopMetal1 straps
   * - Left to the chip
     - M7 and above
     - TopMetal2

The outline is 1.2 times as tall as wide at 58% utilization. Scan, the
clock tree and repair add 21% (ASAP7) and 30% (IHP) to the synthesized
area (see Size), so the outline was fixed at RTL freeze from the routed
cell area of the first full pass (run 008), and it does not change after.
The core is snapped to whole site and row pitches (on ASAP7 to pairs of
them, so that the M1 tracks and the row pattern repeat), and the die adds
the margins.

.. list-table::
   :header-rows: 1

   * - 
     - ASAP7
     - IHP SG13G2
   * - Routed cell area, run 008
     - 5,827.9 um2 and 36 um2 of taps
     - 894,385 um2
   * - Core area at 58%
     - 10,110 um2
     - 1,542,043 um2
   * - Core
     - 91.800 x 110.160 um
     - 1,133.76 x 1,360.80 um
   * - Margins, west and east / south and north
     - 1.08 um / 1.08 um
     - 10.08 um / 11.34 um
   * - Die
     - 93.960 x 112.320 um
     - 1,153.92 x 1,383.48 um
   * - Die, tall to wide
     - 1.195
     - 1.199

The floorplan script takes these figures as fixed settings and stops when
they leave the grid. The floorplan check compares every placed design with
them.

Spare cells
~~~~~~~~~~~

Every level carries twelve groups of spare cells, so that a change of the
size of the ``RESULT`` patch (39 cells on ASAP7, 38 on IHP, no flop) or a
small control change of a few flops can be made in metal and via layers
alone. Each group contains:

.. list-table::
   :header-rows: 1

   * - Cell
     - ASAP7 and grade
     - IHP
     - Count
   * - AND-OR
     - ``AO21x1_ASAP7_75t_R``
     - ``sg13g2_a21o_1``
     - 4
   * - 4-input AND
     - ``AND4x1_ASAP7_75t_R``
     - ``sg13g2_and4_1``
     - 1
   * - 3-input AND
     - ``AND3x1_ASAP7_75t_R``
     - ``sg13g2_and3_1``
     - 1
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - ``sg13g2_nor2_1``
     - 1
   * - NAND2 (inputs joined, it serves as the inverter)
     - ``NAND2x1_ASAP7_75t_R``
     - ``sg13g2_nand2_1``
     - 2
   * - Scan flop of the design's own type
     - ``SDFHx1_ASAP7_75t_L``
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - Tie-low, at most 8 loads each
     - ``TIELOx1_ASAP7_75t_L``
     - ``sg13g2_tielo``
     - 4
   * - Tie-high for the flop's reset
     -
     - ``sg13g2_tiehi``
     - IHP only, 1

So a level holds 168 spare cells on ASAP7 and 180 on IHP, about 14 um2
(0.14% of the core) and 2,000 um2 (0.13%). A group holds no buffer or
inverter, because the flow's tie check refuses a tie net that drives one.
The tie nets are the group's own and never shared with the design's ties.
Eight groups stand in the north band, spread from west to east under the
register file, the bridge, the combiner and the result registers, so the
north band alone holds 32 AND-OR cells against the patch's 29. Four stand
over the lanes at mid-height, one in each quarter of the width, clear of the
south band and its sample registers.

The groups are made in the scan stitch step, the first step after global
placement and its sharing of tie cells, because their sites are found from
the globally placed units and the spare flops must be stitched. For each
place the step takes the placed cells of the units that the place names
(``u_regs``, ``u_apb`` and ``u_combine`` for the north band, the lanes for
mid-height), cuts the span from their 5th to their 95th percentile in x into
equal slots, and aims each group at the middle of its slot and the median
height of the units' cells in it. The group is packed into two rows at free
sites about that aim and placed fixed. Repair and detailed placement then
legalize the other cells around it. Every logic input is on a tie-low net
of its group and every logic output is open, and the logic and tie cells are
dont_touch. The flop is not dont_touch, because the tree builder and the
stitching must connect it. Its data input (and its reset on IHP) is tied,
its clock pin is on the clock port's net, so the tree puts it on an ungated
leaf, and the stitching puts it on a chain like any other flop.

The lower-left corners of the groups (um), from the layouts of this
release:

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - ``sts_corr_asap7``
     - ``sts_corr_asap7_1g5``
     - ``sts_corr_ihp``
   * - ``spare_g01``
     - north
     - 21.55, 105.30
     - 24.95, 100.17
     - 262.1, 1315.4
   * - ``spare_g02``
     - north
     - 27.43, 103.41
     - 30.40, 102.60
     - 328.3, 1296.5
   * - ``spare_g03``
     - north
     - 33.32, 101.25
     - 35.86, 100.17
     - 394.6, 1224.7
   * - ``spare_g04``
     - north
     - 39.26, 102.33
     - 41.31, 100.98
     - 460.3, 1213.4
   * - ``spare_g05``
     - north
     - 45.14, 99.36
     - 46.76, 98.55
     - 526.6, 1262.5
   * - ``spare_g06``
     - north
     - 51.03, 101.25
     - 52.22, 97.74
     - 592.8, 1326.8
   * - ``spare_g07``
     - north
     - 56.97, 102.33
     - 57.62, 103.41
     - 659.0, 1258.7
   * - ``spare_g08``
     - north
     - 62.86, 103.68
     - 63.07, 102.87
     - 724.8, 1232.3
   * - ``spare_g09``
     - middle
     - 15.01, 57.78
     - 15.17, 58.05
     - 179.5, 691.7
   * - ``spare_g10``
     - middle
     - 35.42, 52.11
     - 35.75, 50.76
     - 435.4, 601.0
   * - ``spare_g11``
     - middle
     - 55.78, 52.65
     - 56.32, 52.11
     - 691.7, 608.6
   * - ``spare_g12``
     - middle
     - 76.14, 59.94
     - 76.90, 60.75
     - 948.0, 725.8

Every spare's instance name, master, place and orientation, and the tie net
of each tied input, are listed in ``doc/spares/sts_corr_<level>.txt``, a copy
of the list that the scan stitch step writes. The floorplan check compares
the routed layout with that list. It fails if a spare is missing, moved or of
another master, if a spare logic cell's input is on anything but its
group's tie net or its output drives anything, or if a spare flop's data or
reset is not tied, its clock is not on an ungated leaf of ``clk``, or it is
on no chain. ``make spare-faults`` shows it failing on a faulty copy of the
DEF for each of those faults.

Clocks and resets
-----------------

``clk`` enters at the south-west corner, where the chip's clock spine runs
under the row. ``pclk`` is asynchronous to it. The two domains meet only in
the APB bridge, which passes each transfer by a four-phase handshake
through two-flop synchronizers. Address, write data and read data are held
stable while the request or the acknowledge crosses, which makes them
qualified crossings.

Each reset is asserted asynchronously only in its two-flop synchronizer,
and ``rst_n`` also clears the core-up flag's two-flop chains, one in each
domain. Every other flop has a synchronous reset or none, because ASAP7's scan
flops have no reset pin. The synchronized core reset is spread by a
registered tree with per-lane copies. In shift mode ``scan_mode`` bypasses
the synchronizers.

Clock gates sit per lane and tap group over the accumulators, per lane and
row over the history, and per lane over the median hold registers and the
readback copy. Since release 1.1 each lane also gates its group select,
its three compressor stages, its history flags, its median compare stage
and its clip levels, and the control and the combiner gate their
block-end stages (278 gates in all, listed in RTL freeze). Each takes
``scan_en`` as its test enable.

The clock tree is a placed trunk from the south-west pin to the centre of
the core, with the tree builder balancing every net below it, gated or not.
Its leaves and the roots behind the gates are small buffers (BUFx8 on
ASAP7, sg13g2_buf_2 leaves and sg13g2_buf_4 roots on IHP), because a
clock buffer's internal energy grows with its drive.
The west capture register and the east feedthrough register sit at
opposite edges and must be clocked within 30 ps (ASAP7) or 0.25 ns (IHP)
of each other.

On the 1.4976 GHz grade the same trunk and tree give 289 ps of
insertion at the latest register at SS (276 ps mean) and 26 ps of skew,
against 292 ps and 32 ps on the 1.248 GHz layout of run 034, and the west
and east port registers lie 5.6 ps apart (2.3 ps). The grid change of
the grade left the trunk's M5 and M6 tracks clear, so insertion stayed
within 3 ps.

Power grid
----------

The grid is fed where the chip's straps cross the block's top straps. The
drops of the block and of the chip's grid add, so the requirement (3% per
rail on ASAP7, 2% on IHP) is shared equally, and the block is held to 1.5%
and 1.0% from feed points at the chip's strap pitch.

The chip's straps run across the block's top straps at twice the block's
pitch for each net, VDD and VSS alternating: on ASAP7, M7 straps 21.6 um
apart for each net over the horizontal M6 straps (10.8 um), and on IHP,
TopMetal2 straps 151.2 um apart for each net over the vertical TopMetal1
straps (75.6 um). The first VDD strap lies a quarter of that pitch from
the core's corner and the first VSS strap half a pitch further.
``scripts/power_sources.py`` finds the crossings in the routed grid and
writes them to ``signoff/sts_corr_<kit>.power.toml``, which sign-off reads
as the supply sources.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - 
     - ASAP7
     - IHP SG13G2
   * - Period, functional mode
     - 801 ps
     - 5.341 ns
   * - Uncertainty, setup and hold
     - 24 ps, 8 ps
     - 160 ps, 50 ps
   * - South input delay, time left inside
     - 440 ps, 337 ps
     - 2.94 ns, 2.24 ns
   * - West input and east output delay
     - 320 ps each
     - 2.14 ns each
   * - North output delay
     - 360 ps
     - 2.40 ns
   * - APB delays, in and out
     - 45% of 4 ns
     - 45% of 20 ns
   * - Insertion, skew, port registers
     - 350, 80, 30 ps
     - 2.7, 0.6, 0.25 ns
   * - Static IR drop, block's share
     - 1.5% per rail
     - 1.0% per rail
   * - SLVT share
     - 25% of cells at most
     - 

The time left inside is the period less the input delay and the setup
uncertainty. Port delays count from the mean clock arrival at the
registers, so two abutted instances meet if the east output path and the
west input path each take no more than the 320 ps (2.14 ns) that the
neighbour assumes. Both paths are one register and a buffered wire.

A register-to-register stage at 801 ps keeps about 640 ps for logic and
wire once the 24 ps of uncertainty, about 90 ps of clock-to-output and
setup of an LVT scan flop and 5% OCV are taken off. The stages are sized
for about 13 LVT gate levels (about 520 ps at the slow corner), which
leaves room for wire and for a clock gate's delay on the launch side. Flops
are LVT, and SLVT is kept for the few paths that repair can't fix
otherwise.

Speed grade at 1.4976 GHz
-------------------------

The ASAP7 block has a second grade, sign-off level
``sts_corr_asap7_1g5``, whose core clock runs at 667.7 ps, three times
the 499.2 MHz chip rate, so that at one pulse per three cycles it takes
a pulse on every chip. It is a drop-in for the 1.248 GHz block: the same
RTL, top module and ``TAPS``, the same outline and signal pins, the same
cycle behaviour at every port, the same ``pclk`` (4 ns) and scan shift
clock (10 ns), and the same modes. Its settings are in
``flow/asap7_1g5.tcl``, which sources the ASAP7 settings and changes only
what the grade needs.

.. list-table:: Budget of the grade against the 1.248 GHz block
   :header-rows: 1

   * - 
     - 1.248 GHz
     - 1.4976 GHz
   * - Period, functional mode
     - 801 ps
     - 667.7 ps
   * - Uncertainty, setup and hold
     - 24 ps, 8 ps
     - 24 ps, 8 ps
   * - South input delay, time left inside
     - 440 ps, 337 ps
     - 440 ps, 204 ps
   * - North output delay, time left inside
     - 360 ps, 417 ps
     - 360 ps, 284 ps
   * - West input and east output delay
     - 320 ps each
     - 320 ps each
   * - Logic and wire in one stage (after uncertainty, flop overhead, OCV)
     - about 640 ps
     - about 520 ps
   * - Insertion, skew, port registers
     - 350, 80, 30 ps
     - 350, 80, 30 ps
   * - Static IR drop, block share; SLVT share
     - 1.5% per rail; 25%
     - 1.5% per rail; 25%

The port delays stay in absolute time, because the logic and wires
outside the block are the chip's. Only the time inside the block shrinks,
by the 133.3 ps of period.

Paths. Release 1.1's routed layout had 1,631 endpoints under +134 ps of
setup at SS, which would all fail at the grade with that netlist (run
030). The worst were the group select and first-pulse mask into the
accumulators (+27.2 ps, through an OR2 of fanout 16), the compressor's
magnitude (+28.8 ps) and the clip (+44.4 ps). Synthesis takes the period
from the level's constraints, so at 667.7 ps it maps the carry chains and
compares for speed (32,351 cells against 31,865), and the same RTL placed
at SS with every internal stage +15 ps or more after routing. No RTL
change was needed, so the RTL stays as release 1.1 froze it. The binding
paths became the 256 south sample inputs: an input cell and a hold delay
cell between ``smp_data`` and ``u_input.samples``, whose registers sit on
free leaves of the tree that the clock reaches 54 ps before the port
budgets' reference register at SS and later than it at FF. Their hold
fix at FF costs about 2.6 ps of setup at SS for each ps.

.. list-table:: What each change did to the grade's worst setup at SS (sign-off)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Change
     - Setup
     - Hold
     - Run
   * - Same RTL synthesized for 667.7 ps, LVT and RVT, no SLVT
     - -4.8 ps
     - +5.3 ps
     - 030 (g1)
   * - Setup repair aims at +15 ps and may use SLVT after placement
     - -5.2 ps
     - 
     - 030 (g2)
   * - Port budgets' reference register picked on estimated wires
     - -0.6 ps
     - 
     - 030 (g3)
   * - Hold repair with HB1xp67 to HB3xp67 only; a hold margin of 1 ps; M6
       straps at 5.4 um
     - -1.2 ps
     - +5.8 ps
     - 030, 032
   * - Threshold swaps on the routed layout: 65 RVT delay and input cells
       on the sample inputs to LVT
     - +1.3 ps
     - +3.4 ps
     - 033

The threshold swap closes the grade. ASAP7's three flavors of a cell
share its footprint and pins, so the eco step after antenna repair steps a
cell on a path under +2 ps one flavor up and keeps the swap only where
the endpoint gains and hold at both corners stays at the hold margin.
The sample inputs had 11 to 22 ps of hold slack at FF, and one swap each
gained 7 to 27 ps at SS.

.. list-table:: Threshold mix and leakage (run 033)
   :header-rows: 1

   * - Layout
     - SLVT
     - LVT
     - RVT
     - Leakage SS / TT / FF (uW)
   * - 1.248 GHz, release 1.1
     - 0
     - 36.1%
     - 63.9%
     - 298.7 / 29.9 / 16.5
   * - 1.248 GHz, release 1.2
     - 0
     - 37.1%
     - 62.9%
     - 302.6 / 30.4 / 16.7
   * - Grade, before the threshold swaps
     - 2.86% (1,006)
     - 41.4%
     - 55.8%
     - 359.9 / 39.3 / 22.3
   * - Grade, release 1.2
     - 2.86% (1,006)
     - 41.5% (14,629)
     - 55.6% (19,583)
     - 360.0 / 39.3 / 22.3

SLVT goes only where setup repair after placement needs it, 2.86% of the
cells against 25%. Its cells and the larger share of LVT raise leakage by
19% at SS and 29% at TT over the 1.248 GHz layout of release 1.2. The swaps add 0.1 uW.

Power and grid. Dynamic power scales with the clock. Sign-off's workload
power at TT is 10.53 mW, against 8.77 mW for the 1.248 GHz block on the
same flow (1.20 times; release 1.1's bound of 12.3 mW is the grade's
goal). Scaled the same way, release 1.1's grid would drop about 1.45% on
the single block and 1.64% at the worst instance of a row of four. Sized
on release 1.1's layout with 1.25 times the current (run 032), M6 straps
at 5.4 um, half the M5 pitch, took the row's worst instance from 1.70% to
1.01%. Every second M6 strap lies where the 1.248 GHz grid has one, so the
chip's M7 straps land on both grades, and the added straps keep clear of
the M5 pins and of the clock trunk's tracks.

RTL freeze
----------

The RTL is frozen at commit 39986dd with the outline above. No run of the
first full pass (runs 006 to 009) called for a further RTL change: every
layout check passed on the frozen outline, and the remaining work was in the
flow and the scripts. A later RTL change needs a reason from a report, a
review or a failing test, and is listed in this section with that reason.

Release 1.1 adds clock gates for power, with release 1.0's per-instance
power report as the reason (see Power). Ports, pipeline depth, result
latency, the stream register and the function are those of release 1.0:
the locked testbench passes unchanged on both kits, and the stitched
netlists are proved equal to the RTL. Each gate's enable, held at 0, is
caught by the testbench (``make enable-faults``). An enable held at 1
changes only power, and sign-off's mutant check proves such mutants
equivalent or sets them aside.
Savings are the power of each group's registers and gate in release 1.0
against release 1.1, on the workload at the typical corner, ASAP7 first.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Change
     - Reason
     - Effect on the netlist
   * - The three concurrent assertions in ``corr_ctrl`` and
       ``corr_combine`` are disabled while the internal reset is not a
       known 1, in place of while it is 0.
     - Every testbench run failed in the four-state simulator, because the
       internal reset is unknown until the reset synchronizer has clocked,
       and an unknown reset did not disable the assertions
       (``make bench-sim``, see the verification guide, Checks outside
       the testbench).
     - None. Synthesis reads no assertion, and both kits' synthesized
       netlists are byte for byte those of the freeze.
   * - ``corr_compress``: the absolute value, magnitude and code stages
       each load under a clock gate, enabled by the stage's incoming
       valid flag (``sum_last``, ``abs_valid``, ``magnitude_valid``).
     - Release 1.0's power report: ``abs_i``, ``abs_q``, ``magnitude``
       and ``code`` of every lane, 928 flops, 1.42 mW on ASAP7, loaded on
       every cycle or through an enable multiplexer.
     - 48 clock gates, in place of the enable multiplexers of ``abs_i``,
       ``abs_q`` and ``abs_group``. Saved 1.56 mW on ASAP7 and
       7.29 mW on IHP, gates included.
   * - ``corr_median``: the compare stage (``codes``, ``not_above``,
       ``codes_group``) loads under a gate enabled by ``read_valid``.
     - ``g_lane[*].u_median.codes``: 640 flops, 0.96 mW, loaded on every
       cycle.
     - 16 clock gates. Saved 1.23 mW and 5.63 mW.
   * - ``corr_accum``: ``sum_group`` loads under a gate enabled by the
       beat's last flag.
     - ``sum_group``: 48 flops, 0.22 mW, which rotate with every beat and
       steer the sum selection.
     - 16 clock gates. Saved 0.19 mW and 0.42 mW.
   * - ``corr_history``: ``row_valid`` and ``read_group`` load under a
       gate enabled by reset, clear or ``code_valid``.
     - ``u_history.row_valid`` among 229 flops of 0.33 mW that change
       once a block.
     - 16 clock gates. Saved 0.18 mW and 0.89 mW.
   * - ``corr_clip`` and ``corr_ctrl``: ``level_next`` and ``level_block``
       load under a gate enabled when the level source differs from its
       value of the cycle before (``level_change``, from a copy in
       ``corr_ctrl``), while in reset, or when a block takes or stores its
       level.
     - ``level_next`` and ``level_block``: 224 flops, 0.35 mW, which
       change only on a write of CLIP or a block's first pulse.
     - 16 clock gates, 7 flops and a 7-bit compare. Saved 0.33 mW and
       1.66 mW, the copy's own power taken off.
   * - ``corr_ctrl``: the lane row copies load under a gate enabled on
       the cycle after the row pointer loads (``row_moved``), and the
       block-end groups of stages 3 to 8 under a gate enabled while a
       block end is on its way.
     - ``lane_row`` and ``end_group``, among the 229 flops of 0.33 mW.
     - 2 clock gates and 1 flop. Saved 0.16 mW and 0.73 mW.
   * - ``corr_combine``: ``hold_group``, the quad stage, ``near_peak``
       and the first-tap stage load under gates enabled by their
       incoming valid flags.
     - 110 flops of 0.22 mW, loaded on every cycle.
     - 4 clock gates. Saved 0.21 mW and 0.97 mW.

Release 1.2.1 changes no RTL, constraint, flow setting or outline. Its
only change to what is built or simulated is the testbench's watchdogs,
which now count each run's stretches in the cycles of the clock that
paces them (verification plan, Testbench watchdogs). The routed layouts
and every hand-off file of all three levels equal release 1.2's byte for
byte (runs 037 and 038).

Release 1.3: the RESULT register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO files named in this section are in the tree of release 1.3.1
(commit 43ca85b) and no longer in this one.

Release 1.3 adds one read-only register, ``RESULT`` at 0x14, which gives
the latest result (peak, peak tap, first tap, first code and ``full``) in
one read. Without it a processor on the APB bus must read the twelve
``MEDIANk`` words and recompute the peak and the first tap, and it can't
see ``full`` at all. The interface guide gives the register.

The change is made as a functional ECO on the routed layouts of release
1.2.1, at all three levels, so that everything outside it keeps its
signed-off placement, clock tree and wiring. The frozen design (``rtl/``,
``tb/``, constraints and flow) stays as it is, and make rebuilds its
layouts. ``eco/rtl.patch`` changes a copy of the RTL: ``corr_regs`` takes
the result registers' outputs and decodes word 5 as known and read-only.
No flop, port, clock gate or scan chain changes. Each ECO level
(``sts_corr_asap7_eco``, ``sts_corr_ihp_eco``, ``sts_corr_asap7_1g5_eco``)
starts from its base level's rebuilt layout, whose GDS, SPEF, physical
netlist and routed DEF must equal the sums in ``eco/start.sha256``.

The registers whose next state changes are the 32 read-data registers
and the error register of the bridge's answer, and their fan-in is the
read multiplexer of every register. The netlist patch is therefore made in
place, not by copying resynthesized cones. For a read of word 5 the old
logic gives data 0 and error 1, so each of the 29 result bits is ORed into
its read-data register's input under a decode of a served read of word 5,
and the error input is masked for it:

- The decode is the AND of ten register outputs: the synchronized request,
  ``armed``, not ``bus_answer``, not ``bus_write`` and ``bus_word`` equal
  to 5. Outputs that give a literal as it is are ANDed, the others NORed,
  in gates of at most four inputs (three terms on IHP, whose flops give Q,
  and four on ASAP7, whose flops give QN).
- Four copies of the final AND each drive at most eight loads, the
  fanout limit of IHP's Liberty, taken from west to east.
- 29 AND-OR gates (select and result bit, OR the old input), each beside
  its register, and an inverter and an AND2 on the error input.

So the patch adds 39 cells on ASAP7 and 38 on IHP, and changes the pins of
108 and 107 nets: the 29 old data nets, 29 new data nets, the 29 result
nets that gain a load, the ten decode inputs, the decode's terms and its
four copies, and the error's old net, its inverter and its new net. The
equivalence check proves the patched netlist against the patched RTL's
own synthesis. These are the sign-off goals on the frozen check's figures,
together with no start cell moved, removed or resized.

The new cells replace fillers in the north band. Each takes, of the 40
places in runs of fillers nearest its aim, the one under the fewest wires
of unchanged nets on the two lowest metal layers, since the router can't
move those wires to reach its pins. A cell that still leaves a routing
violation is placed elsewhere in a next round. The router moves
neighbouring wires and clock trunks to make way, even fixed ones, so the
changed nets are routed in a scratch session in which every other net is
held as special wiring, and their routes are spliced into the patched
layout.

The patch's cells, as the size of a spare-cell set for a later metal-only
change:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Function
     - ASAP7 and grade
     - IHP
     - Count (ASAP7, IHP)
   * - AND-OR, one per result bit
     - ``AO21x1``
     - ``sg13g2_a21o_1``
     - 29, 29
   * - Decode copies
     - ``AND4x1``
     - ``sg13g2_and3_1``
     - 4, 4
   * - Decode terms, ANDed literals
     - ``AND3x1``
     - ``sg13g2_and4_1``
     - 2, 1
   * - Decode terms, NORed literals
     - ``NOR2x1``
     - ``sg13g2_nor3_1``
     - 2, 2
   * - Error mask
     - ``INVx1``, ``AND2x2``
     - ``sg13g2_inv_1``, ``sg13g2_and2_1``
     - 2, 2
   * - Total
     -
     -
     - 39, 38

The ASAP7 cells are RVT. The spare groups of release 1.4 (Floorplan,
Spare cells) are sized from this table.

Release 1.4: revision B
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 takes the ``RESULT`` register into the sources, as a revision
of the base layers does after a functional ECO. ``rtl/`` is release 1.2.1's
RTL with release 1.3's RTL patch applied, and the testbench and model are
release 1.2.1's with release 1.3.1's test patch applied. The function is
exactly release 1.3.1's: no port, register, latency or throughput changes.
The reason is that the ECO levels carried the change only in cells and metal
over frozen layouts, with no room for a further fix, while a new layout of
the block lets the change be synthesized, timed and placed like the rest,
and brings the spare cells that a later metal-only change needs.

All three levels are rebuilt from synthesis with the full flow, and their
names, limits, outline and pins stay. Each level's LEF pins and outline must
equal its release 1.3 LEF (``make pins-release``). The three ECO levels
retire with their configurations and scripts, and release 1.3.1 stays
buildable from its own commit (43ca85b).
