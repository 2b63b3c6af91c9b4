Release sign-off of the current layouts
=======================================

``make signoff RELEASE=1`` ran in a clean clone of commit 7e30b0d, which
holds the record of run 019. It rebuilt both layouts in 110 s, and their
routed DEF files equal those of run 019 byte for byte. Every step passed::

  signoff:   signoff-run-asap7 PASS 586 s
  signoff:   signoff-run-ihp PASS 487 s
  signoff:   signoff-pair-asap7 PASS 18 s
  signoff:   signoff-scan-enable-asap7 PASS 91 s
  signoff:   signoff-cells-asap7 PASS 13 s
  21 of 21 steps passed
  signoff: signed off

  SIGNOFF PASS sts_corr_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sts_corr_ihp: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The record check compared 17 figures on each kit with ``runs/signoff.csv``
and passed. The goals were met as in run 019. The whole run took 29 minutes
on this machine, against 25 minutes for the 17 steps of run 015. The scan
enable, cell count and two-instance steps gave the figures of run 019.

The release bars leave out IHP's extra DRC rules at this size::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells

They passed on the same layout in run 019. The lock check is not
applicable in a clone outside the project's own folder, as in runs 013 to
015.
