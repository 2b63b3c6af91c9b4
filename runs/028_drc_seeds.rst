ASAP7 DRC over the whole die, release 1.1
=========================================

Sign-off runs ASAP7's deck on 36 of the die's 120 windows, drawn by its
seed. On release 1.1's layout (commit 8b865b2, the layout of runs 026 and
027) the drc check ran alone with 26 more seeds, three or four at a time,
from the working checkout whose layout equals the release run's byte for
byte::

  signoff run signoff/sts_corr_asap7.toml --only drc --seed N -j 3 --out DIR

Every run passed its three items (GDS wires, GDS cells, deck), with no
violation.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Violations
     - Markers in rules that stock blocks break too, not judged
   * - default (run 027)
     - pass
     - 0
     - 10,074 in 10 rules
   * - 2
     - pass
     - 0
     - 9,570 in 9 rules
   * - 3
     - pass
     - 0
     - 9,635 in 8 rules
   * - 4
     - pass
     - 0
     - 10,335 in 10 rules
   * - 5
     - pass
     - 0
     - 9,577 in 12 rules
   * - 6
     - pass
     - 0
     - 9,461 in 9 rules
   * - 7
     - pass
     - 0
     - 9,996 in 10 rules
   * - 8
     - pass
     - 0
     - 9,299 in 9 rules
   * - 9
     - pass
     - 0
     - 9,993 in 9 rules
   * - 10
     - pass
     - 0
     - 9,775 in 9 rules
   * - 11
     - pass
     - 0
     - 10,117 in 10 rules
   * - 12
     - pass
     - 0
     - 10,367 in 11 rules
   * - 13
     - pass
     - 0
     - 9,931 in 9 rules
   * - 14
     - pass
     - 0
     - 9,866 in 11 rules
   * - 15
     - pass
     - 0
     - 9,835 in 9 rules
   * - 16
     - pass
     - 0
     - 10,103 in 10 rules
   * - 17
     - pass
     - 0
     - 10,015 in 9 rules
   * - 18
     - pass
     - 0
     - 9,869 in 10 rules
   * - 19
     - pass
     - 0
     - 10,028 in 9 rules
   * - 20
     - pass
     - 0
     - 9,665 in 12 rules
   * - 21
     - pass
     - 0
     - 9,898 in 9 rules
   * - 22
     - pass
     - 0
     - 10,010 in 10 rules
   * - 23
     - pass
     - 0
     - 9,980 in 10 rules
   * - 24
     - pass
     - 0
     - 10,016 in 12 rules
   * - 25
     - pass
     - 0
     - 10,154 in 9 rules
   * - 26
     - pass
     - 0
     - 10,377 in 10 rules
   * - 27
     - pass
     - 0
     - 9,626 in 12 rules

The windows were placed in the grid of 10 columns by 12 rows (9.40 x
9.36 um) by the median centre of the shapes on the four routing layers of
each window's clip, with a short KLayout session (not committed). On
release 1.0's layout that placement gave the 119 windows of run 021, the
same count. Here seeds 2 to 15 covered 117 windows, and
seeds 16 to 27 and the default draw added none. Three windows, counted from 0 at the
south-west, were drawn by no seed and are unchecked: column 0 and column
9 of row 7 (the west and east edges at y 65.5 to 74.9 um) and column 8 of
row 11 (under the north pins, as on release 1.0's layout). No seed was
searched for them, because the draw is the command's own.
