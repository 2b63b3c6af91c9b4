Scan enable timed in the shift mode
===================================

The functional constraints hold ``scan_en`` at 0 and the shift constraints
held it at 1, so no mode timed the net from the ``scan_en`` pin through its
buffer tree to the scan enable of every scan flop and the test enable of
every clock gate. The capture cycle after a shift, at the tester's clock,
was not timed either. On a tester ``scan_en`` falls before the capture
cycle and rises after it at the shift clock, so its tree must settle within
a shift period.

The shift constraints now leave ``scan_en`` free, under the budget that
they give every port in that mode (30% of the shift period, from the mean
``clk`` arrival), and still hold ``scan_mode`` at 1. The functional
constraints are unchanged, because freeing the enable there times ``clk``
launches into ``pclk`` registers at unrelated periods (run 002).

Sign-off's timing checks (``--only slack,constrained,exceptions,sdc``) on
the routed layouts of run 015, read with the new shift constraints, failed
hold at the scan enable of flops that hang on the ``scan_en`` net next to
its pin::

  fail hold/shift/SS: -0.059161 ns (at least 0), scan_en to u_combine.quad_valid$_DFF_P_/SE; 1 of 24128 endpoints miss
  fail hold/shift/FF: -0.039101 ns (at least 0), scan_en to u_combine.quad_valid$_DFF_P_/SE; 1 of 24128 endpoints miss
  fail hold/shift/fast_1p32V_m40C: -0.007734 ns (at least 0), scan_en to u_combine.g_copy[6].lane_copy[3]$_DFFE_PP_/SCE; 2 of 24128 endpoints miss

At SS the ASAP7 input reached ``u_combine.quad_valid`` 5.6 ps after the
mean ``clk`` arrival of 222.7 ps, and that flop's clock arrived at
269.2 ps. The flow's step of hold repair in the shift mode reads the shift
constraints, so it now saw these paths and repaired them. On ASAP7 it found
5 endpoints (worst -56.8 ps on placement parasitics) and inserted 25
buffers, three of them in front of ``u_combine.quad_valid``. On IHP it
inserted 19 buffers. The whole layout was rebuilt, because every layout
step reads the shift constraints.

.. list-table:: Sign-off's worst slack in the shift mode
   :header-rows: 1

   * - Kit, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ASAP7, SS
     - +109.4 ps
     - +106.5 ps
     - -59.2 ps
     - +23.3 ps
   * - ASAP7, FF
     - +462.7 ps
     - +461.3 ps
     - -39.1 ps
     - +4.5 ps
   * - IHP, slow
     - +0.888 ns
     - +0.919 ns
     - +0.131 ns
     - +0.165 ns
   * - IHP, fast
     - +3.636 ns
     - +3.649 ns
     - -0.008 ns
     - +0.030 ns

The "after" columns are from sign-off on the layouts of run 019. The worst
shift-mode hold paths after the repair are functional paths, the same as in
the functional mode. ``make scan-enable`` reports the worst paths that start
at ``scan_en`` (``scripts/scan_enable.tcl``, with the flow's extracted
parasitics, one session a corner)::

  scan enable: asap7 at the slow corner: reaches 8094 registers and clock gates
  scan enable: worst setup slack 5777.3062 ps at g_lane[13].u_accum.g_group[2].u_gate.u_cell/SE
  scan enable: worst hold slack 36.5248 ps at u_combine.quad_valid$_DFF_P_/SE
  scan enable: asap7 at the fast corner
  scan enable: worst setup slack 6386.9561 ps at g_lane[13].u_accum.g_group[2].u_gate.u_cell/SE
  scan enable: worst hold slack 7.4587 ps at u_combine.quad_valid$_DFF_P_/SE
  scan enable: ihp at the slow corner: reaches 8094 registers and clock gates
  scan enable: worst setup slack 21.6440 ns at g_lane[7].u_clip.level_next[3]$_DFF_P_/SCE
  scan enable: worst hold slack 0.2867 ns at u_combine.g_copy[6].lane_copy[3]$_DFFE_PP_/SCE
  scan enable: ihp at the fast corner
  scan enable: worst setup slack 25.2784 ns at g_lane[7].u_clip.level_next[3]$_DFF_P_/SCE
  scan enable: worst hold slack 0.0649 ns at u_combine.g_copy[6].lane_copy[3]$_DFFE_PP_/SCE

The 8,094 endpoints are the 7,934 scan flops and the 160 clock gates. The
setup slack leaves the tree most of the 7 ns (ASAP7) or 28 ns (IHP) that
the budget allows. The script fails where no path starts at ``scan_en``,
and did so with the functional constraints, which hold it at 0.

Functional-mode figures moved slightly with the rebuilt layout: ASAP7
setup +26.9 to +27.1 ps and hold +5.0 to +4.5 ps, IHP setup +0.505 to
+0.499 ns, hold +0.029 ns unchanged. Placed cells went from 35,865 to
35,866 on ASAP7 and from 45,875 to 45,864 on IHP.
