Whole sign-off from a clean checkout
====================================

``make signoff`` ran once in a fresh clone of commit 31d5647, with an
empty ``build/``. It built both kits from the RTL to GDS side by side at 7
threads each, renewed the feed points, ran the whole sign-off of each kit
in turn with ``-j 12`` and without ``--record``, and then the project's own
checks of each kit::

  signoff: 15 steps in 1902 s
  signoff:   signoff-build PASS 108 s
  signoff:   signoff-run-asap7 PASS 496 s
  signoff:   signoff-run-ihp PASS 917 s
  signoff:   signoff-clocks-asap7 PASS 241 s
  signoff:   signoff-clocks-ihp PASS 97 s
  15 of 15 steps passed
  signoff: signed off

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sts_corr_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sts_corr_ihp: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The layouts repeated run 009 exactly: the same slack (+26.9 ps and +5.0 ps
on ASAP7, +0.505 ns and +0.029 ns on IHP), cell counts, utilization and IR
drop, and the feed point files came out unchanged. The ``record`` check
compared every figure with ``runs/signoff.csv`` and passed.

Not checked in this run: the ``lock`` check had no locked copy of the
limits beside the clone to compare with, and was not applicable. It passed
in the working checkout's runs of run 009.
