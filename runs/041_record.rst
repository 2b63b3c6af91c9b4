Record of six levels
====================

Run 041 ran ``make signoff RECORD=1`` in the working checkout on commit
16cde38 (2026-12-24), the first whole sign-off of the three ECO levels
beside the three base levels, and wrote the figures of all six into
``runs/signoff.csv`` (committed as 9d17af4). The base layouts were those
that the rebuild of run 040 left, equal to release 1.2.1's, so the build
step found every layout up to date::

  signoff: 71 steps in 6300 s
  71 of 71 steps passed
  signoff: signed off

Each level's verdict::

  SIGNOFF PASS sts_corr_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS sts_corr_ihp: 29 passed; not applicable: frozen, macros, levels, faults, record
  SIGNOFF PASS sts_corr_asap7_1g5: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS sts_corr_asap7_eco: 30 passed; not applicable: macros, antenna, levels, record
  SIGNOFF PASS sts_corr_ihp_eco: 30 passed; not applicable: macros, levels, faults, record
  SIGNOFF PASS sts_corr_asap7_1g5_eco: 29 passed; not applicable: macros, antenna, levels, faults, record

On ``sts_corr_asap7_eco`` the frozen check, its five goals and the
planted fault::

  PASS  frozen       6 of 6 items passed, 91 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       1 of 1 items passed, 293 s

The base levels' figures came out as in run 037, so their rows of
``runs/signoff.csv`` did not change. The ECO levels' rows are new:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``sts_corr_asap7_eco``
     - ``sts_corr_ihp_eco``
     - ``sts_corr_asap7_1g5_eco``
   * - Setup, hold
     - +24.6 ps, +5.9 ps
     - +0.378 ns, +0.066 ns
     - +2.2 ps, +3.3 ps
   * - Power (patched workload)
     - 8.69 mW
     - 35.01 mW
     - 10.42 mW
   * - Cells added, removed, resized, moved; nets rerouted
     - 39, 0, 0, 0; 108
     - 38, 0, 0, 0; 107
     - 39, 0, 0, 0; 108
   * - Coverage, mutants
     - 99.8%, 98.9%; 30 of 30, 20 of 20
     - the same
     - the same

The power differs from run 040's (8.77 mW on ASAP7), which ran before the
test patch existed, on the locked testbench's workload. The grade's worst
setup path is ``smp_data[211]`` to ``u_input.samples[211]`` as at the base
level, at +2.19 ps against +1.27 ps there.

The clock report and the two-instance steps of the ECO levels took a
second each, because make found their results of run 040 up to date; the
release run in a clean checkout makes them anew. Four runs of sign-off
took twice their usual time while CI ran in a clean clone beside them.
