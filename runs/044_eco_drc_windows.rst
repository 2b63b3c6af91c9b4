ASAP7 DRC windows on the release 1.3 patch
==========================================

Sign-off runs ASAP7's deck on 36 of the die's 120 windows, drawn by its
seed. Release 1.3's whole sign-off runs (041, 042 and 043) drew the same
36 windows on both ASAP7 ECO levels, and those held only part of the
patch: on ``sts_corr_asap7_eco`` 31 of its 39 cells and 11,236 of the
17,699 routed points of the changed nets (sampled every 0.1 um), on
``sts_corr_asap7_1g5_eco`` 32 of 39 cells and 8,434 of 13,983 points.

Here the drc check ran alone with more seeds on each ASAP7 ECO level, four
runs at a time, from the working checkout at commit ca2910a (2026-12-24),
whose layouts equal release 1.3's byte for byte::

  signoff run signoff/sts_corr_LEVEL.toml --only drc --seed N -j 3 --out DIR

``make LEVEL-drc-windows DRC_DIRS="..."`` (``scripts/drc_windows.py``)
then placed each run's window clips in the grid of 10 columns by 12 rows
by the median centre of their shapes, and counted the patch cells and
changed-net points in the windows of all the runs together, with the
level's whole sign-off folder of run 041 for the default draw. Every run
passed its three items (GDS wires, GDS cells, deck), with no violation:

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Verdict
     - Markers in rules that stock blocks break too, not judged
   * - ``sts_corr_asap7_1g5_eco``
     - 2
     - pass
     - 9,876 in 10 rules
   * - ``sts_corr_asap7_1g5_eco``
     - 3
     - pass
     - 9,791 in 10 rules
   * - ``sts_corr_asap7_1g5_eco``
     - 4
     - pass
     - 9,960 in 12 rules
   * - ``sts_corr_asap7_1g5_eco``
     - 5
     - pass
     - 9,579 in 14 rules
   * - ``sts_corr_asap7_1g5_eco``
     - 6
     - pass
     - 9,782 in 11 rules
   * - ``sts_corr_asap7_1g5_eco``
     - 7
     - pass
     - 9,759 in 11 rules
   * - ``sts_corr_asap7_1g5_eco``
     - 8
     - pass
     - 9,441 in 11 rules
   * - ``sts_corr_asap7_1g5_eco``
     - 9
     - pass
     - 10,025 in 11 rules
   * - ``sts_corr_asap7_eco``
     - 10
     - pass
     - 9,886 in 10 rules
   * - ``sts_corr_asap7_eco``
     - 11
     - pass
     - 10,279 in 9 rules
   * - ``sts_corr_asap7_eco``
     - 12
     - pass
     - 10,615 in 11 rules
   * - ``sts_corr_asap7_eco``
     - 13
     - pass
     - 10,155 in 10 rules
   * - ``sts_corr_asap7_eco``
     - 14
     - pass
     - 9,908 in 11 rules
   * - ``sts_corr_asap7_eco``
     - 15
     - pass
     - 9,943 in 10 rules
   * - ``sts_corr_asap7_eco``
     - 16
     - pass
     - 10,245 in 10 rules
   * - ``sts_corr_asap7_eco``
     - 17
     - pass
     - 10,304 in 10 rules
   * - ``sts_corr_asap7_eco``
     - 2
     - pass
     - 9,595 in 10 rules
   * - ``sts_corr_asap7_eco``
     - 3
     - pass
     - 9,720 in 10 rules
   * - ``sts_corr_asap7_eco``
     - 4
     - pass
     - 10,260 in 11 rules
   * - ``sts_corr_asap7_eco``
     - 5
     - pass
     - 9,745 in 13 rules
   * - ``sts_corr_asap7_eco``
     - 6
     - pass
     - 9,748 in 10 rules
   * - ``sts_corr_asap7_eco``
     - 7
     - pass
     - 10,228 in 11 rules
   * - ``sts_corr_asap7_eco``
     - 8
     - pass
     - 9,529 in 10 rules
   * - ``sts_corr_asap7_eco``
     - 9
     - pass
     - 10,148 in 9 rules

The window read-out::

  asap7_eco, default and seeds 2 to 17: all folders: 118 of 120 windows
  asap7_eco, default and seeds 2 to 17: not drawn: c8r11 c9r7
  asap7_eco, default and seeds 2 to 17: patch cells in a drawn window: 39 of 39
  asap7_eco, default and seeds 2 to 17: changed-net route points in a drawn window: 17542 of 17699
  asap7_eco, default and seeds 2 to 17: DRC WINDOWS OPEN: the patch reaches windows that no folder drew: c8r11
  asap7_1g5_eco, default and seeds 2 to 9: all folders: 110 of 120 windows
  asap7_1g5_eco, default and seeds 2 to 9: not drawn: c0r7 c1r1 c1r4 c2r9 c3r0 c3r2 c4r4 c7r7 c8r0 c9r11
  asap7_1g5_eco, default and seeds 2 to 9: patch cells in a drawn window: 39 of 39
  asap7_1g5_eco, default and seeds 2 to 9: changed-net route points in a drawn window: 13983 of 13983
  asap7_1g5_eco, default and seeds 2 to 9: DRC WINDOWS COVER THE PATCH

On the grade the windows of nine draws hold the whole patch. On
``sts_corr_asap7_eco`` the windows of 17 draws hold every patch cell, and
every changed-net point but for 157 points of four nets (``net1486``,
``net1490``, ``net1494`` and ``net1495``, near the north pins at x 75 to
82 um) in window c8r11, the north-east one under the pins, which none of
the 17 draws placed; on release 1.1's layout none of 26 seeds drew it
either (run 028). Those segments were checked by the router alone, which
reported no violation on the changed nets (``7_2_route.violations`` is
empty), not by sign-off's deck. No seed beyond 17 was tried, because the
draw is the command's own. Window c9r7 on ``sts_corr_asap7_eco`` and ten
windows on the grade were also drawn by none of these runs; the patch
does not reach them.

The script was seen to fail on the default draw alone (exit 1, "DRC
WINDOWS OPEN", on both levels) and on a folder with no window clips (exit
2).
