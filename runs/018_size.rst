Size against the estimates
==========================

The specification's estimates were about 45,000 placed cells on ASAP7 and
33,000 on IHP. With ``TAPS`` at 48 the routed layouts hold 35,866 and
45,864. This run measured where the cells come from, to replace the
estimates in the plan (its Size section) with counts.

``make cell-count`` (``scripts/cell_count.tcl``) counts the placed cells of
each layout step's DEF, without taps, end caps and filler, and sums their
areas from the kits' LEF sizes. On the layouts of run 019 it gave::

  CELLS: synthesis                     32296 placed,     4821.2 um2
  CELLS: scan flop swap                32296 placed,     5399.6 um2,    +0 cells,    +578.4 um2
  CELLS: global placement              33282 placed,     5513.1 um2,  +986 cells,    +113.5 um2
  CELLS: clock tree                    33969 placed,     5693.5 um2,  +322 cells,    +144.0 um2
  CELLS: repair after the tree         35491 placed,     5799.0 um2, +1522 cells,    +105.5 um2
  CELLS: final                         35866 placed,     5836.3 um2,    +0 cells,      +0.0 um2

  CELLS: synthesis                     39498 placed,   686676.0 um2
  CELLS: scan flop swap                39498 placed,   801839.6 um2,    +0 cells, +115163.6 um2
  CELLS: global placement              43200 placed,   828520.4 um2, +3702 cells,  +26680.8 um2
  CELLS: clock tree                    45522 placed,   887238.0 um2, +1463 cells,  +52639.4 um2
  CELLS: repair after the tree         45383 placed,   888118.0 um2,  -139 cells,    +880.0 um2
  CELLS: final                         45864 placed,   894343.2 um2,    +0 cells,      +0.0 um2

The final counts and areas equal sign-off's ``placed_cells`` and
``cell_area_um2`` of run 019.

The cells of the synthesized netlists were grouped by function from the
cell names of the floorplan DEF (one ``awk`` pass, not committed):

.. list-table::
   :header-rows: 1

   * - Cells
     - ASAP7
     - IHP
   * - AND-OR compound cells
     - 12,718
     - 14,306
   * - Flops
     - 7,946
     - 7,946
   * - Inverters
     - 7,107
     - 5,768
   * - NAND, NOR, AND, OR
     - 2,561
     - 8,902
   * - XOR, XNOR
     - 924
     - 1,535
   * - Full adders, majority
     - 870
     - none in the library
   * - Buffers
     - 0
     - 868
   * - Clock gates, ties, multiplexers
     - 170
     - 173

Two one-off timer sessions on the final DEF files gave the rest. Of the
nets that the hold buffers of ASAP7 drive, 1,134 end at a scan input (SI),
246 at a data input, 37 at a logic input and one at a scan enable. On IHP
the placed scan netlist (``2_4_scan_swap.def``) holds 187 nets with more
than eight loads: ``scan_en`` (8,094), the tie of the flops' unused reset
pins (7,942), ``clk`` (3,629), ``pclk`` (61) and 183 nets of 36 loads or
fewer.

A trial synthesis with ``TAPS`` at 32 ran in a scratch clone of commit
9d829e7, with ``set taps 32`` in ``flow/design.tcl`` and ``make
asap7-synth ihp-synth``. It was not placed.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - ASAP7, 48 taps
     - ASAP7, 32 taps
     - IHP, 48 taps
     - IHP, 32 taps
   * - Cells
     - 32,296
     - 27,919
     - 39,498
     - 32,504
   * - Flops
     - 7,946
     - 6,338
     - 7,946
     - 6,338

At 32 taps the netlists keep 86% (ASAP7) and 82% (IHP) of their cells. With
the layout growth measured above (11% and 16%), ASAP7 would land near
31,000 placed cells and IHP near 37,700, which is an estimate and was not
run. ``TAPS`` stays 48, for the reasons in the plan's Size section.
