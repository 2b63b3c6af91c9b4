Testbench draws in the same order in every simulator
====================================================

With one seed, the ``random`` and ``sequencing`` runs gave different
stimulus in Verilator and in the four-state simulator::

  Verilator:  [126] random: segment 0, BLOCK_LEN 8, spacing 3 to 3, early 0, drop 0, extra 0
  four-state: [126] random: segment 0, BLOCK_LEN 8, spacing 3 to 6, early 0, drop 0, extra 1

Two small test modules showed the first cause. Verilator evaluated a
call's arguments, and the operands of a sum, right to left, and the
four-state simulator left to right, so a statement with several draws,
such as ``set_traffic(3, pick(3, 7), ...)``, took them in different order.
A cycle trace of the inputs showed the second. In ``sequencing`` the first
difference was at cycle 127, where Verilator's traffic generator was 125
draws ahead. Printing the generator's state around each statement of
``drive_inputs`` placed the draws at ``smp_data = {8{traffic_random()}}``,
which Verilator made on every cycle, also while the branch around it was
not taken, in both its conditional-expression form and an ``if`` form.

Each draw now stands in a statement of its own, in the written order, and
the replicated draw goes through a variable. The trace of every input in
every cycle then matched in all nine runs at ASAP7 periods. The RTL did
not change.

.. list-table::
   :header-rows: 1

   * - Run, ASAP7 periods
     - Verilator before
     - Four-state before
     - Both after
   * - ``random``, cycles and pulses
     - 9,273 and 2,078
     - 8,584 and 1,818
     - 8,584 and 1,818
   * - ``sequencing``, cycles and pulses
     - 4,402 and 1,106
     - 4,401 and 1,107
     - 4,401 and 1,107
   * - Other seven runs
     - same counts, other samples between pulses
     - 
     - four-state counts and samples

``make signoff RELEASE=1`` then ran in a fresh clone of commit fc7a101::

  signoff: 17 steps in 1469 s
  17 of 17 steps passed
  signoff: signed off
  PASS  mutants      2 of 2 items passed, 467 s
  SIGNOFF PASS sts_corr_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sts_corr_ihp: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

Mutants stayed at 30 of 30 and 20 of 20 on both kits, and line coverage at
99.8% (527 of 528). The routed DEF files equalled those of runs 013 and
014, so slack, area and drop did not move. Power, which takes its activity
from the ``workload`` run, changed with the stimulus from 15.376 to
15.386 mW on ASAP7 and from 67.04 to 67.09 mW on IHP, within the record
check's bounds. CI passed 12 of 12 steps in 243 s in a clean clone of the
same commit.
