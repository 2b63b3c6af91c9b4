Integration notes
=================

The correlator (``sts_corr``) is a hard macro with no memories inside,
built from one RTL on two kits. The handset places four instances in a row
on ASAP7, one for each receive chain, and the anchor places two on IHP
SG13G2. Instances are placed side by side, west to east, and the pulse
polarity and block strobe pass from each instance to the next through the
abutted edge. Everything that you see at the ports is specified in the
Interface specification. These notes cover what you need to place, power,
clock and time the block on a chip.

Placing a row of instances
--------------------------

Instances abut west to east with the same orientation (N). The outline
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
counted from the bottom, at the same heights on both edges:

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

Clocks
------

The ``clk`` pin is the westernmost pin of the south edge (1.116 um from the
south-west corner on ASAP7, 10.08 um on IHP), because the chip's clock
spine is expected to run under the row at the west end of each instance,
and most flops lie east and north of the pin. ``pclk`` enters at the
western end of the north edge and is asynchronous to ``clk``.

The insertion delay from each clock pin to the registers of the current
layout is given below, as late arrivals with the 5% derate, from
``make clocks`` (``build/<kit>/reports/6_2_final.clocks``). The
specification's limit is 350 ps on ASAP7 and 2.7 ns on IHP.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean and largest
     - ``clk`` skew
     - ``pclk``, mean
   * - ASAP7 SS
     - 267 ps, 276 ps
     - 24 ps
     - 66 ps
   * - ASAP7 TT
     - 199 ps, 207 ps
     - 20 ps
     - 48 ps
   * - ASAP7 FF
     - 162 ps, 171 ps
     - 18 ps
     - 38 ps
   * - IHP slow
     - 1.83 ns, 1.91 ns
     - 0.16 ns
     - 0.43 ns
   * - IHP typical
     - 1.17 ns, 1.22 ns
     - 0.11 ns
     - 0.28 ns
   * - IHP fast
     - 0.80 ns, 0.83 ns
     - 0.07 ns
     - 0.19 ns

The Liberty views carry the insertion delay in their arcs, so a chip timed
with them accounts for it. Balance your clock to the ``clk`` pins of a row,
not to the block's registers.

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
   * - Block's drop, run 009
     - 1.35%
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
   * - Block's drop, run 012
     - 1.35%
     - 1.44%
     - 1.17%
     - 1.33%

The block's layout holds filler cells in every free site but no metal
fill. Sign-off checked it without the kit's density rules, so run your
chip's metal fill over the block and check density at the chip.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - File
     - Built by
   * - GDS
     - ``build/<kit>/final.gds``
     - ``make gds``
   * - LEF abstract
     - ``build/checks/views/<kit>/sts_corr.lef``
     - ``make views``
   * - Liberty, per corner
     - ``build/checks/views/<kit>/sts_corr_<corner>.lib``, corners ``ss``,
       ``tt`` and ``ff`` (ASAP7) or ``slow``, ``typ`` and ``fast`` (IHP)
     - ``make views``
   * - Netlist
     - ``build/<kit>/6_2_final.v``
     - ``make finish``
   * - SPEF
     - ``build/<kit>/6_2_final.spef``
     - ``make finish``
   * - SDC
     - ``constraints/sts_corr_<kit>_func.sdc`` and
       ``constraints/sts_corr_<kit>_shift.sdc``
     - in the repository

``make handoff`` builds all of them and copies them, with a list of their
SHA-256 sums, to ``build/handoff/<kit>/``.

The netlist and SPEF are written by the last step of the layout flow, the
SPEF by one extraction that serves all corners. Each Liberty view is
written in a session with its corner alone, from the functional-mode
constraints without their driving cells, so no arc holds the driver of the
clock port or another corner's delays. The views' setup and hold checks
include the 5% on-chip variation derates of the constraints, but their
delays do not. Apply the same derates to the block's cells at the chip
(0.95 early and 1.05 late) to time them as the block was timed.

``make pair`` checks the views. It assembles two abutted instances
(``pair/sts_corr_pair.v``), times them flat from both netlists with their
SPEF and again with the Liberty views, and compares the worst setup and
hold slack at every port of the pair and on the stream link between the
instances, at every corner. The two must agree within 10 ps on ASAP7 and
80 ps on IHP. The flat timing also applies each instance's crossing
exceptions and times every path between registers, inside both instances
and across the stream link, at every corner, and the check fails on a
negative slack. Port slack of the pair counts from the clock at the pair's
pins, not from the mean arrival at the registers, so it serves only the
comparison and does not judge the budgets. The flat timing runs in the
layout tool's timer, which in the pair added delay to gates whose inputs
switch together, and read setup inside the ASAP7 block 17.9 ps below
sign-off (run 019).

Port budgets
------------

The block is closed against the budgets below, which your logic at the
other end of each port must respect. Delays count from the mean clock
arrival at the block's own registers, so they already allow for the clock
insertion delay inside the block. Minimum input and output delays are 0,
so every input path is fixed for hold inside the block. The Liberty views
carry ``rst_n`` and ``preset_n`` as setup checks against their clocks,
because a view holds no path exception.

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

In shift mode ``scan_mode`` bypasses the reset synchronizers, and
``scan_en`` opens every clock gate. Hold ``rst_n`` and ``preset_n`` high
while the chains shift. Switch ``scan_en`` between shift and capture
cycles at the shift clock, within its budget of 30% of the shift period.
The shift-mode constraints leave ``scan_en`` free, so its tree to every
scan flop and clock gate and the capture cycle are both timed at the
shift period. ``make scan-enable`` reports the worst paths from
``scan_en``. The chains are stitched by location after the first
global placement. Chains 0 to 7 hold the ``clk`` flops and chain 8 the
``pclk`` flops. The twelve flops of the synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Parity, ASAP7
     - Parity, IHP
   * - 0
     - ``clk``
     - 984
     - straight
     - straight
   * - 1 to 7
     - ``clk``
     - 985 each
     - inverting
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
