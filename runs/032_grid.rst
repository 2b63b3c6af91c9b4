ASAP7 power grid for the 1.4976 GHz grade
=========================================

The 1.4976 GHz grade draws more current than the 1.248 GHz block, and
design review row S3 asks for the grid change to be sized first on
release 1.1's layout (commit 8b865b2) with the currents scaled by 1.25,
to about 1.35% at the worst instance of a row of four. The limit is the
specification's block share of 1.5% per rail.

Scaled currents
---------------

Sign-off's power and ir checks run the workload at the SDC's clock
period, so the currents were scaled in scratch copies of the ASAP7
configuration, design file and functional SDC, none of them committed.
With only the core clock at 640.8 ps (801 / 1.25), power rose by 1.222,
not 1.25, because the workload's APB phases run on ``pclk`` and keep
their length (the workload took 2,957 ns in place of 3,568 ns). The
copies therefore also run ``pclk`` at 3.2 ns, in the SDC, the design
file and the bench's plusargs, so that the whole workload is 1.25 times
shorter. Dynamic power then scales by exactly 1.25 and leakage does not::

  release 1.1, 801 ps      power_mw 8.718  (internal 5.579, switching 3.108, leakage 0.0315), workload 3568.1 ns
  scaled, 640.8 / 3200 ps  power_mw 10.888 (internal 6.972, switching 3.884, leakage 0.0315), workload 2854.7 ns

The dynamic part went from 8.687 to 10.857 mW (1.2498). The single block
ran ``signoff run COPY.toml --only power,ir -j 2``, and instances 1 to 3
of the row ran ``--only ir -j 2`` with the feed points that ``make
ir-row`` builds (``scripts/power_sources.py`` with the straps shifted by
14.04, 6.48 and 20.52 um), four runs side by side, each with its own
``--out`` folder. The committed ``ir-row`` rule was not changed.

Where the drop sits
-------------------

At 1.25 times the current, release 1.1's layout reads 1.50% on the
single block and 1.70% at row instance 1, which fails the limit::

  fail drop/VDD: 1.6969 % (at most 1.5), 11.9 mV at clkbuf_leaf_78_clock_trunk_3 (6.534, 15.93)

The drop is highest in the southern fifth of the core, where the 256
sample registers lie (all below 15 um). The worst pin of each band of
21.6 um, from south to north, at instance 1 (VDD) is 11.9, 9.5, 5.5, 3.6,
4.0 and 2.7 mV. The worst pins sit between two M5 straps and between two
M6 straps, next to leaf buffers of the clock tree.

To split the drop by layer, the node drops were rebuilt from sign-off's
``ir/NET.current.csv``. Each segment's current times its resistance (the
layer resistances of sign-off's IR script, the strap and rail widths,
and the cuts of each via) gives its drop, and the smallest sum from a
feed point to each node is that node's drop. The rebuilt pin drops agree
with sign-off's ``ir/NET.voltage.csv`` within 0.15 mV. The V5 cuts
(24 x 288 nm) count as twelve square cuts each, which is what fitted.

.. list-table:: Drop along the path to the worst pin, 1.25 times the current, mV
   :header-rows: 1

   * - Part
     - Instance 1, VDD, release 1.1
     - Instance 0, VDD, release 1.1
     - Instance 0, VDD, M6 at 5.4 um
   * - M6 straps
     - 1.92
     - 2.97
     - 1.68
   * - M5 to M6 vias
     - 0.26
     - 0.20
     - 0.12
   * - M5 straps
     - 2.06
     - 2.19
     - 0.14
   * - M2 to M5 via stacks
     - 1.19
     - 0.91
     - 1.08
   * - M1 and M2 rails
     - 6.32
     - 4.12
     - 3.97
   * - Total (sign-off's figure)
     - 11.75 (11.88)
     - 10.39 (10.49)
     - 7.00 (7.06)

In release 1.1 the rails carry 40 to 54% of the worst drop, the M5 and
M6 straps with their vias 36 to 52%, and the via stacks the rest.
Halving the M5 pitch would also cut the rails' share, but every added M5
pair would cross the M5
signal pins on the south edge, which stand 0.336 um apart, and add a
via stack to each rail it crosses. M6 carries no signal pin and little
routing (11.6% of its global-route resources in release 1.1), and the
chip's M7 straps land on every M6 strap, since they cross the whole
block.

Sizing
------

An M6 strap pair midway between each of today's pairs (M6 pitch 5.4 um,
M5 unchanged at 10.8 um) halves the M5 runs between M6 straps, which
quarters the M5 straps' drop, and doubles the feed points (VDD and VSS
105 and 84 at instance 0, against 55 and 44), which halves the current
in each M6 strap. Applied to the release 1.1 paths, that estimate gave
about 1.2% at the row's worst instance. Every second M6 strap stays
where the 1.248 GHz grid has one. The added pairs lie at 6.85 to 7.52 um
and every 10.8 um above, at least 0.4 um from the trunk's M6 tracks of
both layouts (1.296, 20.496, 37.84 and 51.28 um in release 1.1, 1.296,
37.84 and 38.736 um after the change), and M5 is unchanged, so the M5
pins on the north and south edges see the grid of release 1.1.

The stage script takes a ``pitch`` key in each strap's settings, with
``strap_pitch`` as the default. With the committed settings the grid
stage writes a DEF equal to release 1.1's on both kits, so the 1.248 GHz
and IHP grids are unchanged. The settings of the candidate, for the
grade's own settings file::

  set straps {
    M5 {width 0.12 spacing 0.072 offset 0.3}
    M6 {width 0.288 spacing 0.096 offset 0.513 pitch 5.4}
  }

Results
-------

The candidate was built with ``make THREADS=4 asap7-gds`` from the
checkout. As a control, the committed settings built at four threads into
a scratch folder gave a final DEF equal to release 1.1's, so the
differences below come from the grid alone. Synthesis gave the same
netlist. The changed grid moves the placement and the repair through
the routing estimates, so the clock tree and the worst paths differ
from release 1.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - M6 at 5.4 um
   * - Drop at 1.25 times, single block
     - 1.499%
     - 1.009%
   * - Drop at 1.25 times, instances 1, 2 and 3
     - 1.697%, 1.331%, 1.477%
     - 0.987%, 0.919%, 1.000%
   * - Drop at 801 ps, committed feed points (55 and 44)
     - 1.20% (run 027)
     - 1.17%
   * - Power at 1.25 times
     - 10.888 mW
     - 10.744 mW
   * - Global route overflow (first routes)
     - 0 (163 tracks on 113 edges)
     - 0 (105 tracks on 80 edges)
   * - M6 global-route resources, usage
     - 177,114, 11.57%
     - 163,668, 10.86%
   * - Router violations, sign-off routing
     - 0, pass (run 027)
     - 0, pass
   * - Insertion max at SS, routed (placed)
     - 296.4 ps (316.9)
     - 291.4 ps (313.2)
   * - Skew at SS, routed
     - 35.3 ps
     - 29.2 ps
   * - West and east port spread at SS, routed
     - 1.5 ps
     - 11.3 ps
   * - Setup and hold at 801 ps, flow's final report
     - +20.4 ps, +4.8 ps
     - +9.2 ps, +5.8 ps
   * - Setup and hold at 801 ps, sign-off
     - +27.2 ps, +1.1 ps (run 027)
     - +16.5 ps, +3.7 ps
   * - Cells, cell area, utilization (flow)
     - 34,318, 5,658.3 um2, 56.3%
     - 34,649, 5,704.0 um2, 56.8%

At 1.25 times the current the worst rail of the row is now 1.01%, at
instance 0. That is 0.34 points under the aim of 1.35%, and it leaves
0.49 points of the limit for the grade's own layout. The drop at 801 ps
with the committed feed points fell only from 1.20% to 1.17%, because
those points sit on the old straps alone. The added straps help only
where the chip's straps are joined to them, so the grade's feed points
must be written from its own layout by ``scripts/power_sources.py``.

Sign-off's worst setup path moved to a lane 0 compressor path
(``g_lane[0].u_compress.abs_q[1]`` to ``magnitude[8]``, +16.5 ps at SS),
where the launching register's clock arrives 39 ps after the capturing
one. The west port registers see 280.9 ps and the east ones 269.7 ps at
SS. Both changes come with the rebuilt tree, since the flow's timing
does not see the grid's resistance, and both stay inside their limits at
801 ps. The clock trunk keeps its three steps and 100.9 um. The router
warned twice where release 1.1 had no warning. The 1.2 um stub from the
``clk`` pin to the first trunk buffer, inside the die margin, now dips
to M3 and M4 for 0.2 um, below the trunk's layers, and 0.6 um of one
net's wire keeps the default width near pins in place of its rule.

Sign-off's routing check found no open among 35,124 signal nets, so every
signal pin is reached, and the grid check passed. Its DRC check passed
on its default 36 windows with no violation. The unjudged markers rose
from 10,074 in 10 rules to 10,177 in 11 rules, mostly V5.M6.AUX.2 at the
added vias (1,230 to 1,351). The new class, M4.S.4, has 3 markers
beside M2 rails under unchanged M5 straps (x 33.83 and 76.93 um), where
M4.S.3 has markers too, in both layouts.

The hand-off LEF (``make views-asap7``) differs from the committed one
only in the supply pins. Each of ``VDD`` and ``VSS`` now has 21 M6
rectangles in place of 11, all 91.8 um long and 0.288 um tall. The added
VDD rectangles start at 6.849 um and the added VSS ones at 7.233 um,
every 10.8 um. The signal pins, the obstructions, the outline and the
die are unchanged.

Not run
-------

A full sign-off run of the candidate was not made. Its checks ran alone
(slack, ir, power, drc, routing, grid, antenna), and the rebuilt views
differ from the committed ones by design, so ``rebuilt`` would fail at
this level. DRC ran only on the default windows. The drop at 801 ps with
feed points on all 21 straps was not measured. An M6 pitch of 7.2 um,
estimated at about 1.3%, was not built, because it moves two of every
three straps and, at the same offset, puts a VSS strap on the trunk's M6
track at 37.84 um. The timing changes were not separated from layout
noise with other seeds. IHP was checked only at the grid stage, where its
DEF equals release 1.1's. ``make pair`` and the row analysis at the
grade's own period and layout remain for the grade.
