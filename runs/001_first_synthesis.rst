First synthesis
===============

The full-size RTL (``TAPS`` = 48) was synthesized for both kits at the slow
corner, with every register of the RTL kept. ASAP7 takes LVT and RVT cells,
IHP its slow library alone.

.. list-table::
   :header-rows: 1

   * - Kit
     - Run
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated WNS
   * - ASAP7
     - first, medium effort
     - 30,953
     - 7,980
     - 4,699.5
     - -344 ps
   * - ASAP7
     - current RTL, high effort
     - 32,100
     - 7,980
     - 4,819.2
     - 0 ps
   * - IHP
     - first, medium effort
     - 39,450
     - 7,980
     - 686,799.9
     - -1.70 ns
   * - IHP
     - current RTL, high effort
     - 39,491
     - 7,980
     - 688,461.5
     - +0.01 ns

The plan expects about 45,000 placed cells on ASAP7 and 33,000 on IHP. After
scan, repair and detailed placement the counts are 33,724 and 44,024 (run
004), so ASAP7 lands a quarter under its estimate and IHP a third over it.
Both kits keep 7,980 registers, against the plan's estimate of 6,900.
Whether ``TAPS`` stays at 48 is left to the integration.

The first run's miss was not logic. The functional constraints had no bound on
the crossings between ``clk`` and ``pclk`` yet, so synthesis timed the bridge
as a synchronous path (``u_apb.bus_word`` to ``u_regs.bus_rdata``, -344 ps on
ASAP7) and then relaxed the whole clock to it. The constraints gained
``set_max_delay -ignore_clock_latency`` bounds on both crossings, and a false
path from ``preset_n`` to ``apb_ready``, before the placement runs. The high
effort of synthesis took 12 s a kit and was kept.

Left open: the slowest core stages are the accumulator add (S3) and the
magnitude (S5), 17 and 16 cells deep on ASAP7 after placement (27 and 26 on
IHP), against the plan's budget of about 13 gate levels. They meet timing
after placement (run 004), so no RTL change is asked for yet.
