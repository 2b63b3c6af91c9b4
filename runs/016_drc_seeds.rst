ASAP7 DRC on more windows
=========================

Sign-off runs ASAP7's deck on 36 of the die's 120 windows, drawn by its
seed, so one run leaves most of the block unchecked. The drc check ran
alone on the layout of run 015 (commit fc7a101) with four more seeds::

  signoff run signoff/sts_corr_asap7.toml --only drc --seed N -j 3 --out build/drc_seedN

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Violations
     - Markers in rules that stock blocks break too
   * - 1 (run 015)
     - pass
     - 0
     - not recorded here
   * - 2
     - pass
     - 0
     - 9,816
   * - 3
     - pass
     - 0
     - 9,959
   * - 4
     - pass
     - 0
     - 10,372
   * - 5
     - pass
     - 0
     - 9,460

Every run passed its three items (GDS wires, GDS cells, deck). Which
windows each seed drew was not read out, so the share of the die that the
five seeds covered together is not known.

On IHP the deck covers the whole die, but a ``--release`` run of over
10,000 cells leaves out the kit's extra rules, as run 015 did::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells

The drc check therefore ran alone, without ``--release``, on the same
layout, and passed with the extra rules in 911 s::

  PASS  drc          3 of 3 items passed, 911 s
          note: density was not checked
