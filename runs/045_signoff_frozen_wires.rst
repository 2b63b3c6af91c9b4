Whole sign-off with the frozen wires step
=========================================

Run 045 ran ``make signoff`` (without ``RECORD`` or ``RELEASE``) in the
working checkout at commit 7b2731f (2026-12-24). The run's build folder
holds run 041's layouts, which equal release 1.3's (run 042) byte for
byte, so the build step had nothing to remake. The run is the first
whole sign-off with the eight planted ``RESULT`` faults of
``sts_corr_asap7_eco`` (run 043) and with the new ``frozen wires`` step of
each ECO level (``make <level>_eco-frozen-wires``). Without the release
bars, IHP's sign-off also runs the kit's extra DRC rules, which is why
its two runs took about 15 minutes each. It passed 74 of 74 steps::

  signoff: 74 steps in 5139 s
  signoff:   signoff-build PASS 2 s
  signoff:   signoff-sources-asap7 PASS 1 s
  signoff:   signoff-sources-ihp PASS 2 s
  signoff:   signoff-sources-asap7_1g5 PASS 1 s
  signoff:   signoff-sources-asap7_eco PASS 2 s
  signoff:   signoff-sources-ihp_eco PASS 1 s
  signoff:   signoff-sources-asap7_1g5_eco PASS 2 s
  signoff:   signoff-run-asap7 PASS 501 s
  signoff:   signoff-run-ihp PASS 895 s
  signoff:   signoff-run-asap7_1g5 PASS 437 s
  signoff:   signoff-run-asap7_eco PASS 882 s
  signoff:   signoff-run-ihp_eco PASS 896 s
  signoff:   signoff-run-asap7_1g5_eco PASS 631 s
  signoff:   signoff-floorplan-asap7 PASS 4 s
  signoff:   signoff-clocks-asap7 PASS 1 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 1 s
  signoff:   signoff-bench-sim-asap7 PASS 4 s
  signoff:   signoff-enable-faults-asap7 PASS 50 s
  signoff:   signoff-pair-asap7 PASS 1 s
  signoff:   signoff-scan-enable-asap7 PASS 69 s
  signoff:   signoff-cells-asap7 PASS 15 s
  signoff:   signoff-floorplan-ihp PASS 4 s
  signoff:   signoff-clocks-ihp PASS 1 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 0 s
  signoff:   signoff-bench-sim-ihp PASS 5 s
  signoff:   signoff-enable-faults-ihp PASS 48 s
  signoff:   signoff-pair-ihp PASS 1 s
  signoff:   signoff-scan-enable-ihp PASS 36 s
  signoff:   signoff-cells-ihp PASS 26 s
  signoff:   signoff-floorplan-asap7_1g5 PASS 3 s
  signoff:   signoff-clocks-asap7_1g5 PASS 1 s
  signoff:   signoff-scan-asap7_1g5 PASS 0 s
  signoff:   signoff-reset-asap7_1g5 PASS 1 s
  signoff:   signoff-bench-sim-asap7_1g5 PASS 5 s
  signoff:   signoff-enable-faults-asap7_1g5 PASS 51 s
  signoff:   signoff-pair-asap7_1g5 PASS 1 s
  signoff:   signoff-scan-enable-asap7_1g5 PASS 71 s
  signoff:   signoff-cells-asap7_1g5 PASS 16 s
  signoff:   signoff-floorplan-asap7_eco PASS 14 s
  signoff:   signoff-clocks-asap7_eco PASS 1 s
  signoff:   signoff-scan-asap7_eco PASS 0 s
  signoff:   signoff-reset-asap7_eco PASS 1 s
  signoff:   signoff-bench-sim-asap7_eco PASS 6 s
  signoff:   signoff-enable-faults-asap7_eco PASS 55 s
  signoff:   signoff-pair-asap7_eco PASS 1 s
  signoff:   signoff-scan-enable-asap7_eco PASS 69 s
  signoff:   signoff-cells-asap7_eco PASS 11 s
  signoff:   signoff-floorplan-ihp_eco PASS 13 s
  signoff:   signoff-clocks-ihp_eco PASS 1 s
  signoff:   signoff-scan-ihp_eco PASS 1 s
  signoff:   signoff-reset-ihp_eco PASS 0 s
  signoff:   signoff-bench-sim-ihp_eco PASS 4 s
  signoff:   signoff-enable-faults-ihp_eco PASS 53 s
  signoff:   signoff-pair-ihp_eco PASS 1 s
  signoff:   signoff-scan-enable-ihp_eco PASS 35 s
  signoff:   signoff-cells-ihp_eco PASS 19 s
  signoff:   signoff-floorplan-asap7_1g5_eco PASS 14 s
  signoff:   signoff-clocks-asap7_1g5_eco PASS 1 s
  signoff:   signoff-scan-asap7_1g5_eco PASS 1 s
  signoff:   signoff-reset-asap7_1g5_eco PASS 0 s
  signoff:   signoff-bench-sim-asap7_1g5_eco PASS 5 s
  signoff:   signoff-enable-faults-asap7_1g5_eco PASS 53 s
  signoff:   signoff-pair-asap7_1g5_eco PASS 0 s
  signoff:   signoff-scan-enable-asap7_1g5_eco PASS 69 s
  signoff:   signoff-cells-asap7_1g5_eco PASS 11 s
  signoff:   signoff-frozen-wires-asap7_eco PASS 2 s
  signoff:   signoff-frozen-wires-ihp_eco PASS 2 s
  signoff:   signoff-frozen-wires-asap7_1g5_eco PASS 2 s
  signoff:   signoff-bench-bounds PASS 4 s
  signoff:   signoff-bench-bounds-eco PASS 4 s
  signoff:   signoff-pin-compat PASS 0 s
  signoff:   signoff-pin-compat-eco PASS 3 s
  74 of 74 steps passed
  signoff: signed off

The frozen wires step compares each ECO level's routed DEF with its base
level's, statement by statement::

  north band above y 91412 database units
  components: 191593 in the base, 191523 in the ECO; 39 patch cells added, 131 band fillers removed and 22 added, 0 changed
  nets: 35177 in the base, 35216 in the ECO; 108 differ, of 108 changed nets; 35108 unchanged, 919 clock nets among them
  other sections: 18265 lines, equal
  FROZEN WIRES PASS
  north band above y 1127196 database units
  components: 114965 in the base, 114993 in the ECO; 38 patch cells added, 61 band fillers removed and 51 added, 0 changed
  nets: 46037 in the base, 46075 in the ECO; 107 differ, of 107 changed nets; 45968 unchanged, 2361 clock nets among them
  other sections: 35473 lines, equal
  FROZEN WIRES PASS
  north band above y 91412 database units
  components: 189279 in the base, 189209 in the ECO; 39 patch cells added, 131 band fillers removed and 22 added, 0 changed
  nets: 35924 in the base, 35963 in the ECO; 108 differ, of 108 changed nets; 35855 unchanged, 893 clock nets among them
  other sections: 18485 lines, equal
  FROZEN WIRES PASS

The three blocks above are ``sts_corr_asap7_eco``, ``sts_corr_ihp_eco``
and ``sts_corr_asap7_1g5_eco``, in that order. So on every level no base
component moved, changed master or was removed beyond fillers of the
north band. The only nets that differ are the changed nets. The 919,
2,361 and 893 clock nets, and all special wiring, are the same as the
base level's.

After the run, ``make <level>_eco-frozen-wires-faults`` wrote four faulty
copies of each ECO DEF (``scripts/frozen_wires_faults.py``): the first
clock net's first routed point moved 36 nm east, the first filler south of
the band removed, a logic cell moved by one site, and the first special
wire's point moved 36 nm. The check failed on each copy and named the
change, and it passed on the unchanged DEF::

  unchanged DEF: exit 0
  clock_wire: exit 1, caught (net _07955_ differs)
  filler_south: exit 1, caught (component removed outside the rule: - FILLER_0_100)
  cell_moved: exit 1, caught (component changed: - _32278_)
  special_net: exit 1, caught (other sections differ first)
  frozen wires faults: PASS, 4 of 4 faulty copies caught
  unchanged DEF: exit 0
  clock_wire: exit 1, caught (net _00001_ differs)
  filler_south: exit 1, caught (component removed outside the rule: - FILLER_0_1006)
  cell_moved: exit 1, caught (component changed: - _30905_)
  special_net: exit 1, caught (other sections differ first)
  frozen wires faults: PASS, 4 of 4 faulty copies caught
  unchanged DEF: exit 0
  clock_wire: exit 1, caught (net _07955_ differs)
  filler_south: exit 1, caught (component removed outside the rule: - FILLER_0_100)
  cell_moved: exit 1, caught (component changed: - _32687_)
  special_net: exit 1, caught (other sections differ first)
  frozen wires faults: PASS, 4 of 4 faulty copies caught

The lines are for ``sts_corr_asap7_eco``, ``sts_corr_ihp_eco`` and
``sts_corr_asap7_1g5_eco``, in that order. The faults script also failed
when it was given the grade's base DEF for ``sts_corr_asap7_eco``, since
the unchanged DEF must pass first.
