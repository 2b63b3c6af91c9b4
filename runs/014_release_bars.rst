Release bars and the testbench in four states
=============================================

The testbench had run only in Verilator, through sign-off. Run in the
four-state simulator, every run of both kits failed in its first cycles::

  ERROR: rtl/corr_ctrl.sv:287: [ProcAssertFail] concurrent assertion failed
         Time: 2000  Scope: sts_corr_tb.dut.u_ctrl

The internal reset comes from a two-flop synchronizer and is unknown until
that has clocked. The assertions were disabled by ``!reset_n``, which is
unknown too, so they were judged on unknown registers. They are now
disabled while the internal reset is not a known 1. Synthesis reads no
assertion, and both synthesized netlists stayed byte for byte those of the
freeze (SHA-256 ``e2fd753c...`` for ASAP7, ``e9cc1c55...`` for IHP). The
change is listed in the plan's RTL freeze section.

``make bench-sim`` now runs the nine bench runs in that simulator on each
kit's RTL, in CI and in ``make signoff``. It failed all nine runs on the
frozen RTL and on a copy with an assertion that is false after reset, and
passes 9 of 9 on both kits in about 6 s a kit.

Before the change, ``signoff run --release`` ran on the layouts of run 013
(commit 60bba36) and gave ``SIGNOFF PASS`` on both kits, so the release
bars add nothing that this design misses. ``make signoff RELEASE=1`` then
ran in a fresh clone of commit d1f8e21::

  signoff: 17 steps in 1600 s
  signoff: signed off
  SIGNOFF PASS sts_corr_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sts_corr_ihp: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The routed DEF of each kit equalled that of run 013, and every figure
repeated it (ASAP7 setup +26.9 ps, hold +5.0 ps; IHP +0.505 ns and
+0.029 ns). The GDS files have the same size and differ only in the date
fields of their library and structure records. ``lock`` was not
applicable in the clone, which has no locked copy of the limits beside it.
