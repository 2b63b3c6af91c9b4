ASAP7 DRC with more seeds, release 1.2
======================================

Sign-off runs ASAP7's deck on 36 of the die's 120 windows, drawn by its
seed. On release 1.2's two ASAP7 layouts (commit 3e87cbb, the layouts of
runs 034 and 035, which equal the working checkout's byte for byte) the
drc check ran alone with eight more seeds each, four runs at a time::

  signoff run signoff/sts_corr_LEVEL.toml --only drc --seed N -j 3 --out DIR

Every run passed its three items (GDS wires, GDS cells, deck), with no
violation:

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Verdict
     - Markers in rules that stock blocks break too, not judged
   * - ``sts_corr_asap7``
     - 2
     - pass
     - 9,583 in 10 rules
   * - ``sts_corr_asap7``
     - 3
     - pass
     - 9,699 in 10 rules
   * - ``sts_corr_asap7``
     - 4
     - pass
     - 10,235 in 11 rules
   * - ``sts_corr_asap7``
     - 5
     - pass
     - 9,723 in 13 rules
   * - ``sts_corr_asap7``
     - 6
     - pass
     - 9,725 in 10 rules
   * - ``sts_corr_asap7``
     - 7
     - pass
     - 10,198 in 11 rules
   * - ``sts_corr_asap7``
     - 8
     - pass
     - 9,502 in 10 rules
   * - ``sts_corr_asap7``
     - 9
     - pass
     - 10,127 in 9 rules
   * - ``sts_corr_asap7_1g5``
     - 2
     - pass
     - 9,868 in 10 rules
   * - ``sts_corr_asap7_1g5``
     - 3
     - pass
     - 9,770 in 10 rules
   * - ``sts_corr_asap7_1g5``
     - 4
     - pass
     - 9,944 in 12 rules
   * - ``sts_corr_asap7_1g5``
     - 5
     - pass
     - 9,560 in 14 rules
   * - ``sts_corr_asap7_1g5``
     - 6
     - pass
     - 9,758 in 11 rules
   * - ``sts_corr_asap7_1g5``
     - 7
     - pass
     - 9,735 in 11 rules
   * - ``sts_corr_asap7_1g5``
     - 8
     - pass
     - 9,420 in 11 rules
   * - ``sts_corr_asap7_1g5``
     - 9
     - pass
     - 9,955 in 11 rules

Which windows these seeds drew was not read out for these layouts (run
028 placed them for release 1.1's layout with a KLayout session that is
not committed, and found that seeds 2 to 15 covered 117 of 120 windows
there). The draw is the command's own, so seeds 2 to 9 here may leave
some windows unchecked.
