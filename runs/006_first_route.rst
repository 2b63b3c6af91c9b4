First routed layouts
====================

Both kits now run from the clock tree through global routing, repair on the
global routes, detailed routing, antenna repair, fillers and a final
database with its SPEF and GDS. Signals route on M2 to M6 (ASAP7) and Metal2
to Metal4 (IHP).

Global routing on IHP overflowed with the starting adjustments of 0.65 on
Metal2 and 0.15 on Metal3 and Metal4::

  Metal2          128036         62821           49.07%             0 /  1 /  5
  Metal4          311946        113392           36.35%             0 /  1 /  3
  Total           825849        281769           34.12%             0 /  2 /  8
  [INFO GRT-9011] Tightest area (432.0, 1094.4) (460.8, 1123.2) um: 105% of what detailed routing can fill

All eight tracks lay on the vertical layers over the combiner, where the
median hold registers of all lanes meet. Three variants were routed on the
same placement, and each ended without overflow:

.. list-table:: IHP global route from ``4_3_clock_repair``
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 adjustment
     - Overflow (tracks)
     - Usage
     - Tightest area
   * - 0.65 / 0.15 / 0.15
     - 8
     - 34.1%
     - 105%
   * - 0.5 / 0.15 / 0.15
     - 0
     - 31.9%
     - 103%
   * - 0.55 / 0.15 / 0.1
     - 0
     - 31.9%
     - 104%
   * - 0.45 / 0.2 / 0.1
     - 0
     - 31.1%
     - 103%

The flow takes 0.5, 0.15 and 0.15, the variant nearest the starting point.
ASAP7 routes at 0.25 on every layer with 21% usage and no overflow, so its
adjustment was left as it was.

The first ASAP7 route wrote the whole trunk (96 um) as taper::

  [WARNING DRT-9973] Wires of wide rules on M5 M6 keep the least width and are
  written as taper, without the rule's spacing, since the cuts under them have
  to be as wide as the metal, or the layer's table of widths lacks theirs.

The width tables of M5 and M6 allow 0.024, 0.12, 0.216 um and so on (M5) and
0.032, 0.16, 0.288 um (M6), so a double width does not exist there. The trunk
rule now takes 0.12 um on M5 and 0.16 um on M6, at the 0.072 um spacing that
wide wires need on both, and no trunk wire is tapered. On IHP the rule is
double width and double spacing (0.4 um and 0.42 um on Metal3 and Metal4).

.. list-table:: Routed results (flow's own report, extracted parasitics)
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Cells, cell area after routing
     - 35,571, 5,827.8 um2
     - 46,045, 894,385 um2
   * - Utilization after routing (taps in, fillers out)
     - 61.1%
     - 63.9%
   * - Setup WNS, TNS at the slow corner
     - +21.2 ps, 0
     - +0.406 ns, 0
   * - Setup WNS at the fast corner
     - +237.8 ps
     - +1.778 ns
   * - Hold WNS at the fast corner, at the slow corner
     - +6.5 ps, +26.0 ps
     - +0.061 ns, +0.210 ns
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0 (5th of 8 iterations)
     - 0
   * - Antenna violations
     - none (no rules in the kit)
     - 2 on global routes, mended by 2 diodes; 0 after detailed routing
   * - Signal wire length
     - 148,030 um
     - 2,149,859 um

.. list-table:: Clock report after routing (``6_2_final`` with its SPEF)
   :header-rows: 1

   * - Figure
     - ASAP7 SS / TT / FF (ps)
     - IHP slow / typ / fast (ns)
   * - Insertion max
     - 255.9 / 191.2 / 156.4
     - 1.808 / 1.160 / 0.790
   * - Insertion mean
     - 242.0 / 180.2 / 146.8
     - 1.747 / 1.117 / 0.763
   * - Skew
     - 21.4 / 17.6 / 17.2
     - 0.151 / 0.101 / 0.063
   * - West capture to east feedthrough
     - 2.4 / 1.8 / 1.5
     - 0.002 / 0.001 / 0.000
   * - ``pclk`` insertion max, skew
     - 67.8 and 1.6 / 49.5 and 1.4 / 39.7 and 1.5
     - 0.431 and 0.003 / 0.274 and 0.002 / 0.187 and 0.002

Setup on IHP read +0.061 ns on the first global routes, after +0.496 ns on
placement estimates, and repair on the global routes brought it back to
+0.301 ns before detailed routing. Each layout step takes seconds on both
kits; a whole build from the RTL takes about 4 minutes (ASAP7) and 2.5
minutes (IHP) on four threads each.

Not checked here: sign-off's extraction and timing, DRC and LVS of the GDS,
and IR drop (see the sign-off record).
