Lanes as columns
================

With the lanes left free, global placement set them down as blobs about four
lanes across and four high, in rough west-to-east order. Lanes 1, 2, 11 and
15 sat at the north edge with their clip stage at 70 to 100 um (ASAP7) above
the south pins, and the sample capture registers were spread over the whole
die instead of along the south edge. Timing still closed, but the south bus
then crosses the die, against the floorplan of one column a lane.

The flow now fences each lane during global placement alone. A lane owns its
own registers and every cell whose output feeds no other lane or unit, found
from the input cones of its registers. The fences are columns of one
sixteenth of the core, between a south band of 8% of the height (capture and
control) and a north band of 18% (combiner, registers, bus). After the first
pass the fences are dropped and the placement is relaxed from where it stands
(``global_placement -incremental``), so that clock and repair buffers can go
anywhere later.

.. list-table::
   :header-rows: 1

   * - Kit
     - Placement
     - Global HPWL (um)
     - Placed WNS
     - Placed cell area (um2)
   * - ASAP7
     - free
     - 111,052
     - +34.0 ps
     - 5,544.4
   * - ASAP7
     - fenced
     - 147,184
     - +49.0 ps
     - 5,601.4
   * - ASAP7
     - fenced, then relaxed
     - 120,475
     - +33.3 ps
     - 5,546.0
   * - IHP
     - free
     - 1,523,924
     - +0.497 ns
     - 833,918
   * - IHP
     - fenced
     - 2,942,392
     - +0.524 ns
     - 843,017
   * - IHP
     - fenced, then relaxed
     - 1,762,989
     - +0.629 ns
     - 838,966

Fences alone cost a third more wire on ASAP7 and nearly double on IHP, where
only Metal2 to Metal4 carry signals. Relaxing keeps the lanes in order, each
a column from its south pins to the combiner, and gives back most of it (8%
and 16% over free), as the placed pictures show. Fences of
type INCLUSIVE, EXCLUSIVE and SUGGESTED all kept every other cell out in this
placer (GPL-0301 with the lane registers alone fenced), which is why the
lanes' logic is fenced with them.

The RTL changed between these runs, so the WNS figures compare placements
of slightly different netlists. Wire length at global routing is not checked
yet.
