Clock trunk and tree
====================

The clock tree is built in two steps. A trunk of three buffers (ASAP7,
``BUFx16f`` LVT, 98 um) or five (IHP, ``sg13g2_buf_16``, 1,188 um) is
placed on the line from the ``clk`` pin at the south-west corner to the
centre of the core, and its nets get a wide, spaced routing rule on the upper
layers (M5 and M6, Metal3 and Metal4). Every sink of ``clk`` is moved to the
last trunk net, and the tree builder then works below it with every net
listed: the tap, the outputs of the 160 clock gates and ``pclk``.

The first tree was built in one call with all nets listed. The builder
balanced the clock gates as if they were registers, so each gated register
came a gate and a branch later than the free ones. The ASAP7 analysis script
split the arrivals by kind (SS, placement estimates)::

  gated n=4416 min 311.4 p10 319.3 med 325.8 p90 333.8 max 351.4
  free  n=3503 min 244.7 p10 246.0 med 247.6 p90 249.2 max 250.9
  ICG CLK min 245.4 max 250.8

The builder only counts the delay behind a gate once that branch exists. The
step now builds the gated branches first and the tree above them in a second
call, which balanced the two kinds. Global placement had also left the gates
up to 50 um (ASAP7) from the centre of the registers they clock, so each gate
is now moved to that centre and legalized before the tree is built. After
that every gate sits at the same depth, four cells below the trunk tap, and
within 3.5 um of the centre of its registers.

.. list-table:: ASAP7 at SS, placement estimates, from ``scripts/clock_report.tcl``
   :header-rows: 1

   * - Tree
     - Insertion max (ps)
     - Skew (ps)
     - Port spread (ps)
   * - One call
     - 351.4 (FAIL, limit 350)
     - 106.7 (FAIL, limit 80)
     - 1.6
   * - Gated branches first
     - 291.7
     - 23.1
     - 3.4
   * - Gates moved beside their registers, then gated branches first
     - 275.0
     - 16.8
     - 4.2

The RTL changed slightly between these trials and the figures below (7,919
``clk`` registers then, 7,885 now). After the tree, setup and hold are
repaired at both corners with the constraints read again, so that port
budgets count from the mean arrival. The hold margin is 5 ps on ASAP7 and
0.03 ns on IHP.

.. list-table:: After the tree and its repair (``4_3_clock_repair``), placement estimates
   :header-rows: 1

   * - Figure
     - ASAP7 SS / TT / FF (ps)
     - IHP slow / typ / fast (ns)
   * - Insertion max
     - 275.8 / 209.2 / 172.7
     - 2.084 / 1.452 / 1.095
   * - Insertion mean
     - 264.1 / 199.8 / 164.4
     - 2.025 / 1.387 / 1.022
   * - Skew
     - 18.6 / 17.5 / 17.4
     - 0.126 / 0.131 / 0.132
   * - West capture to east feedthrough
     - 0.6 / 1.0 / 1.0
     - 0.002 / 0.001 / 0.004
   * - Clock tree cells and area added
     - 318 cells, 150 um2
     - 1,489 cells, 53,600 um2

IHP's tree costs 6% of the cell area, because its fanout limit of 8 binds the
clusters too. The tree step takes IHP from 59.7% to 63.6% utilization.

The clock report was seen to fail on bad input. With ``CLOCK_LIMITS="port_spread
0.1 skew 10"`` it gave ``clk skew 16.71 ps limit 10 FAIL`` and exit 1, with
``WEST_REGISTERS="u_input.no_such_register*"`` it gave ``ERROR west stream
registers u_input.no_such_register* match no cell`` and exit 2, and an unknown
corner or a missing DEF also ended with exit 2.

Not checked here: the tree after routing (see the routing record) and
sign-off's own clock check.
