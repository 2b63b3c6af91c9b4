ASAP7 DRC on further seeds
==========================

Run 048 ran sign-off's DRC check alone (``signoff run --only drc --seed N
-j 3``) on seeds 2 to 21 on each ASAP7 level of release 1.4, one seed at a
time for each level, with ``make drc-seeds-asap7 DRC_SEED_JOBS=1`` and
``make drc-seeds-asap7_1g5 DRC_SEED_JOBS=1`` in the working checkout on
commit 7012d23 (2026-12-24), beside the record run 047 and the release run
049. The layouts were built there from the RTL, and their GDS and routed
DEF equal the release run's byte for byte (SHA-256 sums in run 049), so the
seeds judge the released layouts. Each seed took 472 to 584 s. Sign-off's
DRC draws 36 of the die's 120 windows (10 columns by 12 rows, counted from
the south-west corner) for each seed, and ``make drc-windows-<level>``
(``scripts/drc_windows.py``, as of commit 4137f3c) places each window
clip that a run leaves in the grid and lists which runs drew each window.
The list counts the record run 047's own sign-off folder (the default
draw) as ``sts_corr_<level>``, so each window had 21 draws.

Every seed passed on both levels. Together the 21 draws covered 117 of
the 120 windows of ``sts_corr_asap7`` and 119 of ``sts_corr_asap7_1g5``.
The windows that no draw reached, with what they hold (cells placed with
their origin in the window, fillers aside; "flat names" are cells that
synthesis, repair and the tree builder named outside any unit)::

  sts_corr_asap7 not drawn: c0r7 c8r11 c9r7
  sts_corr_asap7 window c0r7 not drawn: x 0.00 to 9.40 um, y 65.52 to 74.88 um, 113 cells by origin (cells with flat names 84, g_lane[*] 18, u_ctrl 11)
  sts_corr_asap7 window c8r11 not drawn: x 75.17 to 84.56 um, y 102.96 to 112.32 um, 67 cells by origin (cells with flat names 37, taps 15, g_lane[*] 15)
  sts_corr_asap7 window c9r7 not drawn: x 84.56 to 93.96 um, y 65.52 to 74.88 um, 109 cells by origin (cells with flat names 84, g_lane[*] 22, u_ctrl 3)
  sts_corr_asap7_1g5 not drawn: c9r7
  sts_corr_asap7_1g5 window c9r7 not drawn: x 84.56 to 93.96 um, y 65.52 to 74.88 um, 121 cells by origin (cells with flat names 93, g_lane[*] 28)

Six more seeds, 22 to 27, ran on ``sts_corr_asap7`` afterwards, two at a
time (``make drc-seeds-asap7 DRC_SEED_JOBS=2 DRC_SEEDS="22 23 24 25 26
27"``), while the release run's last steps ran. All six passed (436 to
521 s each), and with them 28 draws still left the same three windows
undrawn (``make drc-windows-asap7`` with seeds 2 to 27)::

  drc seeds: asap7 seed 22: PASS  drc          3 of 3 items passed, 436 s
  drc seeds: asap7 seed 23: PASS  drc          3 of 3 items passed, 452 s
  drc seeds: asap7 seed 24: PASS  drc          3 of 3 items passed, 507 s
  drc seeds: asap7 seed 25: PASS  drc          3 of 3 items passed, 521 s
  drc seeds: asap7 seed 26: PASS  drc          3 of 3 items passed, 508 s
  drc seeds: asap7 seed 27: PASS  drc          3 of 3 items passed, 494 s
  DRC SEEDS PASS: asap7, 6 seeds
  all folders: 117 of 120 windows
  not drawn: c0r7 c8r11 c9r7
  window c0r7 not drawn: x 0.00 to 9.40 um, y 65.52 to 74.88 um, 113 cells by origin (cells with flat names 84, g_lane[*] 18, u_ctrl 11)
  window c8r11 not drawn: x 75.17 to 84.56 um, y 102.96 to 112.32 um, 67 cells by origin (cells with flat names 37, taps 15, g_lane[*] 15)
  window c9r7 not drawn: x 84.56 to 93.96 um, y 65.52 to 74.88 um, 109 cells by origin (cells with flat names 84, g_lane[*] 22, u_ctrl 3)

None of them holds a spare cell. They lie at the west and east edges at
the height of the control unit and in the north-east corner, and hold
lane, control and flat-named cells of the kinds that the drawn windows
check elsewhere on the die. That is not a DRC of those windows, and they
stay open items.

``sts_corr_asap7``
------------------

Each seed's DRC verdict::

  drc seeds: asap7 seed 2: PASS  drc          3 of 3 items passed, 535 s
  drc seeds: asap7 seed 3: PASS  drc          3 of 3 items passed, 508 s
  drc seeds: asap7 seed 4: PASS  drc          3 of 3 items passed, 522 s
  drc seeds: asap7 seed 5: PASS  drc          3 of 3 items passed, 541 s
  drc seeds: asap7 seed 6: PASS  drc          3 of 3 items passed, 581 s
  drc seeds: asap7 seed 7: PASS  drc          3 of 3 items passed, 518 s
  drc seeds: asap7 seed 8: PASS  drc          3 of 3 items passed, 517 s
  drc seeds: asap7 seed 9: PASS  drc          3 of 3 items passed, 575 s
  drc seeds: asap7 seed 10: PASS  drc          3 of 3 items passed, 532 s
  drc seeds: asap7 seed 11: PASS  drc          3 of 3 items passed, 523 s
  drc seeds: asap7 seed 12: PASS  drc          3 of 3 items passed, 499 s
  drc seeds: asap7 seed 13: PASS  drc          3 of 3 items passed, 512 s
  drc seeds: asap7 seed 14: PASS  drc          3 of 3 items passed, 536 s
  drc seeds: asap7 seed 15: PASS  drc          3 of 3 items passed, 530 s
  drc seeds: asap7 seed 16: PASS  drc          3 of 3 items passed, 570 s
  drc seeds: asap7 seed 17: PASS  drc          3 of 3 items passed, 582 s
  drc seeds: asap7 seed 18: PASS  drc          3 of 3 items passed, 642 s
  drc seeds: asap7 seed 19: PASS  drc          3 of 3 items passed, 538 s
  drc seeds: asap7 seed 20: PASS  drc          3 of 3 items passed, 512 s
  drc seeds: asap7 seed 21: PASS  drc          3 of 3 items passed, 472 s
  DRC SEEDS PASS: asap7, 20 seeds

The windows of each draw, then the draws of each window (``make drc-windows-asap7``)::

  build/signoff/sts_corr_asap7: 36 windows: c0r2 c0r5 c1r10 c2r0 c2r4 c2r11 c3r1 c3r6 c3r8 c3r9 c3r10 c3r11 c4r3 c4r6 c4r9 c4r10 c4r11 c5r4 c5r6 c5r8 c5r9 c5r10 c6r0 c6r4 c6r6 c6r7 c7r0 c7r2 c7r8 c8r4 c8r6 c8r10 c9r1 c9r6 c9r8 c9r9
  build/drc_seeds/asap7/seed2: 36 windows: c0r1 c0r9 c1r5 c1r9 c2r1 c2r2 c2r5 c2r6 c2r7 c2r10 c3r5 c3r7 c3r10 c4r0 c4r1 c4r2 c5r3 c5r4 c5r5 c5r6 c5r7 c5r8 c5r11 c6r1 c6r2 c6r3 c6r4 c7r1 c7r3 c7r8 c8r1 c8r9 c8r10 c9r4 c9r5 c9r6
  build/drc_seeds/asap7/seed3: 36 windows: c0r5 c0r6 c0r8 c0r9 c1r5 c1r7 c1r9 c2r1 c2r5 c2r7 c2r10 c3r1 c3r4 c3r6 c3r7 c3r9 c3r11 c4r1 c4r2 c4r6 c4r7 c4r8 c5r1 c5r11 c6r2 c6r3 c6r5 c6r6 c6r7 c6r9 c7r4 c8r1 c8r3 c9r2 c9r6 c9r10
  build/drc_seeds/asap7/seed4: 36 windows: c0r3 c0r9 c1r0 c1r5 c1r9 c1r10 c2r1 c2r3 c2r4 c2r6 c2r7 c2r8 c2r11 c3r4 c3r5 c3r10 c4r9 c4r10 c5r0 c5r2 c5r4 c5r6 c5r9 c5r10 c5r11 c6r0 c6r4 c6r5 c6r8 c8r3 c8r4 c8r6 c8r7 c8r9 c9r2 c9r9
  build/drc_seeds/asap7/seed5: 36 windows: c0r3 c0r4 c0r9 c1r1 c1r3 c1r8 c1r9 c1r10 c1r11 c2r1 c2r3 c2r5 c2r6 c2r11 c3r5 c3r6 c3r9 c3r10 c4r8 c4r9 c4r11 c5r6 c5r9 c6r2 c6r3 c6r4 c6r5 c6r6 c6r7 c6r8 c7r4 c7r5 c8r2 c8r3 c9r0 c9r10
  build/drc_seeds/asap7/seed6: 36 windows: c0r4 c0r6 c1r0 c1r6 c1r8 c2r3 c2r5 c2r8 c2r10 c3r3 c3r7 c4r1 c4r2 c4r7 c4r10 c4r11 c5r0 c5r1 c5r3 c5r4 c5r10 c5r11 c6r0 c6r2 c6r5 c6r7 c6r9 c6r11 c7r2 c7r5 c7r8 c7r9 c7r11 c8r6 c8r10 c9r8
  build/drc_seeds/asap7/seed7: 36 windows: c0r0 c0r4 c0r6 c0r8 c1r2 c1r3 c1r5 c2r4 c2r8 c2r11 c3r1 c3r9 c3r10 c4r7 c4r8 c4r9 c4r10 c5r8 c5r9 c5r11 c6r0 c6r2 c6r7 c6r10 c6r11 c7r0 c7r2 c7r6 c7r9 c7r10 c8r2 c8r5 c8r8 c8r9 c9r3 c9r9
  build/drc_seeds/asap7/seed8: 36 windows: c0r5 c0r9 c1r5 c1r10 c2r3 c2r7 c2r8 c3r1 c3r7 c3r10 c3r11 c4r1 c4r5 c4r7 c4r9 c4r11 c5r2 c5r3 c5r6 c5r10 c5r11 c6r0 c6r1 c6r4 c6r5 c6r7 c7r0 c7r5 c8r2 c8r10 c9r2 c9r3 c9r4 c9r6 c9r8 c9r9
  build/drc_seeds/asap7/seed9: 36 windows: c0r8 c1r3 c1r6 c1r9 c2r0 c2r1 c2r3 c2r5 c3r5 c3r6 c3r11 c4r5 c4r7 c4r9 c5r3 c5r6 c5r9 c5r10 c5r11 c6r6 c6r9 c6r10 c7r1 c7r2 c7r3 c7r4 c7r9 c7r10 c8r1 c8r2 c8r4 c8r8 c8r10 c9r1 c9r6 c9r9
  build/drc_seeds/asap7/seed10: 36 windows: c0r9 c0r11 c1r10 c2r2 c2r4 c2r6 c3r1 c3r6 c3r7 c3r8 c3r11 c4r1 c4r5 c4r6 c4r9 c4r10 c5r2 c5r3 c5r7 c6r1 c6r2 c6r3 c6r4 c6r7 c6r10 c6r11 c7r0 c7r4 c7r5 c7r7 c7r8 c8r0 c8r1 c8r2 c8r3 c8r7
  build/drc_seeds/asap7/seed11: 36 windows: c0r1 c0r10 c1r1 c1r3 c1r5 c1r10 c2r0 c2r2 c2r5 c2r6 c3r2 c3r4 c3r5 c3r9 c3r11 c4r2 c4r8 c4r9 c4r10 c4r11 c5r2 c5r3 c5r4 c5r9 c6r4 c6r9 c6r10 c6r11 c7r1 c7r8 c8r8 c9r0 c9r2 c9r5 c9r9 c9r10
  build/drc_seeds/asap7/seed12: 36 windows: c0r4 c1r3 c1r9 c2r1 c2r3 c2r6 c2r7 c2r10 c2r11 c3r2 c3r8 c3r9 c3r11 c4r1 c4r2 c4r4 c4r8 c4r9 c5r0 c5r1 c5r3 c5r6 c5r7 c6r2 c6r3 c6r4 c7r0 c7r3 c7r4 c7r5 c7r8 c7r10 c8r2 c8r6 c8r8 c9r11
  build/drc_seeds/asap7/seed13: 36 windows: c0r1 c0r4 c0r9 c1r0 c1r3 c1r5 c1r7 c1r8 c2r2 c2r3 c2r4 c2r6 c2r8 c2r9 c2r10 c3r0 c3r5 c3r8 c4r0 c4r6 c4r7 c4r9 c4r10 c4r11 c5r10 c6r4 c6r6 c6r9 c6r10 c7r2 c8r1 c8r5 c8r7 c9r1 c9r3 c9r8
  build/drc_seeds/asap7/seed14: 36 windows: c0r5 c0r9 c1r1 c1r4 c1r8 c2r0 c2r2 c2r3 c2r5 c2r11 c3r1 c3r3 c3r10 c4r2 c4r3 c4r4 c4r5 c4r8 c4r9 c5r3 c5r6 c6r0 c6r3 c6r8 c7r2 c7r4 c7r6 c8r3 c8r5 c8r6 c8r7 c8r8 c8r9 c9r3 c9r6 c9r9
  build/drc_seeds/asap7/seed15: 36 windows: c1r2 c1r4 c1r7 c1r8 c2r1 c2r5 c2r6 c2r10 c3r3 c3r4 c3r10 c3r11 c4r0 c4r9 c5r4 c5r7 c5r8 c5r10 c6r0 c6r2 c6r9 c6r11 c7r0 c7r2 c7r3 c7r5 c7r9 c8r0 c8r1 c8r3 c8r5 c8r10 c9r3 c9r5 c9r6 c9r11
  build/drc_seeds/asap7/seed16: 36 windows: c0r0 c0r1 c0r4 c0r5 c2r0 c2r3 c2r10 c3r3 c3r4 c3r6 c3r7 c3r10 c4r2 c4r4 c4r7 c4r8 c4r10 c5r2 c5r4 c5r6 c5r9 c5r10 c6r0 c6r2 c6r7 c6r9 c6r11 c7r3 c7r5 c8r1 c8r2 c8r7 c8r10 c9r3 c9r5 c9r8
  build/drc_seeds/asap7/seed17: 36 windows: c0r0 c0r8 c1r0 c1r1 c1r2 c1r4 c1r5 c1r7 c2r2 c2r4 c2r5 c2r6 c3r3 c3r6 c3r7 c3r8 c4r7 c4r9 c4r10 c5r7 c5r10 c6r1 c6r2 c6r4 c6r7 c7r4 c7r5 c7r8 c7r9 c8r2 c8r5 c8r8 c8r9 c9r2 c9r3 c9r10
  build/drc_seeds/asap7/seed18: 36 windows: c0r0 c1r5 c1r6 c1r10 c2r0 c2r5 c2r6 c2r7 c3r2 c3r6 c3r7 c3r9 c4r0 c4r7 c4r10 c4r11 c5r5 c5r9 c5r10 c6r3 c6r4 c6r5 c6r7 c6r10 c6r11 c7r2 c7r3 c7r6 c8r2 c8r3 c8r7 c8r10 c9r1 c9r5 c9r6 c9r10
  build/drc_seeds/asap7/seed19: 36 windows: c0r1 c0r4 c0r10 c1r3 c1r6 c1r9 c2r0 c2r3 c2r4 c2r5 c2r10 c3r0 c3r9 c3r11 c4r2 c4r8 c4r11 c5r1 c5r2 c5r3 c5r9 c5r10 c6r3 c6r4 c6r8 c6r9 c7r2 c7r5 c7r6 c7r7 c8r2 c8r7 c8r10 c9r2 c9r5 c9r6
  build/drc_seeds/asap7/seed20: 36 windows: c0r0 c0r6 c0r10 c1r5 c1r9 c1r11 c2r2 c2r9 c2r10 c2r11 c3r1 c3r5 c3r8 c4r8 c4r10 c5r0 c5r2 c6r2 c6r4 c6r9 c6r10 c7r1 c7r2 c7r5 c7r6 c7r8 c7r10 c8r0 c8r1 c8r4 c8r6 c8r10 c9r3 c9r4 c9r8 c9r11
  build/drc_seeds/asap7/seed21: 36 windows: c0r5 c0r6 c0r8 c0r10 c1r1 c1r4 c1r5 c1r6 c1r7 c2r8 c2r10 c3r9 c3r10 c4r1 c4r3 c4r10 c4r11 c5r9 c5r10 c6r3 c6r7 c6r10 c6r11 c7r3 c7r4 c7r5 c7r6 c7r8 c7r9 c7r10 c8r3 c8r4 c8r7 c9r1 c9r4 c9r6
  all folders: 117 of 120 windows
  not drawn: c0r7 c8r11 c9r7
  window c0r0: drawn by seed7 seed16 seed17 seed18 seed20
  window c1r0: drawn by seed4 seed6 seed13 seed17
  window c2r0: drawn by sts_corr_asap7 seed9 seed11 seed14 seed16 seed18 seed19
  window c3r0: drawn by seed13 seed19
  window c4r0: drawn by seed2 seed13 seed15 seed18
  window c5r0: drawn by seed4 seed6 seed12 seed20
  window c6r0: drawn by sts_corr_asap7 seed4 seed6 seed7 seed8 seed14 seed15 seed16
  window c7r0: drawn by sts_corr_asap7 seed7 seed8 seed10 seed12 seed15
  window c8r0: drawn by seed10 seed15 seed20
  window c9r0: drawn by seed5 seed11
  window c0r1: drawn by seed2 seed11 seed13 seed16 seed19
  window c1r1: drawn by seed5 seed11 seed14 seed17 seed21
  window c2r1: drawn by seed2 seed3 seed4 seed5 seed9 seed12 seed15
  window c3r1: drawn by sts_corr_asap7 seed3 seed7 seed8 seed10 seed14 seed20
  window c4r1: drawn by seed2 seed3 seed6 seed8 seed10 seed12 seed21
  window c5r1: drawn by seed3 seed6 seed12 seed19
  window c6r1: drawn by seed2 seed8 seed10 seed17
  window c7r1: drawn by seed2 seed9 seed11 seed20
  window c8r1: drawn by seed2 seed3 seed9 seed10 seed13 seed15 seed16 seed20
  window c9r1: drawn by sts_corr_asap7 seed9 seed13 seed18 seed21
  window c0r2: drawn by sts_corr_asap7
  window c1r2: drawn by seed7 seed15 seed17
  window c2r2: drawn by seed2 seed10 seed11 seed13 seed14 seed17 seed20
  window c3r2: drawn by seed11 seed12 seed18
  window c4r2: drawn by seed2 seed3 seed6 seed11 seed12 seed14 seed16 seed19
  window c5r2: drawn by seed4 seed8 seed10 seed11 seed16 seed19 seed20
  window c6r2: drawn by seed2 seed3 seed5 seed6 seed7 seed10 seed12 seed15 seed16 seed17 seed20
  window c7r2: drawn by sts_corr_asap7 seed6 seed7 seed9 seed13 seed14 seed15 seed18 seed19 seed20
  window c8r2: drawn by seed5 seed7 seed8 seed9 seed10 seed12 seed16 seed17 seed18 seed19
  window c9r2: drawn by seed3 seed4 seed8 seed11 seed17 seed19
  window c0r3: drawn by seed4 seed5
  window c1r3: drawn by seed5 seed7 seed9 seed11 seed12 seed13 seed19
  window c2r3: drawn by seed4 seed5 seed6 seed8 seed9 seed12 seed13 seed14 seed16 seed19
  window c3r3: drawn by seed6 seed14 seed15 seed16 seed17
  window c4r3: drawn by sts_corr_asap7 seed14 seed21
  window c5r3: drawn by seed2 seed6 seed8 seed9 seed10 seed11 seed12 seed14 seed19
  window c6r3: drawn by seed2 seed3 seed5 seed10 seed12 seed14 seed18 seed19 seed21
  window c7r3: drawn by seed2 seed9 seed12 seed15 seed16 seed18 seed21
  window c8r3: drawn by seed3 seed4 seed5 seed10 seed14 seed15 seed18 seed21
  window c9r3: drawn by seed7 seed8 seed13 seed14 seed15 seed16 seed17 seed20
  window c0r4: drawn by seed5 seed6 seed7 seed12 seed13 seed16 seed19
  window c1r4: drawn by seed14 seed15 seed17 seed21
  window c2r4: drawn by sts_corr_asap7 seed4 seed7 seed10 seed13 seed17 seed19
  window c3r4: drawn by seed3 seed4 seed11 seed15 seed16
  window c4r4: drawn by seed12 seed14 seed16
  window c5r4: drawn by sts_corr_asap7 seed2 seed4 seed6 seed11 seed15 seed16
  window c6r4: drawn by sts_corr_asap7 seed2 seed4 seed5 seed8 seed10 seed11 seed12 seed13 seed17 seed18 seed19 seed20
  window c7r4: drawn by seed3 seed5 seed9 seed10 seed12 seed14 seed17 seed21
  window c8r4: drawn by sts_corr_asap7 seed4 seed9 seed20 seed21
  window c9r4: drawn by seed2 seed8 seed20 seed21
  window c0r5: drawn by sts_corr_asap7 seed3 seed8 seed14 seed16 seed21
  window c1r5: drawn by seed2 seed3 seed4 seed7 seed8 seed11 seed13 seed17 seed18 seed20 seed21
  window c2r5: drawn by seed2 seed3 seed5 seed6 seed9 seed11 seed14 seed15 seed17 seed18 seed19
  window c3r5: drawn by seed2 seed4 seed5 seed9 seed11 seed13 seed20
  window c4r5: drawn by seed8 seed9 seed10 seed14
  window c5r5: drawn by seed2 seed18
  window c6r5: drawn by seed3 seed4 seed5 seed6 seed8 seed18
  window c7r5: drawn by seed5 seed6 seed8 seed10 seed12 seed15 seed16 seed17 seed19 seed20 seed21
  window c8r5: drawn by seed7 seed13 seed14 seed15 seed17
  window c9r5: drawn by seed2 seed11 seed15 seed16 seed18 seed19
  window c0r6: drawn by seed3 seed6 seed7 seed20 seed21
  window c1r6: drawn by seed6 seed9 seed18 seed19 seed21
  window c2r6: drawn by seed2 seed4 seed5 seed10 seed11 seed12 seed13 seed15 seed17 seed18
  window c3r6: drawn by sts_corr_asap7 seed3 seed5 seed9 seed10 seed16 seed17 seed18
  window c4r6: drawn by sts_corr_asap7 seed3 seed10 seed13
  window c5r6: drawn by sts_corr_asap7 seed2 seed4 seed5 seed8 seed9 seed12 seed14 seed16
  window c6r6: drawn by sts_corr_asap7 seed3 seed5 seed9 seed13
  window c7r6: drawn by seed7 seed14 seed18 seed19 seed20 seed21
  window c8r6: drawn by sts_corr_asap7 seed4 seed6 seed12 seed14 seed20
  window c9r6: drawn by sts_corr_asap7 seed2 seed3 seed8 seed9 seed14 seed15 seed18 seed19 seed21
  window c1r7: drawn by seed3 seed13 seed15 seed17 seed21
  window c2r7: drawn by seed2 seed3 seed4 seed8 seed12 seed18
  window c3r7: drawn by seed2 seed3 seed6 seed8 seed10 seed16 seed17 seed18
  window c4r7: drawn by seed3 seed6 seed7 seed8 seed9 seed13 seed16 seed17 seed18
  window c5r7: drawn by seed2 seed10 seed12 seed15 seed17
  window c6r7: drawn by sts_corr_asap7 seed3 seed5 seed6 seed7 seed8 seed10 seed16 seed17 seed18 seed21
  window c7r7: drawn by seed10 seed19
  window c8r7: drawn by seed4 seed10 seed13 seed14 seed16 seed18 seed19 seed21
  window c0r8: drawn by seed3 seed7 seed9 seed17 seed21
  window c1r8: drawn by seed5 seed6 seed13 seed14 seed15
  window c2r8: drawn by seed4 seed6 seed7 seed8 seed13 seed21
  window c3r8: drawn by sts_corr_asap7 seed10 seed12 seed13 seed17 seed20
  window c4r8: drawn by seed3 seed5 seed7 seed11 seed12 seed14 seed16 seed19 seed20
  window c5r8: drawn by sts_corr_asap7 seed2 seed7 seed15
  window c6r8: drawn by seed4 seed5 seed14 seed19
  window c7r8: drawn by sts_corr_asap7 seed2 seed6 seed10 seed11 seed12 seed17 seed20 seed21
  window c8r8: drawn by seed7 seed9 seed11 seed12 seed14 seed17
  window c9r8: drawn by sts_corr_asap7 seed6 seed8 seed13 seed16 seed20
  window c0r9: drawn by seed2 seed3 seed4 seed5 seed8 seed10 seed13 seed14
  window c1r9: drawn by seed2 seed3 seed4 seed5 seed9 seed12 seed19 seed20
  window c2r9: drawn by seed13 seed20
  window c3r9: drawn by sts_corr_asap7 seed3 seed5 seed7 seed11 seed12 seed18 seed19 seed21
  window c4r9: drawn by sts_corr_asap7 seed4 seed5 seed7 seed8 seed9 seed10 seed11 seed12 seed13 seed14 seed15 seed17
  window c5r9: drawn by sts_corr_asap7 seed4 seed5 seed7 seed9 seed11 seed16 seed18 seed19 seed21
  window c6r9: drawn by seed3 seed6 seed9 seed11 seed13 seed15 seed16 seed19 seed20
  window c7r9: drawn by seed6 seed7 seed9 seed15 seed17 seed21
  window c8r9: drawn by seed2 seed4 seed7 seed14 seed17
  window c9r9: drawn by sts_corr_asap7 seed4 seed7 seed8 seed9 seed11 seed14
  window c0r10: drawn by seed11 seed19 seed20 seed21
  window c1r10: drawn by sts_corr_asap7 seed4 seed5 seed8 seed10 seed11 seed18
  window c2r10: drawn by seed2 seed3 seed6 seed12 seed13 seed15 seed16 seed19 seed20 seed21
  window c3r10: drawn by sts_corr_asap7 seed2 seed4 seed5 seed7 seed8 seed14 seed15 seed16 seed21
  window c4r10: drawn by sts_corr_asap7 seed4 seed6 seed7 seed10 seed11 seed13 seed16 seed17 seed18 seed20 seed21
  window c5r10: drawn by sts_corr_asap7 seed4 seed6 seed8 seed9 seed13 seed15 seed16 seed17 seed18 seed19 seed21
  window c6r10: drawn by seed7 seed9 seed10 seed11 seed13 seed18 seed20 seed21
  window c7r10: drawn by seed7 seed9 seed12 seed20 seed21
  window c8r10: drawn by sts_corr_asap7 seed2 seed6 seed8 seed9 seed15 seed16 seed18 seed19 seed20
  window c9r10: drawn by seed3 seed5 seed11 seed17 seed18
  window c0r11: drawn by seed10
  window c1r11: drawn by seed5 seed20
  window c2r11: drawn by sts_corr_asap7 seed4 seed5 seed7 seed12 seed14 seed20
  window c3r11: drawn by sts_corr_asap7 seed3 seed8 seed9 seed10 seed11 seed12 seed15 seed19
  window c4r11: drawn by sts_corr_asap7 seed5 seed6 seed8 seed11 seed13 seed18 seed19 seed21
  window c5r11: drawn by seed2 seed3 seed4 seed6 seed7 seed8 seed9
  window c6r11: drawn by seed6 seed7 seed10 seed11 seed15 seed16 seed18 seed21
  window c7r11: drawn by seed6
  window c9r11: drawn by seed12 seed15 seed20
  window c0r7 not drawn: x 0.00 to 9.40 um, y 65.52 to 74.88 um, 113 cells by origin (cells with flat names 84, g_lane[*] 18, u_ctrl 11)
  window c8r11 not drawn: x 75.17 to 84.56 um, y 102.96 to 112.32 um, 67 cells by origin (cells with flat names 37, taps 15, g_lane[*] 15)
  window c9r7 not drawn: x 84.56 to 93.96 um, y 65.52 to 74.88 um, 109 cells by origin (cells with flat names 84, g_lane[*] 22, u_ctrl 3)
  DRC WINDOWS OPEN: 3 of 120 windows drawn by no folder
  make: *** [mk/checks.mk:276: drc-windows-asap7] Error 1

``sts_corr_asap7_1g5``
----------------------

Each seed's DRC verdict::

  drc seeds: asap7_1g5 seed 2: PASS  drc          3 of 3 items passed, 524 s
  drc seeds: asap7_1g5 seed 3: PASS  drc          3 of 3 items passed, 505 s
  drc seeds: asap7_1g5 seed 4: PASS  drc          3 of 3 items passed, 518 s
  drc seeds: asap7_1g5 seed 5: PASS  drc          3 of 3 items passed, 531 s
  drc seeds: asap7_1g5 seed 6: PASS  drc          3 of 3 items passed, 584 s
  drc seeds: asap7_1g5 seed 7: PASS  drc          3 of 3 items passed, 504 s
  drc seeds: asap7_1g5 seed 8: PASS  drc          3 of 3 items passed, 516 s
  drc seeds: asap7_1g5 seed 9: PASS  drc          3 of 3 items passed, 555 s
  drc seeds: asap7_1g5 seed 10: PASS  drc          3 of 3 items passed, 513 s
  drc seeds: asap7_1g5 seed 11: PASS  drc          3 of 3 items passed, 548 s
  drc seeds: asap7_1g5 seed 12: PASS  drc          3 of 3 items passed, 504 s
  drc seeds: asap7_1g5 seed 13: PASS  drc          3 of 3 items passed, 503 s
  drc seeds: asap7_1g5 seed 14: PASS  drc          3 of 3 items passed, 526 s
  drc seeds: asap7_1g5 seed 15: PASS  drc          3 of 3 items passed, 545 s
  drc seeds: asap7_1g5 seed 16: PASS  drc          3 of 3 items passed, 564 s
  drc seeds: asap7_1g5 seed 17: PASS  drc          3 of 3 items passed, 584 s
  drc seeds: asap7_1g5 seed 18: PASS  drc          3 of 3 items passed, 641 s
  drc seeds: asap7_1g5 seed 19: PASS  drc          3 of 3 items passed, 547 s
  drc seeds: asap7_1g5 seed 20: PASS  drc          3 of 3 items passed, 501 s
  drc seeds: asap7_1g5 seed 21: PASS  drc          3 of 3 items passed, 474 s
  DRC SEEDS PASS: asap7_1g5, 20 seeds

The windows of each draw, then the draws of each window (``make drc-windows-asap7_1g5``)::

  build/signoff/sts_corr_asap7_1g5: 36 windows: c0r2 c0r5 c2r0 c2r4 c2r11 c3r1 c3r6 c3r8 c3r9 c3r10 c3r11 c4r3 c4r6 c4r9 c4r10 c4r11 c5r4 c5r6 c5r8 c5r9 c6r0 c6r4 c6r6 c6r7 c7r0 c7r2 c7r6 c7r8 c8r4 c8r6 c8r9 c8r10 c9r1 c9r4 c9r8 c9r9
  build/drc_seeds/asap7_1g5/seed2: 36 windows: c0r1 c0r7 c0r9 c1r5 c1r9 c2r1 c2r2 c2r4 c2r5 c2r6 c2r7 c2r10 c3r5 c3r7 c3r10 c4r1 c4r2 c5r3 c5r4 c5r5 c5r6 c5r7 c5r8 c5r11 c6r3 c6r4 c7r1 c7r3 c7r8 c8r1 c8r9 c8r10 c9r4 c9r5 c9r6 c9r11
  build/drc_seeds/asap7_1g5/seed3: 36 windows: c0r5 c0r6 c0r8 c0r9 c1r5 c1r7 c1r9 c2r1 c2r5 c2r7 c2r10 c3r1 c3r4 c3r6 c3r7 c3r9 c3r11 c4r2 c4r6 c4r7 c4r8 c5r1 c5r11 c6r3 c6r5 c6r6 c6r7 c6r9 c7r4 c8r1 c8r3 c8r11 c9r2 c9r4 c9r6 c9r10
  build/drc_seeds/asap7_1g5/seed4: 36 windows: c0r3 c0r6 c0r9 c0r10 c1r0 c1r5 c1r9 c1r10 c2r1 c2r3 c2r4 c2r6 c2r7 c2r8 c2r11 c3r4 c3r5 c3r10 c4r9 c4r10 c5r0 c5r2 c5r4 c5r9 c5r10 c5r11 c6r4 c6r5 c6r8 c8r3 c8r4 c8r6 c8r7 c8r9 c9r2 c9r9
  build/drc_seeds/asap7_1g5/seed5: 36 windows: c0r3 c0r4 c0r9 c1r1 c1r3 c1r8 c1r9 c1r10 c2r1 c2r3 c2r5 c2r6 c2r11 c3r5 c3r6 c3r9 c3r10 c4r8 c4r9 c4r11 c5r6 c5r9 c6r2 c6r3 c6r4 c6r5 c6r6 c6r7 c6r8 c7r4 c7r5 c8r2 c8r3 c9r0 c9r10 c9r11
  build/drc_seeds/asap7_1g5/seed6: 36 windows: c0r4 c0r6 c0r9 c1r0 c1r6 c1r8 c2r3 c2r5 c2r10 c3r3 c3r7 c4r2 c4r7 c4r10 c4r11 c5r0 c5r1 c5r3 c5r4 c5r10 c5r11 c6r0 c6r2 c6r5 c6r7 c6r9 c6r11 c7r0 c7r2 c7r5 c7r8 c7r11 c8r6 c8r10 c9r1 c9r8
  build/drc_seeds/asap7_1g5/seed7: 36 windows: c0r0 c0r4 c0r6 c1r2 c1r3 c1r5 c2r4 c2r10 c2r11 c3r1 c3r8 c3r9 c4r7 c4r8 c4r9 c4r10 c5r8 c5r9 c5r11 c6r0 c6r2 c6r7 c6r10 c6r11 c7r2 c7r6 c7r9 c7r10 c8r2 c8r5 c8r8 c8r9 c8r11 c9r3 c9r9 c9r11
  build/drc_seeds/asap7_1g5/seed8: 36 windows: c0r2 c0r5 c0r9 c1r1 c1r5 c2r3 c2r7 c2r8 c3r1 c3r4 c3r7 c3r10 c3r11 c4r1 c4r5 c4r7 c4r9 c4r11 c5r2 c5r3 c5r10 c6r0 c6r1 c6r4 c6r5 c6r6 c6r7 c7r0 c7r5 c8r2 c9r2 c9r3 c9r4 c9r6 c9r8 c9r9
  build/drc_seeds/asap7_1g5/seed9: 36 windows: c0r8 c0r10 c1r3 c1r6 c1r9 c2r0 c2r1 c2r3 c2r5 c3r5 c3r6 c3r11 c4r5 c4r7 c4r9 c4r11 c5r3 c5r6 c5r9 c5r10 c6r6 c6r9 c6r10 c7r1 c7r2 c7r3 c7r4 c7r6 c7r9 c7r11 c8r1 c8r2 c8r4 c9r1 c9r6 c9r9
  build/drc_seeds/asap7_1g5/seed10: 36 windows: c0r2 c0r9 c0r11 c1r10 c2r2 c2r4 c3r1 c3r6 c3r7 c3r8 c3r11 c4r1 c4r5 c4r6 c4r9 c4r10 c5r2 c5r3 c5r7 c6r1 c6r2 c6r3 c6r4 c6r7 c6r10 c6r11 c7r0 c7r3 c7r5 c7r7 c7r8 c8r0 c8r1 c8r2 c8r3 c8r7
  build/drc_seeds/asap7_1g5/seed11: 36 windows: c0r1 c0r10 c1r1 c1r3 c1r5 c1r10 c2r0 c2r2 c2r5 c2r6 c3r2 c3r4 c3r5 c3r9 c3r11 c4r2 c4r8 c4r9 c4r10 c4r11 c5r3 c5r4 c5r8 c5r9 c6r4 c6r6 c6r9 c6r10 c6r11 c7r1 c7r8 c8r8 c9r0 c9r2 c9r5 c9r9
  build/drc_seeds/asap7_1g5/seed12: 36 windows: c0r4 c0r10 c1r3 c1r7 c1r9 c2r1 c2r6 c2r7 c2r9 c2r10 c2r11 c3r2 c3r8 c3r9 c3r11 c4r2 c4r4 c4r8 c4r9 c5r0 c5r1 c5r3 c5r6 c6r2 c6r3 c6r4 c6r7 c7r0 c7r3 c7r4 c7r8 c7r10 c8r2 c8r6 c8r8 c9r11
  build/drc_seeds/asap7_1g5/seed13: 36 windows: c0r1 c0r4 c0r9 c1r0 c1r3 c1r5 c1r7 c1r8 c2r2 c2r3 c2r4 c2r6 c2r8 c2r9 c2r10 c3r0 c3r5 c3r8 c4r0 c4r5 c4r6 c4r7 c4r9 c4r11 c5r10 c6r6 c6r9 c6r10 c7r2 c7r3 c8r1 c8r4 c8r5 c8r7 c9r1 c9r3
  build/drc_seeds/asap7_1g5/seed14: 36 windows: c0r5 c0r9 c1r1 c1r4 c1r8 c2r0 c2r2 c2r3 c2r5 c2r10 c2r11 c3r1 c3r3 c3r10 c4r2 c4r3 c4r4 c4r5 c4r8 c4r9 c5r3 c6r0 c6r3 c6r8 c7r2 c7r4 c7r6 c8r3 c8r5 c8r6 c8r7 c8r8 c8r9 c9r3 c9r6 c9r9
  build/drc_seeds/asap7_1g5/seed15: 36 windows: c1r2 c1r4 c1r7 c1r8 c2r1 c2r2 c2r5 c2r6 c2r10 c3r1 c3r3 c3r4 c3r10 c3r11 c4r0 c4r9 c5r4 c5r7 c5r8 c5r10 c6r0 c6r2 c6r9 c7r0 c7r2 c7r3 c7r9 c8r0 c8r1 c8r4 c8r5 c8r10 c9r3 c9r5 c9r9 c9r11
  build/drc_seeds/asap7_1g5/seed16: 36 windows: c0r0 c0r1 c0r4 c0r5 c1r7 c2r0 c2r3 c2r10 c3r4 c3r6 c3r7 c3r10 c4r2 c4r4 c4r7 c4r8 c4r10 c5r2 c5r4 c5r6 c5r9 c5r10 c6r0 c6r2 c6r7 c6r9 c6r11 c7r3 c8r1 c8r2 c8r7 c8r10 c9r1 c9r3 c9r5 c9r8
  build/drc_seeds/asap7_1g5/seed17: 36 windows: c0r0 c0r6 c0r8 c1r0 c1r1 c1r2 c1r4 c1r5 c1r7 c2r2 c2r4 c2r5 c2r6 c3r6 c3r7 c3r8 c4r7 c4r9 c4r10 c5r7 c5r10 c6r1 c6r2 c6r7 c6r9 c7r3 c7r4 c7r5 c7r8 c7r9 c8r2 c8r5 c8r9 c9r2 c9r3 c9r10
  build/drc_seeds/asap7_1g5/seed18: 36 windows: c0r0 c0r9 c1r0 c1r3 c1r5 c1r6 c1r10 c2r0 c2r5 c2r6 c2r7 c3r2 c3r6 c3r7 c3r9 c4r0 c4r7 c4r10 c4r11 c5r5 c5r9 c5r10 c6r4 c6r5 c6r7 c6r10 c7r2 c7r3 c7r6 c8r2 c8r3 c8r7 c8r10 c9r1 c9r5 c9r10
  build/drc_seeds/asap7_1g5/seed19: 36 windows: c0r1 c0r2 c0r4 c0r10 c1r3 c1r6 c1r9 c2r0 c2r3 c2r4 c2r5 c2r10 c3r0 c3r9 c3r11 c4r2 c4r8 c4r11 c5r1 c5r2 c5r3 c5r9 c5r10 c6r3 c6r4 c6r9 c7r2 c7r5 c7r6 c7r7 c8r2 c8r10 c8r11 c9r2 c9r5 c9r11
  build/drc_seeds/asap7_1g5/seed20: 36 windows: c0r0 c0r6 c0r10 c1r5 c1r9 c1r11 c2r2 c2r9 c2r10 c2r11 c3r1 c3r5 c3r8 c4r4 c4r8 c4r10 c5r0 c5r2 c6r2 c6r4 c6r9 c6r10 c7r1 c7r2 c7r6 c7r8 c7r10 c8r0 c8r1 c8r4 c8r6 c8r10 c9r3 c9r4 c9r8 c9r11
  build/drc_seeds/asap7_1g5/seed21: 36 windows: c0r5 c0r6 c0r8 c0r10 c1r1 c1r4 c1r5 c1r6 c1r7 c2r8 c2r10 c3r1 c3r5 c3r9 c4r1 c4r3 c4r5 c4r10 c4r11 c5r9 c5r10 c6r3 c6r7 c6r10 c7r3 c7r4 c7r5 c7r6 c7r8 c7r9 c7r10 c8r4 c8r7 c9r1 c9r4 c9r6
  all folders: 119 of 120 windows
  not drawn: c9r7
  window c0r0: drawn by seed7 seed16 seed17 seed18 seed20
  window c1r0: drawn by seed4 seed6 seed13 seed17 seed18
  window c2r0: drawn by sts_corr_asap7_1g5 seed9 seed11 seed14 seed16 seed18 seed19
  window c3r0: drawn by seed13 seed19
  window c4r0: drawn by seed13 seed15 seed18
  window c5r0: drawn by seed4 seed6 seed12 seed20
  window c6r0: drawn by sts_corr_asap7_1g5 seed6 seed7 seed8 seed14 seed15 seed16
  window c7r0: drawn by sts_corr_asap7_1g5 seed6 seed8 seed10 seed12 seed15
  window c8r0: drawn by seed10 seed15 seed20
  window c9r0: drawn by seed5 seed11
  window c0r1: drawn by seed2 seed11 seed13 seed16 seed19
  window c1r1: drawn by seed5 seed8 seed11 seed14 seed17 seed21
  window c2r1: drawn by seed2 seed3 seed4 seed5 seed9 seed12 seed15
  window c3r1: drawn by sts_corr_asap7_1g5 seed3 seed7 seed8 seed10 seed14 seed15 seed20 seed21
  window c4r1: drawn by seed2 seed8 seed10 seed21
  window c5r1: drawn by seed3 seed6 seed12 seed19
  window c6r1: drawn by seed8 seed10 seed17
  window c7r1: drawn by seed2 seed9 seed11 seed20
  window c8r1: drawn by seed2 seed3 seed9 seed10 seed13 seed15 seed16 seed20
  window c9r1: drawn by sts_corr_asap7_1g5 seed6 seed9 seed13 seed16 seed18 seed21
  window c0r2: drawn by sts_corr_asap7_1g5 seed8 seed10 seed19
  window c1r2: drawn by seed7 seed15 seed17
  window c2r2: drawn by seed2 seed10 seed11 seed13 seed14 seed15 seed17 seed20
  window c3r2: drawn by seed11 seed12 seed18
  window c4r2: drawn by seed2 seed3 seed6 seed11 seed12 seed14 seed16 seed19
  window c5r2: drawn by seed4 seed8 seed10 seed16 seed19 seed20
  window c6r2: drawn by seed5 seed6 seed7 seed10 seed12 seed15 seed16 seed17 seed20
  window c7r2: drawn by sts_corr_asap7_1g5 seed6 seed7 seed9 seed13 seed14 seed15 seed18 seed19 seed20
  window c8r2: drawn by seed5 seed7 seed8 seed9 seed10 seed12 seed16 seed17 seed18 seed19
  window c9r2: drawn by seed3 seed4 seed8 seed11 seed17 seed19
  window c0r3: drawn by seed4 seed5
  window c1r3: drawn by seed5 seed7 seed9 seed11 seed12 seed13 seed18 seed19
  window c2r3: drawn by seed4 seed5 seed6 seed8 seed9 seed13 seed14 seed16 seed19
  window c3r3: drawn by seed6 seed14 seed15
  window c4r3: drawn by sts_corr_asap7_1g5 seed14 seed21
  window c5r3: drawn by seed2 seed6 seed8 seed9 seed10 seed11 seed12 seed14 seed19
  window c6r3: drawn by seed2 seed3 seed5 seed10 seed12 seed14 seed19 seed21
  window c7r3: drawn by seed2 seed9 seed10 seed12 seed13 seed15 seed16 seed17 seed18 seed21
  window c8r3: drawn by seed3 seed4 seed5 seed10 seed14 seed18
  window c9r3: drawn by seed7 seed8 seed13 seed14 seed15 seed16 seed17 seed20
  window c0r4: drawn by seed5 seed6 seed7 seed12 seed13 seed16 seed19
  window c1r4: drawn by seed14 seed15 seed17 seed21
  window c2r4: drawn by sts_corr_asap7_1g5 seed2 seed4 seed7 seed10 seed13 seed17 seed19
  window c3r4: drawn by seed3 seed4 seed8 seed11 seed15 seed16
  window c4r4: drawn by seed12 seed14 seed16 seed20
  window c5r4: drawn by sts_corr_asap7_1g5 seed2 seed4 seed6 seed11 seed15 seed16
  window c6r4: drawn by sts_corr_asap7_1g5 seed2 seed4 seed5 seed8 seed10 seed11 seed12 seed18 seed19 seed20
  window c7r4: drawn by seed3 seed5 seed9 seed12 seed14 seed17 seed21
  window c8r4: drawn by sts_corr_asap7_1g5 seed4 seed9 seed13 seed15 seed20 seed21
  window c9r4: drawn by sts_corr_asap7_1g5 seed2 seed3 seed8 seed20 seed21
  window c0r5: drawn by sts_corr_asap7_1g5 seed3 seed8 seed14 seed16 seed21
  window c1r5: drawn by seed2 seed3 seed4 seed7 seed8 seed11 seed13 seed17 seed18 seed20 seed21
  window c2r5: drawn by seed2 seed3 seed5 seed6 seed9 seed11 seed14 seed15 seed17 seed18 seed19
  window c3r5: drawn by seed2 seed4 seed5 seed9 seed11 seed13 seed20 seed21
  window c4r5: drawn by seed8 seed9 seed10 seed13 seed14 seed21
  window c5r5: drawn by seed2 seed18
  window c6r5: drawn by seed3 seed4 seed5 seed6 seed8 seed18
  window c7r5: drawn by seed5 seed6 seed8 seed10 seed17 seed19 seed21
  window c8r5: drawn by seed7 seed13 seed14 seed15 seed17
  window c9r5: drawn by seed2 seed11 seed15 seed16 seed18 seed19
  window c0r6: drawn by seed3 seed4 seed6 seed7 seed17 seed20 seed21
  window c1r6: drawn by seed6 seed9 seed18 seed19 seed21
  window c2r6: drawn by seed2 seed4 seed5 seed11 seed12 seed13 seed15 seed17 seed18
  window c3r6: drawn by sts_corr_asap7_1g5 seed3 seed5 seed9 seed10 seed16 seed17 seed18
  window c4r6: drawn by sts_corr_asap7_1g5 seed3 seed10 seed13
  window c5r6: drawn by sts_corr_asap7_1g5 seed2 seed5 seed9 seed12 seed16
  window c6r6: drawn by sts_corr_asap7_1g5 seed3 seed5 seed8 seed9 seed11 seed13
  window c7r6: drawn by sts_corr_asap7_1g5 seed7 seed9 seed14 seed18 seed19 seed20 seed21
  window c8r6: drawn by sts_corr_asap7_1g5 seed4 seed6 seed12 seed14 seed20
  window c9r6: drawn by seed2 seed3 seed8 seed9 seed14 seed21
  window c0r7: drawn by seed2
  window c1r7: drawn by seed3 seed12 seed13 seed15 seed16 seed17 seed21
  window c2r7: drawn by seed2 seed3 seed4 seed8 seed12 seed18
  window c3r7: drawn by seed2 seed3 seed6 seed8 seed10 seed16 seed17 seed18
  window c4r7: drawn by seed3 seed6 seed7 seed8 seed9 seed13 seed16 seed17 seed18
  window c5r7: drawn by seed2 seed10 seed15 seed17
  window c6r7: drawn by sts_corr_asap7_1g5 seed3 seed5 seed6 seed7 seed8 seed10 seed12 seed16 seed17 seed18 seed21
  window c7r7: drawn by seed10 seed19
  window c8r7: drawn by seed4 seed10 seed13 seed14 seed16 seed18 seed21
  window c0r8: drawn by seed3 seed9 seed17 seed21
  window c1r8: drawn by seed5 seed6 seed13 seed14 seed15
  window c2r8: drawn by seed4 seed8 seed13 seed21
  window c3r8: drawn by sts_corr_asap7_1g5 seed7 seed10 seed12 seed13 seed17 seed20
  window c4r8: drawn by seed3 seed5 seed7 seed11 seed12 seed14 seed16 seed19 seed20
  window c5r8: drawn by sts_corr_asap7_1g5 seed2 seed7 seed11 seed15
  window c6r8: drawn by seed4 seed5 seed14
  window c7r8: drawn by sts_corr_asap7_1g5 seed2 seed6 seed10 seed11 seed12 seed17 seed20 seed21
  window c8r8: drawn by seed7 seed11 seed12 seed14
  window c9r8: drawn by sts_corr_asap7_1g5 seed6 seed8 seed16 seed20
  window c0r9: drawn by seed2 seed3 seed4 seed5 seed6 seed8 seed10 seed13 seed14 seed18
  window c1r9: drawn by seed2 seed3 seed4 seed5 seed9 seed12 seed19 seed20
  window c2r9: drawn by seed12 seed13 seed20
  window c3r9: drawn by sts_corr_asap7_1g5 seed3 seed5 seed7 seed11 seed12 seed18 seed19 seed21
  window c4r9: drawn by sts_corr_asap7_1g5 seed4 seed5 seed7 seed8 seed9 seed10 seed11 seed12 seed13 seed14 seed15 seed17
  window c5r9: drawn by sts_corr_asap7_1g5 seed4 seed5 seed7 seed9 seed11 seed16 seed18 seed19 seed21
  window c6r9: drawn by seed3 seed6 seed9 seed11 seed13 seed15 seed16 seed17 seed19 seed20
  window c7r9: drawn by seed7 seed9 seed15 seed17 seed21
  window c8r9: drawn by sts_corr_asap7_1g5 seed2 seed4 seed7 seed14 seed17
  window c9r9: drawn by sts_corr_asap7_1g5 seed4 seed7 seed8 seed9 seed11 seed14 seed15
  window c0r10: drawn by seed4 seed9 seed11 seed12 seed19 seed20 seed21
  window c1r10: drawn by seed4 seed5 seed10 seed11 seed18
  window c2r10: drawn by seed2 seed3 seed6 seed7 seed12 seed13 seed14 seed15 seed16 seed19 seed20 seed21
  window c3r10: drawn by sts_corr_asap7_1g5 seed2 seed4 seed5 seed8 seed14 seed15 seed16
  window c4r10: drawn by sts_corr_asap7_1g5 seed4 seed6 seed7 seed10 seed11 seed16 seed17 seed18 seed20 seed21
  window c5r10: drawn by seed4 seed6 seed8 seed9 seed13 seed15 seed16 seed17 seed18 seed19 seed21
  window c6r10: drawn by seed7 seed9 seed10 seed11 seed13 seed18 seed20 seed21
  window c7r10: drawn by seed7 seed12 seed20 seed21
  window c8r10: drawn by sts_corr_asap7_1g5 seed2 seed6 seed15 seed16 seed18 seed19 seed20
  window c9r10: drawn by seed3 seed5 seed17 seed18
  window c0r11: drawn by seed10
  window c1r11: drawn by seed20
  window c2r11: drawn by sts_corr_asap7_1g5 seed4 seed5 seed7 seed12 seed14 seed20
  window c3r11: drawn by sts_corr_asap7_1g5 seed3 seed8 seed9 seed10 seed11 seed12 seed15 seed19
  window c4r11: drawn by sts_corr_asap7_1g5 seed5 seed6 seed8 seed9 seed11 seed13 seed18 seed19 seed21
  window c5r11: drawn by seed2 seed3 seed4 seed6 seed7
  window c6r11: drawn by seed6 seed7 seed10 seed11 seed16
  window c7r11: drawn by seed6 seed9
  window c8r11: drawn by seed3 seed7 seed19
  window c9r11: drawn by seed2 seed5 seed7 seed12 seed15 seed19 seed20
  window c9r7 not drawn: x 84.56 to 93.96 um, y 65.52 to 74.88 um, 121 cells by origin (cells with flat names 93, g_lane[*] 28)
  DRC WINDOWS OPEN: 1 of 120 windows drawn by no folder
  make: *** [mk/checks.mk:276: drc-windows-asap7_1g5] Error 1

