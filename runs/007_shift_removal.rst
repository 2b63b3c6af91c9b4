Reset removal in the shift mode
===============================

The first routed ASAP7 layout was timed by sign-off in both modes
(``--only slack,electrical,clocks,sdc,constrained,placement,routing,antenna``).
Every functional check passed, and the shift mode missed removal at the APB
reset synchronizer at every corner::

  fail removal/shift/SS: -0.022481 ns (at least 0), preset_n to u_apb.u_reset_sync.stages[0]$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 0.04491 ns in all
  fail removal/shift/TT: -0.019743 ns (at least 0), preset_n to u_apb.u_reset_sync.stages[0]$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 0.03942 ns in all
  fail removal/shift/FF: -0.01879 ns (at least 0), preset_n to u_apb.u_reset_sync.stages[0]$_DFF_PN0_/RESETN; 2 of 6 endpoints miss, by 0.03751 ns in all

In the shift mode ``preset_n`` reaches the clear pins of both synchronizer
stages through its input buffer alone (25 ps), with a minimum input delay of
0 from the mean ``pclk`` arrival, against 30.5 ps of removal time. The
functional constraints take hold and removal from the resets off, so the
flow, which timed only the functional mode, never saw these paths.

The flow now has a step after the clock repair that reads the shift
constraints alone and repairs hold at both corners with the same margin.
It found six endpoints on ASAP7 (worst -15.2 ps at the fast corner on
placement estimates), and added 26 buffers and resized 217 cells. On IHP
seven endpoints lay inside the 0.03 ns margin (worst +0.028 ns), which took 2
buffers and 5 resized cells.

.. list-table:: ASAP7 shift mode, sign-off's timing on extracted parasitics
   :header-rows: 1

   * - Corner
     - Worst removal or hold before (ns)
     - Worst hold after (ns)
   * - SS
     - -0.0225
     - +0.0249
   * - TT
     - -0.0197
     - +0.0132
   * - FF
     - -0.0188
     - +0.0053

The layout after the fix was routed from a slightly newer RTL, so the two
columns are not the same netlist. The gated registers are still untimed in
the flow's shift session, because a clock gate whose test enable is held at
1 passes no edge in the timer. Sign-off times them, and found no miss there.
