Record of release 1.1
=====================

``make signoff RECORD=1`` ran in the working checkout on commit 3b092a3,
whose layouts had been built at seven layout threads from the same
files, and wrote sign-off's figures to ``runs/signoff.csv`` (committed as
8b865b2). It passed 23 of 23 steps in 2,370 s, the IHP sign-off taking
1,095 s with the kit's extra DRC rules::

  SIGNOFF PASS sts_corr_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS sts_corr_ihp: 29 passed; not applicable: frozen, macros, levels, faults, record

The lock check passed on both kits (3 of 3 items), with the locked files
beside the checkout. Every goal was judged and met (the goals check's
items in each ``report.json``)::

  asap7 pass power_mw 8.7183 (at most 12.3)
  asap7 pass utilisation_pct 56.307 (at most 58)
  ihp   pass power_mw 35.086 (at most 53.7)
  ihp   pass utilisation_pct 55.613 (at most 58)

with cycles per pulse (3), result latency (14) and die area met as in
release 1.0. IHP's drc check passed with the decks ``extra0.drc`` to
``extra5.drc`` of the kit's extra rules, which the release bars leave out.

.. list-table:: Sign-off figures, release 1.0 (run 022) and this run
   :header-rows: 1

   * - Figure
     - ASAP7, 022
     - ASAP7, 026
     - IHP, 022
     - IHP, 026
   * - Setup slack
     - +27.1 ps
     - +27.2 ps
     - +0.499 ns
     - +0.367 ns
   * - Hold slack
     - +4.5 ps
     - +1.1 ps
     - +0.030 ns
     - +0.029 ns
   * - Workload power, TT
     - 15.39 mW
     - 8.72 mW
     - 67.10 mW
     - 35.09 mW
   * - Cell area, utilization
     - 5,836 um2, 58.07%
     - 5,658 um2, 56.31%
     - 894,343 um2, 57.97%
     - 858,015 um2, 55.61%
   * - Placed cells
     - 35,866
     - 34,321
     - 45,864
     - 45,835
   * - Static IR drop
     - 1.36%
     - 1.20%
     - 0.13%
     - 0.14%
   * - Timed endpoints
     - 40,335
     - 40,729
     - 40,335
     - 40,729

The worst ASAP7 hold path, +1.1 ps, runs in the shift mode at the fast
corner from the ``scan_en`` port to ``u_regs.dropped[2]``'s SE pin, which
hangs on the port net ahead of the scan enable tree. Its own hold repair
left it at the flow's margin of 5 ps on placement parasitics. The release
run (027) rebuilt the same layouts, byte for byte.
