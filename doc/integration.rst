Integration notes
=================

The correlator (``sts_corr``) is a hard macro with no memories inside,
built from one RTL on two kits. The handset places four instances in a row
on ASAP7, one for each receive chain, and the anchor places two on IHP
SG13G2. Instances are placed side by side, west to east, and the pulse
polarity and block strobe pass from each instance to the next through the
abutted edge. Everything that you see at the ports is specified in the
Interface specification. These notes cover what you need to place, power,
clock, time, reset and test the block on a chip, and what it leaves to the
chip. Release 1.4 adds the ``RESULT`` register and spare cells in a new
layout of every level (The RESULT register and spare cells). Other
figures are from the release run of
release 1.2.1 (run 038: ``make signoff RELEASE=1``, ``make handoff``,
``make ir-row`` and ``make power-handset`` in a clean checkout), unless a
row names another run. Every hand-off file of release 1.2.1 equals
release 1.2's (run 035) byte for byte, so the figures of either run stand
for both. The ASAP7 block comes in two grades, 1.248 GHz
and 1.4976 GHz; a figure given once for ASAP7 is the 1.248 GHz block's,
and Speed grades gives the grade's.

Placing a row of instances
--------------------------

Instances abut west to east with the same orientation (N). A flipped or
rotated instance would put its stream pins on the wrong edge, so every
instance of a row stands as N. The outline
is frozen at 93.960 um wide and 112.320 um tall on ASAP7, and 1,153.92 um
wide and 1,383.48 um tall on IHP, and the instance pitch of a row equals
that width. The east edge of each instance touches the west edge of the
next, and ``east_pol`` and ``east_blk`` of one instance meet ``west_pol`` and
``west_blk`` of the next pin on pin, with no wire between them. The west
and east edges carry no other pins, and the block leaves no room there for
your routing.

Each instance registers the stream exactly once, in a register at its east
edge that is loaded straight from the west pins. The stream therefore
reaches instance k of a row k cycles after instance 0, and you must
delay the samples of instance k on its south edge by k cycles too, so that
each instance takes the polarity and strobe that belong to its pulse. The
feedthrough register has no reset, so a core reset of one instance never
cuts the stream to the instances east of it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Edge
     - Ports
     - ASAP7
     - IHP SG13G2
   * - South
     - ``clk``, ``rst_n`` and ``smp_first`` at the west end, then
       ``smp_data`` in lane order, lane 0 at the west
     - M5
     - Metal2
   * - North
     - APB ports with ``pclk`` and ``preset_n`` in the western part,
       ``scan_mode`` and ``scan_en`` in the middle, results in the eastern
       part, each ``scan_in`` and ``scan_out`` pair above its chain
     - M5
     - Metal2
   * - West
     - ``west_pol``, ``west_blk``
     - M4
     - Metal3
   * - East
     - ``east_pol``, ``east_blk``
     - M4
     - Metal3

The stream pins are centred on the fifth and seventh rows of the core,
counted from the bottom, at the same heights on both edges. Heights count
from the die's south edge to the pin's centre, as the LEF gives them. Each
pin is a rectangle on the die's edge, 0.084 um deep and 0.024 um tall on
M4 (ASAP7), and 0.72 um deep and 0.20 um tall on Metal3 (IHP), so the
pins of neighbours overlap exactly when the dies abut:

.. list-table::
   :header-rows: 1

   * - Pins
     - ASAP7
     - IHP SG13G2
   * - ``west_pol``, ``east_pol``
     - 2.316 um
     - 28.56 um
   * - ``west_blk``, ``east_blk``
     - 2.844 um
     - 36.12 um

Signals use M1 to M6 on ASAP7 and Metal1 to Metal4 on IHP. M7 and above
(ASAP7) and TopMetal2 (IHP) are left to the chip. The LEF view blocks every
layer that the block uses over its whole area, so you can route over the
block only on the layers left to the chip.

The RESULT register and spare cells (release 1.4)
-------------------------------------------------

Release 1.4 is a new layout of every level, with the read-only ``RESULT``
register at 0x14 in the RTL (Interface specification, Registers) and twelve
groups of spare cells in each layout. Each level keeps the outline and the
LEF pins (names, directions, layers, shapes and places) of release 1.3,
which ``make pins-release`` compares with release 1.3's LEF, so you can
exchange the views without moving a wire. The Liberty views, GDS, netlists
and SPEF are rebuilt, so read them as new views. Release 1.5 lays out every
level again after changes to the RTL behind the APB bridge and the clip
levels, with the same outline and LEF pins, and with the spare groups at
new places. Release 1.5's own figures are given in the README and in the
release notes for its release run (run 051). Figures in the other sections
of these notes are from the runs that they name.

A later change that fits the spare cells can be made in metal and via
layers alone, so that the base layers (wells, implants, diffusion, gate and
the cells' local interconnect) stay. It may use only the block's own
routing layers and their vias, and it must not change the power grid:

.. list-table:: Layers of a metal-only change
   :header-rows: 1
   :widths: 24 38 38

   * - 
     - ASAP7 (both grades)
     - IHP SG13G2
   * - Wiring
     - M1 to M6, V1 to V5
     - Metal1 to Metal4, Via1 to Via3
   * - Left as they are
     - The M5 and M6 straps, the M1 and M2 rails, every pin shape
     - The Metal5 and TopMetal1 straps, the Metal1 rails, every pin shape

Each group holds four AND-OR cells, a 4-input AND, a 3-input AND, a NOR2,
two NAND2 (with joined inputs, an inverter), one scan flop of the design's
type and its own tie cells. Eight groups stand in the north band under the
register file, the bridge, the combiner and the result registers, and four
over the lanes at mid-height, one in each quarter of the width. The plan
(Floorplan, Spare cells) gives each group's place, and
``doc/spares/sts_corr_<level>.txt`` lists every spare with its master, place
and tie nets. A spare logic cell has every input on a tie-low net of its
group and its output open. To use one, cut its inputs from the tie net and
connect them and its output in metal. A spare flop is already on an
ungated leaf of ``clk`` and on a scan chain, with its data input (and its
reset on IHP) tied, so a change that uses it alters neither the clock tree
nor the chains. Its scan input and output stay on the chain.

Speed grades
------------

The ASAP7 block also comes as a 1.4976 GHz grade (level
``sts_corr_asap7_1g5``, views under ``views/asap7_1g5/``), built from
the same RTL with the same outline, port delays and uncertainty. Its LEF
view has the same size, the same signal pins at the same offsets and
layers as the 1.248 GHz view, and the same supply nets, so you can place
either grade in the same site and abut either to either. ``make
pin-compat`` checks the two views for this: the same SIZE and the same
392 signal pins with the same directions, uses, layers and rectangles.
The grade's M6 supply straps lie at half the pitch (5.4 um): every
second one is where the 1.248 GHz view has its own, so your M7 straps at
the pitch and offsets of Power grid land on both grades. The grade's LEF
also lists SLVT implant obstructions, which the 1.248 GHz view has none
of. Both grades name the macro and its Liberty cell ``sts_corr``, so one
chip library holds one grade at a time.

The grade is built and checked like the other two levels and is signed
off from release 1.2.1 on: sign-off gives SIGNOFF PASS under the release
bars (run 038), with the same layout as release 1.2, which handed it off
unsigned because the testbench's core_reset run stopped on a watchdog
counted in core cycles at this period (see the README).

.. list-table:: How the grade differs (run 034; Liberty from ``views/``)
   :header-rows: 1

   * - 
     - 1.248 GHz
     - 1.4976 GHz grade
   * - ``clk`` period in the SDC and views
     - 801 ps
     - 667.7 ps
   * - Liberty minimum period of the block, SS / TT / FF
     - 780.0 / 553.2 / 432.2 ps
     - 645.3 / 464.1 / 366.3 ps
   * - Liberty arcs at the ports
     - the same pins and arc types; the grade's setup and clock-to-output
       values differ by a few to some tens of picoseconds, since its
       port cells and their delay cells differ
     - 
   * - Workload power at TT (a pulse every three cycles)
     - 8.77 mW
     - 10.53 mW
   * - Supply current at TT, 0.7 V
     - 12.5 mA
     - 15.0 mA
   * - Leakage, SS / TT / FF
     - 303 / 30 / 17 uW
     - 360 / 39 / 22 uW
   * - Static IR drop, block share, single block (worst rail)
     - 1.14%
     - 0.87%
   * - Clock insertion at SS, largest and mean; skew
     - 292 ps, 277 ps; 32 ps
     - 289 ps, 276 ps; 26 ps
   * - West to east port register spread, SS
     - 2.3 ps
     - 5.6 ps
   * - Stream link slack at SS (setup) and FF (hold), your skew allowance
     - 430 ps, 67.9 ps
     - 287 ps, 66.5 ps

The grade's lower drop with more current comes from its M6 straps at
half the pitch. Use the grade's own Liberty views for its timing; the
1.248 GHz views are not valid at 667.7 ps.

Clocks
------

The ``clk`` pin is the westernmost pin of the south edge (1.116 um from the
south-west corner on ASAP7, 10.08 um on IHP), because the chip's clock
spine is expected to run under the row at the west end of each instance,
and most flops lie east and north of the pin. ``pclk`` enters at the
western end of the north edge and is asynchronous to ``clk``. ``clk`` may
stop between pulses. The cycles of the interface specification then count
``clk`` edges, and a transfer waits until ``clk`` runs again.

The insertion delay from each clock pin to the registers of the layout is
given below, as late arrivals with the 5% derate, from ``make clocks``
(``build/<level>/reports/6_2_final.clocks``) in run 034. The specification's limit is
350 ps on ASAP7 and 2.7 ns on IHP. The last column is the spread of the
arrivals at the stream registers of the west and east edges (``u_input``
and ``u_stream``), which the plan holds to 30 ps and 0.25 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean and largest
     - ``clk`` skew
     - ``pclk``, mean
     - West to east spread
   * - ASAP7 SS
     - 277 ps, 292 ps
     - 32 ps
     - 67 ps
     - 2.3 ps
   * - ASAP7 TT
     - 206 ps, 217 ps
     - 24 ps
     - 49 ps
     - 0.7 ps
   * - ASAP7 FF
     - 167 ps, 177 ps
     - 22 ps
     - 39 ps
     - 0.9 ps
   * - ASAP7 grade SS
     - 276 ps, 289 ps
     - 26 ps
     - 71 ps
     - 5.6 ps
   * - ASAP7 grade TT
     - 206 ps, 216 ps
     - 20 ps
     - 51 ps
     - 5.6 ps
   * - ASAP7 grade FF
     - 168 ps, 178 ps
     - 19 ps
     - 41 ps
     - 5.8 ps
   * - IHP slow
     - 1.99 ns, 2.11 ns
     - 0.23 ns
     - 0.49 ns
     - 0.060 ns
   * - IHP typical
     - 1.27 ns, 1.34 ns
     - 0.13 ns
     - 0.31 ns
     - 0.029 ns
   * - IHP fast
     - 0.86 ns, 0.91 ns
     - 0.09 ns
     - 0.21 ns
     - 0.011 ns

The Liberty views carry the insertion delay as the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of each clock pin, the earliest and the
latest register, without the derates, so a chip timed with them accounts
for it. ``make view-clock`` reads them, rising edge, at an ideal edge and
at a slew of 20 ps (ASAP7) or 0.2 ns (IHP) at the pin:

.. list-table::
   :header-rows: 1

   * - View
     - ``clk``, ideal edge
     - ``clk``, with slew
     - ``pclk``, ideal edge
     - ``pclk``, with slew
   * - ASAP7 ``ss``
     - 224 to 271 ps
     - 230 to 277 ps
     - 45 to 49 ps
     - 51 to 55 ps
   * - ASAP7 ``tt``
     - 169 to 203 ps
     - 174 to 208 ps
     - 34 to 37 ps
     - 40 to 42 ps
   * - ASAP7 ``ff``
     - 137 to 165 ps
     - 142 to 169 ps
     - 28 to 30 ps
     - 32 to 35 ps
   * - IHP ``slow``
     - 1.74 to 1.96 ns
     - 1.84 to 2.06 ns
     - 0.35 to 0.36 ns
     - 0.45 to 0.46 ns
   * - IHP ``typ``
     - 1.12 to 1.25 ns
     - 1.20 to 1.33 ns
     - 0.23 to 0.23 ns
     - 0.31 to 0.31 ns
   * - IHP ``fast``
     - 0.76 to 0.84 ns
     - 0.83 to 0.91 ns
     - 0.16 to 0.16 ns
     - 0.22 to 0.22 ns

Balance your clock to the ``clk`` pins of a row, not to the block's
registers. The stream link between two abutted instances is timed inside
the blocks against the mean arrival, so the skew of your clock between
the ``clk`` pins of neighbours adds to the spread above and must stay
within what the link's slack leaves (see Two instances below).

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - 
     - ASAP7
     - IHP SG13G2
   * - Rails
     - M1 and M2
     - Metal1
   * - Straps
     - M5 (0.12 um wide, vertical) and M6 (0.288 um, horizontal), at a
       pitch of 10.8 um
     - Metal5 (1.0 um wide, horizontal) and TopMetal1 (2.2 um, vertical),
       at a pitch of 75.6 um
   * - Supply pins
     - M6 straps
     - TopMetal1 straps
   * - Your straps
     - M7 (vertical) or above, crossing the M6 straps
     - TopMetal2 (horizontal), crossing the TopMetal1 straps

The block's grid is fed only where your straps cross its top straps, with
vias down to them. The drops of the block's grid and of the chip's grid
add, so the static IR-drop requirement is split in half. The block's own
drop is held to 1.5% per rail on ASAP7 and 1.0% on IHP, and your grid must
keep its share to the same 1.5% and 1.0% at the block's supply pins.

The block's drop was measured with your straps at the pitch below, VDD and
VSS alternating, each net at twice the block's own strap pitch.

.. list-table::
   :header-rows: 1

   * - 
     - ASAP7
     - IHP SG13G2
   * - Your straps
     - M7, vertical
     - TopMetal2, horizontal
   * - Pitch of each net
     - 21.6 um
     - 151.2 um
   * - First VDD strap, from the core's south-west corner
     - 5.4 um east
     - 37.8 um north
   * - First VSS strap
     - 16.2 um east
     - 113.4 um north
   * - Feed points, VDD and VSS
     - 55 and 44
     - 135 and 135
   * - Block's drop, worst rail
     - 1.14% (the grade 0.87%, fed at 105 and 84 points, since its M6
       straps lie at half the pitch)
     - 0.14%

Use that pitch or a finer one. On IHP your straps run along the row, so
every instance sees them at the same offset. On ASAP7 the instance pitch
(93.96 um) is not a multiple of 21.6 um, so each instance of a row meets
your M7 straps at another offset, and ``make ir-row`` analyses the other
three instances of a row of four with the straps shifted accordingly.

.. list-table::
   :header-rows: 1

   * - ASAP7 instance of a row
     - 0
     - 1
     - 2
     - 3
   * - Shift of your straps
     - 0
     - 14.04 um
     - 6.48 um
     - 20.52 um
   * - Block's drop, worst rail, 1.248 GHz
     - 1.14%
     - 1.22%
     - 0.99%
     - 1.08%
   * - The same, 1.4976 GHz grade
     - 0.87%
     - 0.88%
     - 0.78%
     - 0.86%

The block draws 8.8 mW on ASAP7 at 0.7 V and 35.2 mW on IHP at 1.2 V in
the specification's workload at the typical corner, about 12.5 mA and
29 mA on average (sign-off's power figure); the 1.4976 GHz grade draws
10.5 mW, about 15.0 mA. At the handset's rate, a pulse every five cycles,
the ASAP7 block draws 7.61 mW and the grade 9.26 mW (``make
power-handset``). Its peak current comes at the clock edges and is not
bounded here: see Left to the chip.

Hand-off views
--------------

``make handoff`` puts the views of each level into
``build/handoff/<level>/`` (``asap7``, ``asap7_1g5`` for the 1.4976 GHz
grade, ``ihp``) with a list of their SHA-256 sums (``SHA256SUMS``); run
038 records the sums of release 1.2.1 (the same as release 1.2's in run
035), run 027 those of release 1.1 and run 022 those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - File in the hand-off folder
     - Source
   * - GDS, the kit's cells as instances
     - ``sts_corr.gds``
     - ``make gds``
   * - LEF abstract
     - ``sts_corr.lef``
     - ``make views``; committed as ``views/<kit>/sts_corr.lef``
   * - Liberty, per corner
     - ``sts_corr_<corner>.lib``, corners ``ss``, ``tt`` and ``ff``
       (ASAP7) or ``slow``, ``typ`` and ``fast`` (IHP)
     - ``make views``; committed under ``views/<kit>/``
   * - Netlist for timing, without filler, tap and end cap cells
     - ``sts_corr.v``
     - ``make handoff``, from the last layout step
   * - Netlist with every placed cell
     - ``sts_corr_physical.v``
     - ``make handoff``, from the last layout step
   * - SPEF
     - ``sts_corr.spef``
     - the last layout step
   * - Constraints, functional and shift mode
     - ``sts_corr_func.sdc``, ``sts_corr_shift.sdc``
     - ``make handoff``, from ``constraints/``

The LEF and the Liberty files are committed, each marked on its first line
as generated by ``make views``, and sign-off's ``rebuilt`` check compares
them with the ones that each sign-off build writes, so the committed
models are those of the signed-off layout. ``make views-commit`` refreshes
them after a layout change. GDS, netlists and SPEF are build products and
are not committed.

The netlists are written from the database of the last layout step, and
the SPEF by one extraction that serves all corners. Use ``sts_corr.v``
for timing and simulation. It leaves out every cell whose LEF class is
filler (``CORE SPACER``), tap (``CORE WELLTAP``) or end cap
(``ENDCAP``), because these carry no logic and a timing tool would link
them as empty cells. ``sts_corr_physical.v`` holds them too, for
layout-versus-schematic and other physical checks at the chip. Each
Liberty view is written in a session with its corner alone, from the
functional-mode constraints without their driving cells, so no arc holds
the driver of the clock port or another corner's delays. The views'
setup and hold checks include the 5% on-chip variation derates of the
constraints, but their delays do not. Apply the same derates to the
block's cells at the chip (0.95 early and 1.05 late) to time them as the
block was timed.

The constraints in the hand-off folder stand alone. ``make handoff``
applies the project's constraints of each mode to the routed layout,
after the clock tree and with its parasitics, at all three corners, and
writes them again with every object named and every port delay and bound
given as a number, under the comments of the project's constraints, so
each exception keeps its reason. The port delays count from the clock's
arrival at one register clock pin (``-reference_pin``), the register
nearest the mean arrival of its clock's registers at every corner, and
the file states that mean at each corner. It then reads each file in a
fresh OpenSTA session that loads the kit's Liberty and, from the hand-off
folder, only the timing netlist and the SPEF. The check fails on a
filler, tap or end cap cell in that netlist, on any warning
while the file is read (an object that matches nothing), on any
unconstrained endpoint, unclocked register, loop or clock conflict that
``check_setup`` finds, and on any difference between the constraints
that the fresh session holds and those that the layout session held.
In run 038 all six files read with no warning and no fault, and their
constraints equalled the layout session's line for line. The fresh
session's worst slack was:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, setup and hold
     - Typical
     - Fast
   * - ASAP7 functional
     - +21.0 ps, +25.0 ps
     - +175.7 ps, +12.2 ps
     - +221.2 ps, +5.6 ps
   * - ASAP7 shift
     - +84.4 ps, +25.0 ps
     - +334.9 ps, +12.2 ps
     - +472.4 ps, +5.6 ps
   * - ASAP7 grade functional
     - +3.6 ps, +26.6 ps
     - +68.8 ps, +14.1 ps
     - +102.5 ps, +5.8 ps
   * - ASAP7 grade shift
     - +104.1 ps, +26.6 ps
     - +289.9 ps, +14.1 ps
     - +392.5 ps, +5.8 ps
   * - IHP functional
     - +0.456 ns, +0.232 ns
     - +1.473 ns, +0.131 ns
     - +1.745 ns, +0.069 ns
   * - IHP shift
     - +0.938 ns, +0.232 ns
     - +2.619 ns, +0.131 ns
     - +3.597 ns, +0.069 ns

Sign-off times each corner in a session of its own, picks its reference
register at that corner alone, and extracts its own parasitics, so its
figures differ slightly: setup +24.6 ps and hold +6.0 ps on ASAP7,
+1.3 ps and +3.4 ps on the grade, setup +0.444 ns and hold +0.065 ns on
IHP. ``make handoff-faults`` shows the
check refusing three faulty copies of IHP's functional-mode file: one
with an exception on an instance that does not exist, one without the
output delays of the result ports, and one with an input budget raised
by 0.01 ns. It also refuses the physical netlist in place of the timing
netlist.

Port budgets
------------

The block is closed against the budgets below, which your logic at the
other end of each port must respect. Delays count from the mean clock
arrival at the block's own registers, so they already allow for the clock
insertion delay inside the block. In the hand-off constraints they count
from the arrival at one register near that mean, which the files name.
Minimum input and output delays are 0, so every input path is fixed for
hold inside the block. The Liberty views carry ``rst_n`` and ``preset_n``
as setup checks against their clocks, because a view holds no path
exception.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - ASAP7
     - IHP SG13G2
   * - ``smp_first``, ``smp_data``
     - input delay, ``clk``
     - 440 ps
     - 2.94 ns
   * - ``west_pol``, ``west_blk``
     - input delay, ``clk``
     - 320 ps
     - 2.14 ns
   * - ``east_pol``, ``east_blk``
     - output delay, ``clk``
     - 320 ps
     - 2.14 ns
   * - ``res_*``
     - output delay, ``clk``
     - 360 ps
     - 2.40 ns
   * - ``apb_*``
     - input and output delay, ``pclk``
     - 1.8 ns
     - 9.0 ns
   * - ``scan_*``, functional mode
     - input and output delay, 30% of the chain's clock period
     - 240 ps, 1.2 ns
     - 1.6 ns, 6.0 ns
   * - every port, shift mode
     - input and output delay, 30% of the shift period
     - 3.0 ns
     - 12.0 ns
   * - ``rst_n``, ``preset_n``
     - asynchronous, bounded to one core period
     - 801 ps
     - 5.341 ns
   * - inputs
     - driving cell
     - ``BUFx4_ASAP7_75t_R``
     - ``sg13g2_buf_4``
   * - outputs
     - load
     - 5 fF
     - 20 fF

The stream budgets are shared between neighbours. The east output path of
one instance and the west input path of the next each take no more than
the 320 ps (2.14 ns) that the other assumes, so an abutted row closes
without your logic between them.

Two instances
-------------

``make pair`` assembles two abutted instances (``pair/sts_corr_pair.v``),
times them flat from both netlists with their SPEF and again with the
Liberty views, and compares the worst setup and hold slack at every port
of the pair and on the stream link between the instances. The two must
agree within 10 ps on ASAP7 and 80 ps on IHP. The flat timing also applies
each instance's crossing exceptions and times every path between
registers, inside both instances and across the stream link, and the
check fails on a negative slack. Port slack of the pair counts from the
clock at the pair's pins, not from the mean arrival at the registers, so
it serves only the comparison and does not judge the budgets. Run 034
(``make signoff RECORD=1``, commit 8f0c7e0) gave at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Between registers, setup and hold
     - Stream link, setup and hold
     - Largest difference, views against flat
   * - ASAP7 SS
     - +21.0 ps, +25.0 ps
     - +430.2 ps, +160.5 ps
     - 2.8 ps
   * - ASAP7 TT
     - +247.8 ps, +12.6 ps
     - +542.6 ps, +101.2 ps
     - 2.8 ps
   * - ASAP7 FF
     - +368.8 ps, +6.6 ps
     - +604.0 ps, +67.9 ps
     - 2.9 ps
   * - ASAP7 1.4976 GHz grade, SS
     - +22.4 ps, +26.6 ps
     - +287.0 ps, +168.3 ps
     - 3.4 ps
   * - Grade, TT
     - +203.6 ps, +14.8 ps
     - +404.3 ps, +104.1 ps
     - 3.3 ps
   * - Grade, FF
     - +301.4 ps, +8.5 ps
     - +468.6 ps, +66.5 ps
     - 3.1 ps
   * - IHP slow
     - +0.456 ns, +0.232 ns
     - +3.571 ns, +0.831 ns
     - 0.010 ns
   * - IHP typical
     - +2.195 ns, +0.132 ns
     - +4.187 ns, +0.487 ns
     - 0.010 ns
   * - IHP fast
     - +3.208 ns, +0.069 ns
     - +4.528 ns, +0.293 ns
     - 0.009 ns

The stream link's slack is what your clock may spend as skew between the
``clk`` pins of two neighbours: the east neighbour's pin may lag by up to
the hold figure at FF and lead by up to the setup figure at SS. On the
1.248 GHz ASAP7 block that is 67.9 ps of lag and 430 ps of lead, on the
1.4976 GHz grade 66.5 ps and 287 ps, and on IHP 0.293 ns and 3.57 ns.
The hold figure is the path into the east neighbour's own ``u_stream``
registers, which take its west pins straight. Release 1.1's layout read
66.9 ps of lag in OpenSTA and 67.4 ps in the layout tool's timer (run 029),
so keep a few picoseconds below the table.

The views and the flat pair are timed with the inputs of a gate taken one
by one, as sign-off's timer does. With the layout tool's default, its
delay calculation adds a term where it takes two inputs of a gate to
switch together, on gates that it draws by their names. At release
1.1 that put it on more carry stages of the instance in the pair than of
the block alone, and read setup inside the ASAP7 pair at +3.5 ps against
sign-off's +27.2 ps (run 029).

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 1.248 GHz (ASAP7) or 187.2 MHz (IHP), ``pclk`` 250 MHz or
       50 MHz
   * - Shift
     - 1
     - 1
     - both at 100 MHz (ASAP7) or 25 MHz (IHP)
   * - Capture
     - 1
     - 0
     - as in shift

In shift mode ``scan_mode`` bypasses the reset
synchronizers, and ``scan_en`` opens every clock gate. Hold ``rst_n`` and
``preset_n`` high while the chains shift. Switch ``scan_en`` between shift
and capture cycles at the shift clock, within its budget of 30% of the
shift period. The shift-mode constraints leave ``scan_en`` free, so its
tree to every scan flop and clock gate and the capture cycle are both timed
at the shift period. ``make scan-enable`` reports the worst paths from
``scan_en``, which reaches 8,220 scan flops and clock gates (on ASAP7
through an input buffer, with a buffer of its own ahead of the flops at
the root of its tree): in runs 035 and 038 its worst hold slack was +56.7 ps at the slow corner
and +17.2 ps at the fast one on ASAP7, +50.7 ps and +19.3 ps on the
grade, and +0.494 ns and +0.170 ns on IHP. The chains are stitched
by location after the first global placement. On ASAP7, once a chain
reaches a flop behind a clock gate it takes every flop of that gate in
turn. Chains
0 to 7 hold the ``clk`` flops and chain 8 the ``pclk`` flops. The fourteen
flops of the synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Parity, ASAP7
     - Parity, IHP
   * - 0
     - ``clk``
     - 985
     - inverting
     - straight
   * - 1 to 7
     - ``clk``
     - 986 each
     - straight
     - straight
   * - 8
     - ``pclk``
     - 55
     - inverting
     - straight

ASAP7's scan flop has only an inverting output, so a chain passes a bit
inverted when it holds an odd number of flops. The layout writes the list
of each chain's flops, in order from ``scan_in`` to ``scan_out``, with its
parity, to ``build/<kit>/scan_chains.txt``, and the figures above are from
the current layout. ``make scan-shift`` shifts a pattern through every
chain of the layout's netlist and checks each ``scan_out`` against that
list.

In functional mode each ``scan_out`` shows the last flop of its chain.
Every chain ends on a flop that its reset sets, so ``scan_out`` is known
after reset like the other outputs, but it carries no function outside
shift mode.

Reset and APB sequencing
------------------------

``rst_n`` resets the core and ``preset_n`` the APB bridge. Both may fall
at any time, with or without the clocks, and act at once. Either reset may
be shorter than a clock period. Each rises
through a two-flop reset synchronizer on its own clock, so the clock must
run for the release to take effect. The Interface specification's Resets
section gives the behaviour cycle by cycle; for a chip it comes to this:

- At power-up, hold both resets low while the supplies settle, then start
  ``clk`` and ``pclk`` and release the resets. The specification describes
  each reset on its own and sets no order between the two.
- After ``rst_n`` rises, start pulses no earlier than ``clk`` cycle 3
  (beat 0 in cycle 3 or later), and start APB transfers no earlier than
  the 8th rising edge of ``pclk``. An earlier transfer is either served or
  ends with ``apb_slverr``. While ``rst_n`` is low, every transfer ends
  with ``apb_slverr`` and has no effect.
- After ``preset_n`` rises, a transfer whose access phase is in ``pclk``
  cycle 2 or later is served. A core that keeps running meanwhile keeps
  its registers.
- A core reset does not cut the stream: ``east_pol`` and ``east_blk`` have
  no reset, so the instances east of a reset one keep their stream.
- Each reset reaches only its synchronizers (``rst_n`` also clears the
  core-up flag's two-flop chains, one in each domain), and the block bounds that
  path to one core period (801 ps, 5.341 ns). Route both resets from your
  reset controller as asynchronous signals; they need no clock relation
  at the block's pins.

The bridge is an APB3 slave in the ``pclk`` domain and serves one transfer
at a time. ``pclk`` is asynchronous to ``clk``, and each transfer crosses
to the core by a four-phase handshake, so it has wait states: about 4 to
6 ``pclk`` cycles with ``clk`` faster than ``pclk``, as the Interface
specification's APB transfers section says. The ``pclk`` period must be
more than twice the ``clk`` period. In the functional mode hold
``scan_mode`` and ``scan_en`` at 0.

Left to the chip
----------------

- **Layers above the block.** Signals use M1 to M6 on ASAP7 and Metal1 to
  Metal4 on IHP, and the supply straps reach M6 and TopMetal1. M7 to M9
  (ASAP7) and TopMetal2 (IHP) are the chip's, for its grid and its routes
  over the block. The LEF blocks every layer that the block uses over its
  whole area.
- **Supply grid and IR drop.** Your straps on M7 or TopMetal2 cross the
  block's top straps at the pitch and offsets of Power grid, and your grid
  keeps its own drop to 1.5% (ASAP7) or 1.0% (IHP) at the block's supply
  pins.
- **Metal fill and density.** The block holds filler cells in every free
  site but no metal fill, and sign-off checked it without the kit's
  density rules. Run your chip's fill over the block and check density at
  the chip.
- **Decoupling.** The block holds no decoupling cells: its fillers are
  plain fillers (on IHP the kit's decap cells break rule M1.b of its
  deck). Add decoupling capacitance in your grid or in rows near the
  block for its switching current, about 12 mA on average on ASAP7 and
  29 mA on IHP (Power grid), with its peaks at the clock edges.
- **Antennas.** IHP's LEF carries the antenna areas of the block's pins,
  so your router can repair the nets that reach the block. ASAP7's LEF
  carries none, and sign-off's antenna check does not apply to ASAP7.
- **Clock and reset distribution.** Your clock tree ends at the ``clk``
  and ``pclk`` pins of each instance (Clocks), and your resets reach
  ``rst_n`` and ``preset_n`` as asynchronous signals.
