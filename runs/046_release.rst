Release 1.3.1
=============

Run 046 is the release of 1.3.1: a clean clone of commit 43ca85b
(2026-12-24) with the locked files copied into it and an empty build
folder, on a machine that had replaced the one of runs 040 to 045. ``make
signoff RELEASE=1`` rebuilt the three base levels, checked them against
``eco/start.sha256``, made the ECO on each and ran the whole sign-off of
all six levels under the release bars with the project's steps. ``make
handoff``, ``make handoff-faults``, ``make ir-row``, ``make
power-handset``, ``make result-faults`` and ``make result-faults-bad``
ran in the same clone once the build step had finished.

The clone stood where sign-off's lock check finds no lock folder beside
it, so that check gave N/A (nothing was compared) on all six levels,
where run 042 passed it. The locked files
themselves were copied into the clone, and ``git status`` showed no
change.

All 60 hand-off files of the six levels equal run 042's byte for byte
(their SHA-256 sums, listed in ``runs/042_release.rst``), so the layouts,
views and constraints are release 1.3's.

::

  signoff: 74 steps in 6568 s
  signoff:   signoff-build PASS 239 s
  signoff:   signoff-sources-asap7 PASS 2 s
  signoff:   signoff-sources-ihp PASS 3 s
  signoff:   signoff-sources-asap7_1g5 PASS 2 s
  signoff:   signoff-sources-asap7_eco PASS 2 s
  signoff:   signoff-sources-ihp_eco PASS 2 s
  signoff:   signoff-sources-asap7_1g5_eco PASS 2 s
  signoff:   signoff-run-asap7 PASS 608 s
  signoff:   signoff-run-ihp PASS 431 s
  signoff:   signoff-run-asap7_1g5 PASS 547 s
  signoff:   signoff-run-asap7_eco PASS 1151 s
  signoff:   signoff-run-ihp_eco PASS 610 s
  signoff:   signoff-run-asap7_1g5_eco PASS 1027 s
  signoff:   signoff-floorplan-asap7 PASS 5 s
  signoff:   signoff-clocks-asap7 PASS 219 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 2 s
  signoff:   signoff-bench-sim-asap7 PASS 6 s
  signoff:   signoff-enable-faults-asap7 PASS 70 s
  signoff:   signoff-pair-asap7 PASS 8 s
  signoff:   signoff-scan-enable-asap7 PASS 95 s
  signoff:   signoff-cells-asap7 PASS 22 s
  signoff:   signoff-floorplan-ihp PASS 5 s
  signoff:   signoff-clocks-ihp PASS 101 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 1 s
  signoff:   signoff-bench-sim-ihp PASS 6 s
  signoff:   signoff-enable-faults-ihp PASS 64 s
  signoff:   signoff-pair-ihp PASS 7 s
  signoff:   signoff-scan-enable-ihp PASS 42 s
  signoff:   signoff-cells-ihp PASS 37 s
  signoff:   signoff-floorplan-asap7_1g5 PASS 4 s
  signoff:   signoff-clocks-asap7_1g5 PASS 202 s
  signoff:   signoff-scan-asap7_1g5 PASS 1 s
  signoff:   signoff-reset-asap7_1g5 PASS 1 s
  signoff:   signoff-bench-sim-asap7_1g5 PASS 5 s
  signoff:   signoff-enable-faults-asap7_1g5 PASS 53 s
  signoff:   signoff-pair-asap7_1g5 PASS 6 s
  signoff:   signoff-scan-enable-asap7_1g5 PASS 82 s
  signoff:   signoff-cells-asap7_1g5 PASS 21 s
  signoff:   signoff-floorplan-asap7_eco PASS 20 s
  signoff:   signoff-clocks-asap7_eco PASS 111 s
  signoff:   signoff-scan-asap7_eco PASS 1 s
  signoff:   signoff-reset-asap7_eco PASS 1 s
  signoff:   signoff-bench-sim-asap7_eco PASS 7 s
  signoff:   signoff-enable-faults-asap7_eco PASS 63 s
  signoff:   signoff-pair-asap7_eco PASS 6 s
  signoff:   signoff-scan-enable-asap7_eco PASS 76 s
  signoff:   signoff-cells-asap7_eco PASS 15 s
  signoff:   signoff-floorplan-ihp_eco PASS 15 s
  signoff:   signoff-clocks-ihp_eco PASS 60 s
  signoff:   signoff-scan-ihp_eco PASS 1 s
  signoff:   signoff-reset-ihp_eco PASS 1 s
  signoff:   signoff-bench-sim-ihp_eco PASS 5 s
  signoff:   signoff-enable-faults-ihp_eco PASS 65 s
  signoff:   signoff-pair-ihp_eco PASS 6 s
  signoff:   signoff-scan-enable-ihp_eco PASS 43 s
  signoff:   signoff-cells-ihp_eco PASS 28 s
  signoff:   signoff-floorplan-asap7_1g5_eco PASS 19 s
  signoff:   signoff-clocks-asap7_1g5_eco PASS 115 s
  signoff:   signoff-scan-asap7_1g5_eco PASS 0 s
  signoff:   signoff-reset-asap7_1g5_eco PASS 2 s
  signoff:   signoff-bench-sim-asap7_1g5_eco PASS 7 s
  signoff:   signoff-enable-faults-asap7_1g5_eco PASS 69 s
  signoff:   signoff-pair-asap7_1g5_eco PASS 7 s
  signoff:   signoff-scan-enable-asap7_1g5_eco PASS 86 s
  signoff:   signoff-cells-asap7_1g5_eco PASS 15 s
  signoff:   signoff-frozen-wires-asap7_eco PASS 3 s
  signoff:   signoff-frozen-wires-ihp_eco PASS 3 s
  signoff:   signoff-frozen-wires-asap7_1g5_eco PASS 3 s
  signoff:   signoff-bench-bounds PASS 6 s
  signoff:   signoff-bench-bounds-eco PASS 6 s
  signoff:   signoff-pin-compat PASS 0 s
  signoff:   signoff-pin-compat-eco PASS 3 s
  signoff: signed off
  signoff: signed off

Sign-off lines of each level (frozen, coverage, mutants, faults, record, figures and verdict)::

  signoff 1.6d: sts_corr_asap7 (block, asap7); logs in build/signoff/sts_corr_asap7
  N/A   frozen       the configuration freezes nothing
  PASS  bench        13 of 13 items passed, 154 s
  PASS  coverage     3 of 3 items passed, 300 s
  PASS  mutants      2 of 2 items passed, 471 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=31865 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5663.8 wire_length_um=1.5388e+05 power_mw=8.7656 period_ns=0.801 setup_slack_ns=0.024624 hold_slack_ns=0.005984 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  
  signoff 1.6d: sts_corr_ihp (block, ihp-sg13g2); logs in build/signoff/sts_corr_ihp
  N/A   frozen       the configuration freezes nothing
  PASS  bench        13 of 13 items passed, 99 s
  PASS  coverage     3 of 3 items passed, 192 s
  PASS  mutants      2 of 2 items passed, 355 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=38867 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.5816e+05 wire_length_um=2.115e+06 power_mw=35.235 period_ns=5.341 setup_slack_ns=0.44446 hold_slack_ns=0.065204 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp: 29 passed; not applicable: lock, frozen, macros, levels, faults
  
  signoff 1.6d: sts_corr_asap7_1g5 (block, asap7); logs in build/signoff/sts_corr_asap7_1g5
  N/A   frozen       the configuration freezes nothing
  PASS  bench        13 of 13 items passed, 348 s
  PASS  coverage     3 of 3 items passed, 358 s
  PASS  mutants      2 of 2 items passed, 421 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32351 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5758.2 wire_length_um=1.5571e+05 power_mw=10.531 period_ns=0.6677 setup_slack_ns=0.001265 hold_slack_ns=0.003433 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.6677
  SIGNOFF PASS sts_corr_asap7_1g5: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
  
  signoff 1.6d: sts_corr_asap7_eco (block, asap7); logs in build/signoff/sts_corr_asap7_eco
  PASS  frozen       6 of 6 items passed, 124 s
  PASS  bench        14 of 14 items passed, 450 s
  PASS  coverage     3 of 3 items passed, 481 s
  PASS  mutants      2 of 2 items passed, 568 s
  PASS  faults       9 of 9 items passed, 468 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32315 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5667.2 wire_length_um=1.5525e+05 power_mw=8.6916 period_ns=0.801 setup_slack_ns=0.024624 hold_slack_ns=0.005921 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7_eco: 30 passed; not applicable: lock, macros, antenna, levels
  
  signoff 1.6d: sts_corr_ihp_eco (block, ihp-sg13g2); logs in build/signoff/sts_corr_ihp_eco
  PASS  frozen       6 of 6 items passed, 180 s
  PASS  bench        14 of 14 items passed, 210 s
  PASS  coverage     3 of 3 items passed, 280 s
  PASS  mutants      2 of 2 items passed, 489 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=38879 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.5863e+05 wire_length_um=2.1322e+06 power_mw=35.009 period_ns=5.341 setup_slack_ns=0.37809 hold_slack_ns=0.065547 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp_eco: 30 passed; not applicable: lock, macros, levels, faults
  
  signoff 1.6d: sts_corr_asap7_1g5_eco (block, asap7); logs in build/signoff/sts_corr_asap7_1g5_eco
  PASS  frozen       6 of 6 items passed, 121 s
  PASS  bench        14 of 14 items passed, 447 s
  PASS  coverage     3 of 3 items passed, 455 s
  PASS  mutants      2 of 2 items passed, 586 s
  PASS  faults       1 of 1 items passed, 297 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32766 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5761.6 wire_length_um=1.5675e+05 power_mw=10.424 period_ns=0.6677 setup_slack_ns=0.00219 hold_slack_ns=0.003332 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.6677
  SIGNOFF PASS sts_corr_asap7_1g5_eco: 30 passed; not applicable: lock, macros, antenna, levels
  

The other commands::

  handoff faults: unmatched caught: HANDOFF READ: read: Warning 349: unmatched.sdc line 411, instance 'u_nowhere.no_register' not found.
  handoff faults: unconstrained caught: HANDOFF READ: check_setup: Warning: There are 30 unconstrained endpoints.
  handoff faults: changed caught: HANDOFF READ: differs from the layout session's constraints: < set_input_delay 2.9400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pi
  handoff faults: physical caught: HANDOFF READ: netlist: sts_corr_physical.v holds 69245 physical-only cells (filler, tap or end cap)
  ir row: asap7 instance 1, straps shifted 14.04 um, drop 1.22%: PASS  ir           2 of 2 items passed, 413 s
  ir row: asap7 instance 2, straps shifted 6.48 um, drop 0.99%: PASS  ir           2 of 2 items passed, 371 s
  ir row: asap7 instance 3, straps shifted 20.52 um, drop 1.08%: PASS  ir           2 of 2 items passed, 423 s
  ir row: asap7_1g5 instance 1, straps shifted 14.04 um, drop 0.88%: PASS  ir           2 of 2 items passed, 434 s
  ir row: asap7_1g5 instance 2, straps shifted 6.48 um, drop 0.78%: PASS  ir           2 of 2 items passed, 411 s
  ir row: asap7_1g5 instance 3, straps shifted 20.52 um, drop 0.86%: PASS  ir           2 of 2 items passed, 445 s
  ir row: asap7_eco instance 1, straps shifted 14.04 um, drop 1.21%: PASS  ir           2 of 2 items passed, 508 s
  ir row: asap7_eco instance 2, straps shifted 6.48 um, drop 0.99%: PASS  ir           2 of 2 items passed, 471 s
  ir row: asap7_eco instance 3, straps shifted 20.52 um, drop 1.08%: PASS  ir           2 of 2 items passed, 464 s
  ir row: asap7_1g5_eco instance 1, straps shifted 14.04 um, drop 0.87%: PASS  ir           2 of 2 items passed, 499 s
  ir row: asap7_1g5_eco instance 2, straps shifted 6.48 um, drop 0.78%: PASS  ir           2 of 2 items passed, 477 s
  ir row: asap7_1g5_eco instance 3, straps shifted 20.52 um, drop 0.86%: PASS  ir           2 of 2 items passed, 464 s
  power handset: asap7 7.61 mW (registers 3.28, clock tree 2.31, logic 2.02, leakage 0.032), workload 3924 ns: PASS  power        4 
  power handset: asap7_1g5 9.26 mW (registers 3.90, clock tree 2.59, logic 2.77, leakage 0.043), workload 3290 ns: PASS  power      
  power handset: asap7_eco 7.61 mW (registers 3.28, clock tree 2.31, logic 2.02, leakage 0.032), workload 3924 ns: PASS  power      
  power handset: asap7_1g5_eco 9.33 mW (registers 3.92, clock tree 2.60, logic 2.81, leakage 0.043), workload 3718 ns: PASS  power  
  RESULT FAULTS PASS: asap7_eco: 17 of 17 faults caught
  RESULT FAULTS PASS: ihp_eco: 17 of 17 faults caught
  RESULT FAULTS PASS: asap7_1g5_eco: 17 of 17 faults caught
    RESULT FAULTS FAIL: asap7_eco: 1 of 1 faults not caught
  result faults bad: the check refused tests/cases/result_fault_equivalent.patch
    RESULT FAULTS FAIL: asap7_eco: 1 of 1 faults not caught
  result faults bad: the check refused tests/cases/result_fault_syntax.patch

``make handoff`` ended with exit 0, after reading each mode's constraints
of each level from its hand-off folder alone; ``make handoff-faults``,
``make ir-row``, ``make power-handset``, ``make result-faults`` and ``make
result-faults-bad`` also ended with exit 0. CI (``make ci`` with
``CI_JOBS=3``, in another clean clone of 43ca85b beside this run) passed
47 of 47 steps.
