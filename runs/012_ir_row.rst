IR drop across an ASAP7 row
===========================

The feed points of runs 009 to 011 put the chip's M7 straps at one offset
from the block's corner. In a row of four ASAP7 instances the instance
pitch (93.96 um) is not a multiple of the straps' pitch for each net
(21.6 um), so instance k meets them shifted by -k times 93.96 um, modulo
21.6 um. ``scripts/power_sources.py`` now takes that shift, and ``make
ir-row`` writes the feed points of instances 1 to 3 and runs sign-off's
``ir`` check on the routed layout of run 011 with each (``--only ir``, a
configuration of its own in ``build/ir_row/`` for each instance)::

  ir row: instance 1, straps shifted 14.04 um, drop 1.44%: PASS  ir           2 of 2 items passed, 374 s
  ir row: instance 2, straps shifted 6.48 um, drop 1.17%: PASS  ir           2 of 2 items passed, 352 s
  ir row: instance 3, straps shifted 20.52 um, drop 1.33%: PASS  ir           2 of 2 items passed, 374 s

.. list-table::
   :header-rows: 1

   * - Instance
     - Shift
     - VDD and VSS feed points
     - Drop
   * - 0 (run 011)
     - 0
     - 55 and 44
     - 1.35%
   * - 1
     - 14.04 um
     - 44 and 44
     - 1.44%
   * - 2
     - 6.48 um
     - 44 and 55
     - 1.17%
   * - 3
     - 20.52 um
     - 55 and 44
     - 1.33%

Every instance stays under the block's share of 1.5%. The worst is
instance 1, where both nets get four feed points on each M6 strap. The
margin there is 0.06 points, so a chip with a coarser strap pitch would
need a denser block grid. The signed-off configuration keeps the
unshifted feed points. Instances beyond four repeat these shifts only
approximately, and were not analysed.
