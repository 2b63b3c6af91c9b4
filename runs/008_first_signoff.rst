First sign-off of the routed layouts
====================================

Both routed layouts went through a whole sign-off run, one kit at a time,
with a configuration that differs from the committed one only in
``files.def`` (``build/KIT/6_2_final.def``). The synthesized netlist stays
``build/KIT/1_synth.v`` and the GDS is ``build/KIT/final.gds``, streamed
by KLayout with the platform's layer map and the kit's cells as instances.

Every check of the layout passed on both kits: placement, grid, routing,
antenna, clocks, electrical, slack in both modes at every corner, parasitics,
corners, power, IR drop, DRC and LVS, with equivalence, the RTL comparison
and gate-level simulation of the final netlist. What the runs still list as
failures are rows of the pending list under which nothing fails any more::

  FAIL  routing      6 of 7 items passed, 320 s
          fail pending/*: nothing fails under the pending row sts_corr_*:routing: remove the row

and two items of other kinds. On ASAP7 one timing exception of the
functional constraints matched no path::

  OPEN  exceptions   2 of 3 items passed, 314 s
          fail paths: 1 of 15 exceptions match no path in any mode: set_false_path at constraints/sts_corr_asap7_func.sdc:96

That false path, from ``preset_n`` to ``apb_ready``, was then taken out of
the constraints. The ASAP7 layout was built again from them and passed a
second whole run with the same figures and no failing item of its own. On
both kits ``record`` stays open because
``runs/signoff.csv`` has no row yet; it is written by a run with
``--record`` once the configuration names the routed files.

.. list-table:: Sign-off figures (first whole run of each kit)
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Setup slack, worst over modes and corners
     - +24.0 ps (func, SS)
     - +0.403 ns (func, slow)
   * - Hold slack, worst over modes and corners
     - +5.3 ps (shift, FF)
     - +0.064 ns (func, fast)
   * - Clock latency, skew
     - 222 ps, 19.3 ps
     - 1.746 ns, 0.150 ns
   * - Port register skew
     - 5.5 ps
     - 0.067 ns
   * - Clock pin slew at typical
     - 26.9 ps
     - 52.7 ps
   * - Router violations, DRC violations
     - 0, 0 (10,740 markers of rules that stock blocks break too)
     - 0, 0
   * - IR drop
     - 1.03% (limit 1.5%)
     - 0.12% (limit 1.0%)
   * - Power
     - 15.6 mW
     - 66.8 mW
   * - Utilization, cell area
     - 61.1%, 5,827.9 um2
     - 63.9%, 894,396 um2
   * - Run time with ``-j 8``
     - 8 min
     - 14 min

The flow's own figures after routing agreed with sign-off's within 3 ps of
setup and 1.2 ps of hold on ASAP7 (+21.2 ps and +6.5 ps), and within 4 ps and
2 ps on IHP (+0.406 ns and +0.061 ns).

Not checked: the IR drop was computed with the supplies fed over all the
block's top pins, since the configuration gives no feed points at the chip's
strap pitch. DRC density rules are off in the configuration, and ASAP7's DRC
ran on 36 of the die's 110 windows. IHP's DRC ran with the extra rules.
