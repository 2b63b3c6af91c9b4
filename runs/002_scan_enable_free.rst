Scan enable freed in the functional mode
========================================

The functional constraints hold ``scan_en`` at 0 by case analysis. The layout
flow first released it after reading them, so that the shift paths into the
scan inputs would be timed and later get hold repair.

Global placement then missed by far on both kits. Every worst path started at
``scan_en``, whose input delay counts from ``clk``, and ended at a ``pclk``
register's scan enable::

  pclk max -72.562 scan_en -> u_apb.core_up_late$_DFF_P_          (ASAP7, ps)
  pclk max -2.324  scan_en -> u_apb.bus_word[5]$_DFFE_PP_          (IHP, ns)

A ``clk`` launch and a ``pclk`` capture have no fixed relation at 801 ps
against 4 ns, so these paths are meaningless in the functional mode. In shift
mode both clocks run at one period and the shift constraints time them.

The flow now keeps the functional constraints as written. The scan inputs are
still timed (their checks do not depend on the enable), and ``scan_en`` gets
its buffer tree from ``repair_design``.

.. list-table::
   :header-rows: 1

   * - Kit
     - Global placement WNS, enable free
     - Global placement WNS, as written
   * - ASAP7
     - -72.5 ps
     - +52.2 ps
   * - IHP
     - -2.324 ns
     - +0.531 ns

Not checked here: hold on the shift paths at the fast corner in the shift
mode, which needs the shift constraints and a built clock tree.
