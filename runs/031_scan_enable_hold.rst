Scan enable buffered at its pin
===============================

This run was made on commit 9cda8a3 (release 1.1's design and layout
flow) with the flow change below applied, before it was committed, at four
layout threads.

Release 1.1's ASAP7 block signed off with +1.1 ps of hold (run 027). The
worst hold path lay in the shift mode at FF, from the ``scan_en`` pin to
the scan enable of ``u_regs.dropped[2]``, and its three neighbours were
within 1.1 ps of it::

  hold/shift/FF 0.001077 ns (at least 0), scan_en to u_regs.dropped[2]$_DFFE_PP_/SE
  hold/shift/SS 0.021063 ns (at least 0), scan_en to u_regs.dropped[1]$_DFFE_PP_/SE

Cause
-----

The functional constraints hold ``scan_en`` at 0 by case analysis, and
``buffer_ports`` leaves such inputs out, so the pin got no input buffer
and its own net stayed the root of the enable tree. That tree was built by
the timing-driven global placement, which left the four flops nearest the
pin (``u_regs.dropped[1]`` to ``[4]``, about 6 um from it) on the root.
After the repair step the pin's net drove 9 pins, 4 of them scan enables.

The shift constraints give ``scan_en`` a minimum input delay of 0 from the
mean ``clk`` arrival, and these flops are clocked about 20 ps after it at
FF, so their enable arrived with the pin's wire alone. The shift-mode hold
repair (placement parasitics) found them 24.9 ps short and put one delay
cell in front of each group::

  0 |  0 | 0 | 0 | +0.0% | -24.945 | -113.259 | u_regs.dropped\[2\]$_DFFE_PP_/SE

That repair aims at the 5 ps margin and is not repeated on global routes,
because the repair there reads the functional constraints, in which the
enable is constant. On the routed layout the paths read +5.4 ps in the
flow's own extraction and +1.1 ps at sign-off, whose capture clock came
2.7 ps later and whose delay cell was 2.2 ps faster.

Fix
---

The repair step now puts a buffer on ``scan_en`` with ``insert_buffer``
right after ``buffer_ports``, and moves every flop and clock gate left on
the buffer's output net behind a second buffer of its own. Every scan
enable is then at least two cells from the pin. The kit settings name the
cell (``enable_buffer``, ``BUFx2_ASAP7_75t_R`` on ASAP7). The step fails
when the pin drives more than its input buffer, or the root anything but
buffers, after ``repair_design``. That check was seen to fail on a copy of
the step without the second buffer::

  FLOW: scan_en drives 1 pins directly, and its root 9 pins, 4 of them no buffer
  Error: repair.tcl, 56 scan_en must drive its input buffer alone, and the root its tree's buffers alone

With the change the repair step reports::

  FLOW: scan_en: input buffer scan_en_input1507, 4 pins moved off its root
  FLOW: scan_en drives 1 pins directly, and its root 6 pins, 0 of them no buffer

After the clock tree and its repair, and before any shift-mode repair, the
worst path from ``scan_en`` was +13.5 ps at FF on placement parasitics,
where release 1.1 had -24.9 ps. The shift-mode hold repair then found only
the two removal ends at the APB reset synchronizer short (-15.1 ps). It
still added one delay cell (``hold2478``) between the pin and the input
buffer, which it counts as margin in hand, and this adds 12.5 ps to every
enable path. ``make scan-enable-asap7`` (flow's extraction) now reads::

  scan enable: the pin's net drives 1 pins: hold2478/A (HB1xp67_ASAP7_75t_R)
  scan enable: worst hold slack 72.0972 ps at u_combine.g_copy[7].lane_copy[20]$_DFFE_PP_/SE
  scan enable: worst hold slack 25.5287 ps at u_combine.g_copy[7].lane_copy[20]$_DFFE_PP_/SE

The first line is new in ``scripts/scan_enable.tcl``, and on release 1.1's
layout it lists the 7 pins of the pin's net (four tree buffers and three
delay cells).

Results
-------

Sign-off ran ``--only slack`` on the rebuilt layout, and passed 39 of 39
items. The worst ``scan_en`` paths below are the smallest hold slack of any
endpoint that starts at ``scan_en`` in sign-off's ``sta.tsv`` of the shift
mode.

.. list-table:: ASAP7, release 1.1 (run 027) and this run
   :header-rows: 1

   * - Figure
     - Run 027
     - This run
   * - Sign-off hold, shift, FF
     - +1.1 ps (``scan_en``)
     - +5.7 ps (``apb_wdata[7]`` to ``u_apb.bus_wdata[7]``)
   * - Sign-off hold, shift, SS
     - +21.1 ps (``scan_en``)
     - +26.2 ps (a scan input)
   * - Sign-off, worst path from ``scan_en``, FF, TT, SS
     - +1.1, +8.0, +21.1 ps
     - +21.8, +39.8, +72.3 ps
   * - Sign-off, ``u_regs.dropped[1]`` to ``[4]``, FF
     - +1.1 to +2.2 ps
     - +23.6 to +23.8 ps
   * - Sign-off setup, func, SS
     - +27.2 ps
     - +25.7 ps
   * - Sign-off hold, func, FF and SS
     - +4.0 ps, +21.7 ps
     - +5.7 ps, +26.2 ps
   * - Sign-off setup, shift, SS
     - +103.2 ps
     - +105.6 ps
   * - Pins on the pin's net after the repair step
     - 9, 4 of them scan enables
     - 1, the input buffer
   * - Pins on the pin's net, routed
     - 7 (4 tree buffers, 3 delay cells)
     - 1 (a delay cell ahead of the input buffer)
   * - Scan enables behind delay cells alone, routed
     - 4
     - 0
   * - Delay cells for hold, all
     - 577 (44.8 um2)
     - 664 (50.5 um2)
   * - Added at clock repair, shift repair, route repair
     - 369, 9, 199
     - 385, 13, 266
   * - Delay cells on ``scan_en`` paths
     - 3
     - 1
   * - Cells, cell area, utilization (flow's final report)
     - 34,318, 5,658.3 um2, 56.31%
     - 34,371, 5,663.6 um2, 56.36%
   * - Overflow, router violations
     - 0, 0
     - 0, 0

The synthesized and stitched netlists equal release 1.1's, so the layouts
part only from the repair step on. The delay cell count moves with that
alone: a trial with ``BUFx3_ASAP7_75t_L`` as the enable buffer gave 713
delay cells and +14.5 ps of setup in the flow's final report, with no delay
cell on any ``scan_en`` path and the worst of them at +11.2 ps at FF. The
extra cells of this run are on functional and scan input paths, none on
the enable. The 1.4976 GHz grade starts from the ASAP7 settings and runs
the same repair step, so it takes the same buffers.

IHP is unchanged. Its ``scan_en`` paths hold +0.132 ns at the fast corner,
and a trial with ``sg13g2_buf_1`` in both places stopped at global route
with one track of overflow at (547.2, 1137.6) to (554.4, 1144.8) um, on
nets of the median logic that have nothing to do with the enable. IHP's
``enable_buffer`` is therefore empty, and the step leaves the pin as it
was. The rebuilt IHP layout equals release 1.1's (synthesized netlist,
DEFs, SPEF and GDS), ``make scan-enable-ihp`` reads +0.415 ns and
+0.132 ns as in run 027, and sign-off ``--only slack`` passed with setup
+0.367 ns and hold +0.029 ns.

Also run on ASAP7: sign-off ``--only electrical`` (13 of 13 items, no port
meets logic without a buffer), ``--early`` on the placed DEF (lock,
placement, exceptions, constrained, sdc), the floorplan check
(``scripts/check_floorplan.tcl``, every scan flop's enable traced to
``scan_en``) and ``make scan-shift-asap7`` (all 9 chains). Not run: the
rest of sign-off on either kit (clocks, routing, DRC, LVS, power, IR and
the function checks), equivalence (the stitched netlist is release 1.1's),
the views, the two-instance check, and anything on the 1.4976 GHz grade.
