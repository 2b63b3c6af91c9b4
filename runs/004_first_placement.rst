First placement
===============

Both kits ran from the full-size RTL through synthesis, floorplan, pins,
power grid, scan swap, global placement, scan stitching, repair and detailed
placement, with the functional constraints as written. Timing is at the slow
corner (ASAP7 SS 0.63 V 100 C, IHP slow 1.08 V 125 C) on placement
estimates, ideal clocks, scan flops and clock gates in place, 5% derates and
the specification's uncertainty. Hold is at the fast corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Synthesized cells, area
     - 32,100, 4,819 um2
     - 39,491, 688,462 um2
   * - Placed cells, area (no taps)
     - 33,724, 5,566 um2
     - 44,024, 838,966 um2
   * - Registers, scan chains
     - 7,980, 8 x 989/990 on ``clk`` and 55 on ``pclk``
     - 7,980, the same
   * - Die, core
     - 91.476 x 109.620 um, 89.316 x 107.460 um
     - 1,101.12 x 1,323.00 um, 1,080.96 x 1,300.32 um
   * - Utilization, taps included
     - 58.4%
     - 59.7%
   * - Setup WNS, TNS
     - +44.8 ps, 0
     - +0.629 ns, 0
   * - Target WNS
     - -40 ps
     - -0.27 ns
   * - Hold WNS (ideal clocks)
     - +1.2 ps
     - +0.069 ns
   * - SLVT share
     - 0% (repair did not need it)
     - none in the kit
   * - Slew, load, fanout misses
     - 0
     - 0 (fanout limit 8)
   * - Time, clean build through stitching
     - 28 s
     - 33 s

The outline is derived from the synthesized area with a growth of 1.15
(ASAP7) and 1.18 (IHP). ASAP7 grew by 1.155 to detailed placement, as
expected. IHP grew by 1.218, mostly from the scan flops (63.5 against 49.0
um2 each), so it already stands at 59.7% before the clock tree.

Worst path into each stage (slack, cells on the path):

.. list-table::
   :header-rows: 1

   * - Stage
     - ASAP7
     - IHP
   * - S1 capture
     - +221.5 ps, 0
     - +0.960 ns, 0
   * - S2 clip
     - +51.3 ps, 11
     - +0.766 ns, 16
   * - S3 accumulate
     - +48.5 ps, 17
     - +0.667 ns, 27
   * - S4 absolute values
     - +54.6 ps, 11
     - +0.650 ns, 15
   * - S5 magnitude
     - +44.8 ps, 16
     - +0.678 ns, 26
   * - S6 log code
     - +131.1 ps, 10
     - +1.485 ns, 9
   * - S7 history
     - +335.2 ps, 4
     - +1.560 ns, 10
   * - S8-S9 median
     - +105.4 ps, 8
     - +0.635 ns, 13
   * - S10-S11 peak
     - +55.7 ps, 12
     - +0.629 ns, 20
   * - S12-S13 first tap
     - +85.9 ps, 14
     - +0.729 ns, 26
   * - S14 result
     - +217.6 ps, 6
     - +1.199 ns, 6
   * - Control and registers
     - +137.7 ps, 8
     - +0.837 ns, 10
   * - Stream feedthrough
     - +334.9 ps, 0
     - +1.846 ns, 0

The S3 paths start at the per-lane control copy ``u_ctrl.lane_first`` and run
through the group select into the 18-bit add. The S5 paths run from
``u_compress.abs_*`` through the larger-plus-quarter sum. Both are deeper than
the plan's 13 levels but meet the slow corner with 45 ps (ASAP7) and 0.67 ns
(IHP) to spare, before the clock tree's skew.

Not checked yet: clock tree, routing, extracted parasitics, hold with real
clocks, the shift mode, the tap rule of sign-off's early run (no sign-off
configuration exists yet), and IR drop on the grid.
