Record of release 1.2
=====================

``make signoff RECORD=1`` ran in the working checkout on commit 8f0c7e0
(the eco step of run 033 and the grade's ``make bench-watchdog``), with
the layouts of all three levels built at seven layout threads from the
same files, and wrote sign-off's figures to ``runs/signoff.csv``. The
grade's enable check then failed on its core_reset run; the commit after
it runs that check with the raised watchdog (``make
enable-faults-asap7_1g5`` passed, 17 of 17 enables caught), and the
release run repeats every step. It ran 36 steps in 3,149 s and passed 33::

  signoff:   signoff-build PASS 1 s
  signoff:   signoff-sources-asap7 PASS 2 s
  signoff:   signoff-sources-ihp PASS 2 s
  signoff:   signoff-sources-asap7_1g5 PASS 2 s
  signoff:   signoff-run-asap7 PASS 703 s
  signoff:   signoff-run-ihp PASS 994 s
  signoff:   signoff-run-asap7_1g5 OPEN 499 s
  signoff:   signoff-floorplan-asap7 PASS 5 s
  signoff:   signoff-clocks-asap7 PASS 198 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 1 s
  signoff:   signoff-bench-sim-asap7 PASS 5 s
  signoff:   signoff-enable-faults-asap7 PASS 56 s
  signoff:   signoff-pair-asap7 PASS 6 s
  signoff:   signoff-scan-enable-asap7 PASS 78 s
  signoff:   signoff-cells-asap7 PASS 17 s
  signoff:   signoff-floorplan-ihp PASS 4 s
  signoff:   signoff-clocks-ihp PASS 93 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 0 s
  signoff:   signoff-bench-sim-ihp PASS 4 s
  signoff:   signoff-enable-faults-ihp PASS 49 s
  signoff:   signoff-pair-ihp PASS 5 s
  signoff:   signoff-scan-enable-ihp PASS 40 s
  signoff:   signoff-cells-ihp PASS 32 s
  signoff:   signoff-floorplan-asap7_1g5 PASS 5 s
  signoff:   signoff-clocks-asap7_1g5 PASS 212 s
  signoff:   signoff-scan-asap7_1g5 PASS 1 s
  signoff:   signoff-reset-asap7_1g5 PASS 1 s
  signoff:   signoff-bench-sim-asap7_1g5 FAIL 6 s
  signoff:   signoff-enable-faults-asap7_1g5 FAIL 5 s
  signoff:   signoff-pair-asap7_1g5 PASS 8 s
  signoff:   signoff-scan-enable-asap7_1g5 PASS 82 s
  signoff:   signoff-cells-asap7_1g5 PASS 17 s
  signoff:   signoff-bench-watchdog PASS 7 s
  signoff:   signoff-pin-compat PASS 0 s

The three sign-off verdicts::

  SIGNOFF PASS sts_corr_asap7: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS sts_corr_ihp: 29 passed; not applicable: frozen, macros, levels, faults, record
  SIGNOFF OPEN sts_corr_asap7_1g5 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenn

The two 1.248 GHz levels give ``SIGNOFF PASS``. The grade is OPEN, not
signed off: every check passed but bench, coverage, mutants and gatesim,
which fail only on the locked testbench's core_reset run and stand in
``signoff/pending`` (run 033). Its four-state testbench step fails on the
same run; ``make bench-watchdog`` passed all nine runs with that run's
watchdog raised.

Goals (the goals check's items in each ``report.json``)::

  asap7      power_mw         8.7656 (at most 12.3)
  asap7      utilisation_pct  56.361 (at most 58)
  ihp        power_mw         35.235 (at most 53.7)
  ihp        utilisation_pct  55.623 (at most 58)
  asap7_1g5  power_mw         10.531 (at most 12.3)
  asap7_1g5  utilisation_pct  57.294 (at most 58)

Every line of the grade's summary::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 20 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 30 s
  PASS  grid         7 of 7 items passed, 41 s
  PASS  design       14 of 14 items passed, 43 s
  PASS  crossings    12 of 12 items passed, 74 s
  PASS  equiv        5 of 5 items passed, 99 s
  PASS  parasitics   3 of 3 items passed, 109 s
  PASS  electrical   13 of 13 items passed, 109 s
  PASS  corners      11 of 11 items passed, 111 s
  PASS  slack        39 of 39 items passed, 112 s
  PASS  lvs          7 of 7 items passed, 127 s
  PASS  routing      6 of 6 items passed, 138 s
  PASS  rtl          5 of 5 items passed, 267 s
  OPEN  coverage     1 of 2 items passed, 295 s
  OPEN  bench        12 of 13 items passed, 299 s
  OPEN  mutants      0 of 1 items passed, 322 s
  PASS  drc          3 of 3 items passed, 323 s
  PASS  exceptions   3 of 3 items passed, 384 s
  PASS  constrained  19 of 19 items passed, 384 s
  PASS  clocks       16 of 16 items passed, 384 s
  PASS  sdc          23 of 23 items passed, 385 s
  OPEN  gatesim      16 of 18 items passed, 403 s
  PASS  power        4 of 4 items passed, 406 s
  PASS  ir           2 of 2 items passed, 494 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN sts_corr_asap7_1g5 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenn

Changes against release 1.1's figures (run 026) on the 1.248 GHz levels
come from the flow changes of runs 030 and 031 (port budgets read on
estimated wires, an input buffer on ``scan_en``): ASAP7 setup +24.6 ps
(+27.2), hold +6.0 ps (+1.1), power 8.766 mW (8.718); IHP setup
+0.444 ns (+0.367), hold +0.065 ns (+0.029), power 35.24 mW (35.09).
