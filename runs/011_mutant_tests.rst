Sign-off with the extended testbench
====================================

Runs 009 and 010 left three mutants that the testbench did not catch, from
sign-off's mutants check::

  survivor 21 (all): rtl/corr_combine.sv:297: u_combine.g_copy[7].lane_copy[21] stuck at 0 in 'lane_copy[g] <= hold[l][g];'
  survivor 98 (control): rtl/corr_ctrl.sv:187: 'starts && reject' stuck at 1 as the condition of 'level_snapshot <= clip_level;'
  survivor 99 (control): rtl/corr_compress.sv:76: the value after 'if (!reset_n) begin' stuck at 1, in the logic of g_lane[2].u_compress.magnitude_valid

The first two survived on both kits, the third on IHP alone, where the
bench's ``limits`` run, which caught it at ASAP7 periods, missed it. The
``sequencing``, ``registers`` and ``readback`` runs were extended, as the
verification plan describes, and each new check was seen to fail on a
hand-made copy of the RTL with its mutant. The RTL was not changed.

``make signoff`` then ran again in a fresh clone of commit 03a8de8::

  signoff: 15 steps in 1926 s
  15 of 15 steps passed
  signoff: signed off
  PASS  mutants      2 of 2 items passed, 497 s
  SIGNOFF PASS sts_corr_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sts_corr_ihp: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7, 010
     - ASAP7, 011
     - IHP, 010
     - IHP, 011
   * - Mutants caught, all
     - 29 of 30
     - 30 of 30
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control
     - 19 of 20
     - 20 of 20
     - 18 of 20
     - 20 of 20
   * - Bench cycles, ASAP7 periods
     - about 73,000
     - about 86,500
     -
     -

The layouts and every other figure repeated run 010 exactly, and the
record check passed on both kits. As in run 010, ``lock`` had no locked
copy of the limits beside the clone and was not applicable.
