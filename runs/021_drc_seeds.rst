ASAP7 DRC over the whole die
============================

Sign-off runs ASAP7's deck on 36 of the die's 120 windows, drawn by its
seed. The drc check ran alone on the layout of runs 019 and 020 (commit
7e30b0d) with 23 more seeds, four or five at a time::

  signoff run signoff/sts_corr_asap7.toml --only drc --seed N -j 3 --out DIR

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Violations
     - Markers in rules that stock blocks break too, not judged
   * - default (run 020)
     - pass
     - 0
     - 10,052 in 11 rules
   * - 2
     - pass
     - 0
     - 9,857 in 10 rules
   * - 3
     - pass
     - 0
     - 9,953 in 10 rules
   * - 4
     - pass
     - 0
     - 10,306 in 11 rules
   * - 5
     - pass
     - 0
     - 9,625 in 13 rules
   * - 6
     - pass
     - 0
     - 9,589 in 9 rules
   * - 7
     - pass
     - 0
     - 10,395 in 11 rules
   * - 8
     - pass
     - 0
     - 9,604 in 10 rules
   * - 9
     - pass
     - 0
     - 10,170 in 9 rules
   * - 10
     - pass
     - 0
     - 9,888 in 9 rules
   * - 11
     - pass
     - 0
     - 10,277 in 10 rules
   * - 12
     - pass
     - 0
     - 10,035 in 11 rules
   * - 13
     - pass
     - 0
     - 10,406 in 10 rules
   * - 14
     - pass
     - 0
     - 9,960 in 11 rules
   * - 15
     - pass
     - 0
     - 10,115 in 10 rules
   * - 16
     - pass
     - 0
     - 10,112 in 10 rules
   * - 17
     - pass
     - 0
     - 10,262 in 10 rules
   * - 18
     - pass
     - 0
     - 10,214 in 10 rules
   * - 19
     - pass
     - 0
     - 10,065 in 9 rules
   * - 20
     - pass
     - 0
     - 9,753 in 13 rules
   * - 21
     - pass
     - 0
     - 10,499 in 10 rules
   * - 22
     - pass
     - 0
     - 9,863 in 10 rules
   * - 23
     - pass
     - 0
     - 10,223 in 9 rules
   * - 24
     - pass
     - 0
     - 10,046 in 12 rules

Each window is written as a GDS clip. The windows are a grid of 10 columns
by 12 rows, 9.40 x 9.36 um, and a short KLayout session (not committed)
placed each clip in that grid by the centre of its metal. The default
draw and seeds 2 to 5 together covered 95 windows, up to seed 9 110, up to
seed 14 118 and up to seed 19 119. Seeds 20 to 24 added none.
The window in column 8 and row 11, counted from 0 at the south-west
(x 75.2 to 84.6 um, y 103.0 to 112.3 um, under the north pins), was drawn
by none of the 24 seeds and is the one part of the die that the deck has
not checked. No seed was searched for it, because the draw is the
command's own.

Every run passed its three items (GDS wires, GDS cells, deck).
