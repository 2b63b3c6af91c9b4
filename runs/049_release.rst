Release 1.4
===========

Run 049 is the release of 1.4: a clean clone of commit cedb32e
(committed 2026-12-24 20:33 UTC) in a folder beside the project's lock
folder, so that sign-off's lock check finds the locked files, with those
files copied into it (``git status`` then showed no change) and an empty
build folder. In it ``make signoff RELEASE=1 SIGNOFF_THREADS=9`` rebuilt
the three levels from the RTL, ran the whole sign-off of each level under
the release bars one at a time, and ran the project's steps. ``make
handoff``, ``make handoff-faults``, ``make ir-row`` and ``make
power-handset`` ran in the same clone, one after another, once the build
step had finished, beside the sign-off runs. The planted ``RESULT``
faults ran in the step ``signoff-result-faults`` (``make result-faults
result-faults-bad``). The DRC seeds of run 048 ran beside it in the
working checkout.

::

  signoff: 38 steps in 7798 s
  signoff:   signoff-build PASS 208 s
  signoff:   signoff-sources-asap7 PASS 2 s
  signoff:   signoff-sources-ihp PASS 2 s
  signoff:   signoff-sources-asap7_1g5 PASS 1 s
  signoff:   signoff-run-asap7 PASS 1919 s
  signoff:   signoff-run-ihp PASS 1644 s
  signoff:   signoff-run-asap7_1g5 PASS 1583 s
  signoff:   signoff-floorplan-asap7 PASS 219 s
  signoff:   signoff-clocks-asap7 PASS 273 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 2 s
  signoff:   signoff-bench-sim-asap7 PASS 6 s
  signoff:   signoff-enable-faults-asap7 PASS 80 s
  signoff:   signoff-pair-asap7 PASS 9 s
  signoff:   signoff-scan-enable-asap7 PASS 130 s
  signoff:   signoff-cells-asap7 PASS 25 s
  signoff:   signoff-floorplan-ihp PASS 243 s
  signoff:   signoff-clocks-ihp PASS 119 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 1 s
  signoff:   signoff-bench-sim-ihp PASS 7 s
  signoff:   signoff-enable-faults-ihp PASS 79 s
  signoff:   signoff-pair-ihp PASS 7 s
  signoff:   signoff-scan-enable-ihp PASS 59 s
  signoff:   signoff-cells-ihp PASS 46 s
  signoff:   signoff-floorplan-asap7_1g5 PASS 234 s
  signoff:   signoff-clocks-asap7_1g5 PASS 330 s
  signoff:   signoff-scan-asap7_1g5 PASS 1 s
  signoff:   signoff-reset-asap7_1g5 PASS 2 s
  signoff:   signoff-bench-sim-asap7_1g5 PASS 9 s
  signoff:   signoff-enable-faults-asap7_1g5 PASS 86 s
  signoff:   signoff-pair-asap7_1g5 PASS 9 s
  signoff:   signoff-scan-enable-asap7_1g5 PASS 115 s
  signoff:   signoff-cells-asap7_1g5 PASS 23 s
  signoff:   signoff-bench-bounds PASS 7 s
  signoff:   signoff-pin-compat PASS 0 s
  signoff:   signoff-pins-release PASS 4 s
  signoff:   signoff-result-faults PASS 308 s
  38 of 38 steps passed
  signoff: signed off

The build step made the same layouts as the record run 047: the GDS and
routed DEF of each level are equal byte for byte (sums below), and the
release bars' record check compared each level's figures with
``runs/signoff.csv`` and passed.

Every line of each summary
--------------------------

``sts_corr_asap7``::

  signoff 1.6d: sts_corr_asap7 (block, asap7); logs in /var/cache/pujili-corr/rel14_build/signoff/sts_corr_asap7
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 21 s
  PASS  size         2 of 2 items passed, 26 s
          note: the design has 32305 of the 90000 cells planned
  PASS  design       14 of 14 items passed, 27 s
  PASS  structure    7 of 7 items passed, 29 s
          note: unread inputs that are listed: 23
  PASS  lvs          7 of 7 items passed, 159 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  parasitics   3 of 3 items passed, 170 s
  PASS  electrical   13 of 13 items passed, 171 s
          note: neither Liberty nor the SDC limits fanout
  PASS  corners      11 of 11 items passed, 171 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  slack        39 of 39 items passed, 172 s
  PASS  grid         7 of 7 items passed, 228 s
  PASS  equiv        5 of 5 items passed, 255 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  crossings    12 of 12 items passed, 272 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_regs.core_up, other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  exceptions   3 of 3 items passed, 536 s
  PASS  clocks       16 of 16 items passed, 536 s
  PASS  constrained  19 of 19 items passed, 536 s
  PASS  sdc          23 of 23 items passed, 536 s
  PASS  coverage     3 of 3 items passed, 555 s
  PASS  routing      6 of 6 items passed, 582 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  rtl          5 of 5 items passed, 763 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  drc          3 of 3 items passed, 789 s
          note: the deck ran on 36 of the die's 120 windows; --seed draws others
          note: 10696 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  bench        14 of 14 items passed, 790 s
  PASS  gatesim      20 of 20 items passed, 808 s
  PASS  power        4 of 4 items passed, 920 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  mutants      2 of 2 items passed, 961 s
          note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  PASS  ir           2 of 2 items passed, 1040 s
          note: static, with ideal supplies: VDD at the 55 points of power.sources; VSS at the 44 points of power.sources
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 873 s
          note: the project is over 3 GB, so its copies lack 198 built files of over 1 MB; a fault's needs = [paths] adds some
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32315 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5679.6 wire_length_um=1.5802e+05 power_mw=8.3989 period_ns=0.801 setup_slack_ns=0.021802 hold_slack_ns=0.005645 timed_endpoints=40765 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7: 30 passed; not applicable: frozen, macros, antenna, levels

``sts_corr_ihp``::

  signoff 1.6d: sts_corr_ihp (block, ihp-sg13g2); logs in /var/cache/pujili-corr/rel14_build/signoff/sts_corr_ihp
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 9 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 17 s
  PASS  structure    7 of 7 items passed, 30 s
          note: unread inputs that are listed: 23
  PASS  antenna      1 of 1 items passed, 40 s
  PASS  grid         7 of 7 items passed, 82 s
  PASS  parasitics   3 of 3 items passed, 158 s
  PASS  electrical   19 of 19 items passed, 158 s
  PASS  corners      12 of 12 items passed, 162 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  slack        39 of 39 items passed, 179 s
  PASS  crossings    12 of 12 items passed, 180 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_regs.core_up, other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        5 of 5 items passed, 342 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  lvs          8 of 8 items passed, 564 s
  PASS  rtl          5 of 5 items passed, 587 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  drc          3 of 3 items passed, 642 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  routing      6 of 6 items passed, 663 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  bench        14 of 14 items passed, 674 s
  PASS  coverage     3 of 3 items passed, 678 s
  PASS  power        4 of 4 items passed, 712 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  constrained  19 of 19 items passed, 726 s
  PASS  clocks       16 of 16 items passed, 726 s
  PASS  exceptions   3 of 3 items passed, 726 s
  PASS  sdc          23 of 23 items passed, 727 s
  PASS  mutants      2 of 2 items passed, 765 s
  PASS  gatesim      20 of 20 items passed, 786 s
  PASS  ir           2 of 2 items passed, 854 s
          note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 135 points of power.sources
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 784 s
          note: the project is over 3 GB, so its copies lack 195 built files of over 1 MB; a fault's needs = [paths] adds some
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=38879 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.7339e+05 wire_length_um=2.1272e+06 power_mw=36.873 period_ns=5.341 setup_slack_ns=0.5103 hold_slack_ns=0.032661 timed_endpoints=40765 exceptions=13 excepted_endpoints=474 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp: 31 passed; not applicable: frozen, macros, levels

``sts_corr_asap7_1g5``::

  signoff 1.6d: sts_corr_asap7_1g5 (block, asap7); logs in /var/cache/pujili-corr/rel14_build/signoff/sts_corr_asap7_1g5
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 32 s
  PASS  size         2 of 2 items passed, 43 s
          note: the design has 32756 of the 90000 cells planned
  PASS  design       14 of 14 items passed, 44 s
  PASS  structure    7 of 7 items passed, 47 s
          note: unread inputs that are listed: 23
  PASS  grid         7 of 7 items passed, 56 s
  PASS  crossings    12 of 12 items passed, 126 s
          note: scan_en is taken as 0, so paths along the scan chains are not searched
          note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
          note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_regs.core_up, other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  lvs          7 of 7 items passed, 136 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  electrical   13 of 13 items passed, 141 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 141 s
  PASS  slack        39 of 39 items passed, 142 s
  PASS  corners      11 of 11 items passed, 142 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  equiv        5 of 5 items passed, 182 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  routing      6 of 6 items passed, 318 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  constrained  19 of 19 items passed, 608 s
  PASS  clocks       16 of 16 items passed, 609 s
  PASS  exceptions   3 of 3 items passed, 609 s
  PASS  sdc          23 of 23 items passed, 609 s
  PASS  bench        14 of 14 items passed, 669 s
  PASS  coverage     3 of 3 items passed, 682 s
  PASS  rtl          5 of 5 items passed, 693 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  drc          3 of 3 items passed, 716 s
          note: the deck ran on 36 of the die's 120 windows; --seed draws others
          note: 10306 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  gatesim      20 of 20 items passed, 741 s
  PASS  power        4 of 4 items passed, 758 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  mutants      2 of 2 items passed, 775 s
          note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  PASS  ir           2 of 2 items passed, 854 s
          note: static, with ideal supplies: VDD at the 105 points of power.sources; VSS at the 84 points of power.sources
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 723 s
          note: the project is over 3 GB, so its copies lack 198 built files of over 1 MB; a fault's needs = [paths] adds some
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32766 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5776.8 wire_length_um=1.5444e+05 power_mw=10.387 period_ns=0.6677 setup_slack_ns=0.005447 hold_slack_ns=0.001585 timed_endpoints=40765 exceptions=13 excepted_endpoints=474 max_delays_ns=0.6677
  SIGNOFF PASS sts_corr_asap7_1g5: 30 passed; not applicable: frozen, macros, antenna, levels

Project steps
-------------

The spare and floorplan check on each routed layout, and its faults::

  asap7: check_floorplan: reading build/asap7/6_2_final.def on asap7
  asap7: utilization          PASS  56.5% of the core (target 58%, accepted 46.8 to 58.0% before the tree and repair)
  asap7: slvt_share           PASS  0 of 34981 logic cells are SLVT, 0.0% (at most 25%), 0.0% of their area
  asap7: aspect               PASS  die 93.960 x 112.320 um, 1.195 tall to 1 wide (target 1.2 within 1%)
  asap7: spares_place         PASS  168 spares listed in 12 groups (8 north, 4 middle), 0 missing, moved, of another master or unlisted
  asap7: spares_logic         PASS  108 spare logic cells on 48 tie nets of their groups: 0 inputs off their tie net or outputs driving, 0 tie net faults
  asap7: spares_flops         PASS  12 spare flops in 12 groups: 0 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain
  asap7: check_floorplan: 0 items failed on asap7
  asap7: SPARE FAULTS PASS: asap7: 8 of 8 faults caught, unchanged DEF passes
  ihp: check_floorplan: reading build/ihp/6_2_final.def on ihp
  ihp: utilization          PASS  56.6% of the core (target 58%, accepted 48.3 to 58.0% before the tree and repair)
  ihp: aspect               PASS  die 1153.920 x 1383.480 um, 1.199 tall to 1 wide (target 1.2 within 1%)
  ihp: spares_place         PASS  180 spares listed in 12 groups (8 north, 4 middle), 0 missing, moved, of another master or unlisted
  ihp: spares_logic         PASS  108 spare logic cells on 60 tie nets of their groups: 0 inputs off their tie net or outputs driving, 0 tie net faults
  ihp: spares_flops         PASS  12 spare flops in 12 groups: 0 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain
  ihp: check_floorplan: 0 items failed on ihp
  ihp: SPARE FAULTS PASS: ihp: 9 of 9 faults caught, unchanged DEF passes
  asap7_1g5: check_floorplan: reading build/asap7_1g5/6_2_final.def on asap7_1g5
  asap7_1g5: utilization          PASS  57.5% of the core (target 58%, accepted 46.8 to 58.0% before the tree and repair)
  asap7_1g5: slvt_share           PASS  864 of 35732 logic cells are SLVT, 2.4% (at most 25%), 1.3% of their area
  asap7_1g5: aspect               PASS  die 93.960 x 112.320 um, 1.195 tall to 1 wide (target 1.2 within 1%)
  asap7_1g5: spares_place         PASS  168 spares listed in 12 groups (8 north, 4 middle), 0 missing, moved, of another master or unlisted
  asap7_1g5: spares_logic         PASS  108 spare logic cells on 48 tie nets of their groups: 0 inputs off their tie net or outputs driving, 0 tie net faults
  asap7_1g5: spares_flops         PASS  12 spare flops in 12 groups: 0 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain
  asap7_1g5: check_floorplan: 0 items failed on asap7_1g5
  asap7_1g5: SPARE FAULTS PASS: asap7_1g5: 8 of 8 faults caught, unchanged DEF passes

Clock reports on the routed layouts at the slow corner::

  asap7: at the slow corner, 6_2_final.def
  asap7: clock report: parasitics from 6_2_final.spef
  asap7: clock report: late arrivals of the rising edge at register clock pins, derates included
  asap7: clk   registers 7905, earliest 264.5 ps
  asap7: clk   insertion max        290.1 ps  limit 350  PASS
  asap7: clk   insertion mean       278.4 ps
  asap7: clk   skew                 25.62 ps  limit 80  PASS
  asap7: pclk  registers 61, earliest 67.93 ps
  asap7: pclk  insertion max        68.99 ps  limit 350  PASS
  asap7: pclk  insertion mean       68.31 ps
  asap7: pclk  skew                 1.051 ps  limit 80  PASS
  asap7: clk   west u_input.pulse_pol$_DFF_P_                    276.9 ps
  asap7: clk   west u_input.pulse_block$_DFF_P_                  276.9 ps
  asap7: clk   east u_stream.east_blk$_DFF_P_                    272.4 ps
  asap7: clk   east u_stream.east_pol$_DFF_P_                    272.4 ps
  asap7: clk   port spread          4.565 ps  limit 30  PASS
  asap7: clock report: asap7 slow PASS
  asap7: clock repo
  ihp: at the slow corner, 6_2_final.def
  ihp: clock report: parasitics from 6_2_final.spef
  ihp: clock report: late arrivals of the rising edge at register clock pins, derates included
  ihp: clk   registers 7905, earliest 1.927 ns
  ihp: clk   insertion max        2.211 ns  limit 2.7  PASS
  ihp: clk   insertion mean       2.037 ns
  ihp: clk   skew                0.2841 ns  limit 0.6  PASS
  ihp: pclk  registers 61, earliest 0.4679 ns
  ihp: pclk  insertion max       0.4803 ns  limit 2.7  PASS
  ihp: pclk  insertion mean      0.4745 ns
  ihp: pclk  skew               0.01242 ns  limit 0.6  PASS
  ihp: clk   west u_input.pulse_pol$_DFF_P_                    2.039 ns
  ihp: clk   west u_input.pulse_block$_DFF_P_                  2.039 ns
  ihp: clk   east u_stream.east_blk$_DFF_P_                    2.028 ns
  ihp: clk   east u_stream.east_pol$_DFF_P_                    2.028 ns
  ihp: clk   port spread         0.0108 ns  limit 0.25  PASS
  ihp: clock report: ihp slow PASS
  ihp: clock report
  asap7_1g5: at the slow corner, 6_2_final.def
  asap7_1g5: clock report: parasitics from 6_2_final.spef
  asap7_1g5: clock report: late arrivals of the rising edge at register clock pins, derates included
  asap7_1g5: clk   registers 7905, earliest 257.9 ps
  asap7_1g5: clk   insertion max          294 ps  limit 350  PASS
  asap7_1g5: clk   insertion mean       275.7 ps
  asap7_1g5: clk   skew                 36.07 ps  limit 80  PASS
  asap7_1g5: pclk  registers 61, earliest 66.45 ps
  asap7_1g5: pclk  insertion max        67.78 ps  limit 350  PASS
  asap7_1g5: pclk  insertion mean       67.14 ps
  asap7_1g5: pclk  skew                 1.335 ps  limit 80  PASS
  asap7_1g5: clk   west u_input.pulse_pol$_DFF_P_                    280.4 ps
  asap7_1g5: clk   west u_input.pulse_block$_DFF_P_                  280.4 ps
  asap7_1g5: clk   east u_stream.east_blk$_DFF_P_                    278.6 ps
  asap7_1g5: clk   east u_stream.east_pol$_DFF_P_                    278.7 ps
  asap7_1g5: clk   port spread           1.78 ps  limit 30  PASS
  asap7_1g5: clock report: asap7_1g5 slow PASS
  asap7_1g5: clock 

The pair of abutted instances, the last lines of each::

  asap7: PAIR: ss     pair          16.3871    26.6849
  asap7: PAIR: tt     pair         253.1200    15.1971
  asap7: PAIR: ff     pair         376.7632     8.0407
  asap7: PAIR: every port and both links agree within 10.0 ps, and flat timing meets, at every corner
  asap7: PAIR COMPARE PASS
  ihp: PAIR: slow   pair           0.5294     0.2428
  ihp: PAIR: typ    pair           2.2567     0.1368
  ihp: PAIR: fast   pair           3.2653     0.0727
  ihp: PAIR: every port and both links agree within 0.080 ns, and flat timing meets, at every corner
  ihp: PAIR COMPARE PASS
  asap7_1g5: PAIR: ss     pair          21.2864    26.2454
  asap7_1g5: PAIR: tt     pair         207.5566    13.7499
  asap7_1g5: PAIR: ff     pair         303.9762     7.7466
  asap7_1g5: PAIR: every port and both links agree within 10.0 ps, and flat timing meets, at every corner
  asap7_1g5: PAIR COMPARE PASS

Watchdog bounds, hung runs, pins against release 1.3 and the planted
``RESULT`` faults::

  BENCH BOUNDS PASS: 30 runs on 3 levels, highest use 75.0% of a bound
  BENCH HANG PASS: asap7: 4 of 4 hung runs stopped by their watchdog
  BENCH HANG PASS: ihp: 4 of 4 hung runs stopped by their watchdog
  BENCH HANG PASS: asap7_1g5: 4 of 4 hung runs stopped by their watchdog
  pin compat: PASS, 392 signal pins and 2 supply pins compared
  pin compat: PASS, 392 signal pins and 2 supply pins compared
  pin compat: PASS, 392 signal pins and 2 supply pins compared
  pin compat faults: PASS, 10 cases
  RESULT FAULTS PASS: asap7: 17 of 17 faults caught
  RESULT FAULTS PASS: ihp: 17 of 17 faults caught
  RESULT FAULTS PASS: asap7_1g5: 17 of 17 faults caught
  result faults bad: the check refused tests/cases/result_fault_equivalent.patch
  result faults bad: the check refused tests/cases/result_fault_syntax.patch

Beside the sign-off runs
------------------------

::

  signoff-build PASS 208 s
  handoff exit 0 in 1141 s
  handoff-faults exit 0 in 91 s
  ir-row exit 0 in 1426 s
  power-handset exit 0 in 948 s

Row of four (``make ir-row``; instance 0 is each level's own sign-off run)::

  ir row: asap7 instance 1, straps shifted 14.04 um, drop 1.14%: PASS  ir           2 of 2 items passed, 671 s
  ir row: asap7 instance 2, straps shifted 6.48 um, drop 0.91%: PASS  ir           2 of 2 items passed, 657 s
  ir row: asap7 instance 3, straps shifted 20.52 um, drop 1.12%: PASS  ir           2 of 2 items passed, 690 s
  ir row: asap7_1g5 instance 1, straps shifted 14.04 um, drop 0.96%: PASS  ir           2 of 2 items passed, 721 s
  ir row: asap7_1g5 instance 2, straps shifted 6.48 um, drop 0.84%: PASS  ir           2 of 2 items passed, 666 s
  ir row: asap7_1g5 instance 3, straps shifted 20.52 um, drop 0.90%: PASS  ir           2 of 2 items passed, 685 s

Handset rate (``make power-handset``)::

  power handset: asap7 7.36 mW (registers 3.28, clock tree 2.14, logic 1.95, leakage 0.031), workload 3924 ns: PASS  power        4 of 4 items passed, 481 s
  power handset: asap7_1g5 9.30 mW (registers 3.98, clock tree 2.54, logic 2.78, leakage 0.043), workload 3718 ns: PASS  power        4 of 4 items passed, 460 s

Hand-off constraints read alone in a fresh session (``make handoff``), and the check on faulty copies (``make handoff-faults``)::

  asap7 func: PASS asap7 sts_corr_func.sdc
  asap7 shift: PASS asap7 sts_corr_shift.sdc
  ihp func: PASS ihp sts_corr_func.sdc
  ihp shift: PASS ihp sts_corr_shift.sdc
  asap7_1g5 func: PASS asap7_1g5 sts_corr_func.sdc
  asap7_1g5 shift: PASS asap7_1g5 sts_corr_shift.sdc
  ihp func: PASS ihp sts_corr_func.sdc
  ihp shift: PASS ihp sts_corr_shift.sdc
  handoff faults: unmatched caught: HANDOFF READ: read: Warning 349: unmatched.sdc line 411, instance 'u_nowhere.no_register' not found.
  handoff faults: unconstrained caught: HANDOFF READ: check_setup: Warning: There are 30 unconstrained endpoints.
  handoff faults: changed caught: HANDOFF READ: differs from the layout session's constraints: < set_input_delay 2.9400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pi
  handoff faults: physical caught: HANDOFF READ: netlist: sts_corr_physical.v holds 68482 physical-only cells (filler, tap or end cap)

SHA-256 sums
------------

The hand-off files (``build/handoff/<level>/SHA256SUMS``)::

  2227e9127752a82b1ddad5ea5a0d301ed14e78d41e71e0aeab4a0ae2bd8f1ff3  asap7/sts_corr.gds
  6ed148852f2996c14ede643a3af866588c7ceb37da244e83fa80928f6a7cc4f1  asap7/sts_corr.lef
  8c395440808e79271e6e924f4b115d2f2ccda5c03edf8f1146dc73483d3bb6c0  asap7/sts_corr.spef
  ecdb2af8cd501161416f352363de4b58103d9b38d4ac215fe68f5e386e2d4ba6  asap7/sts_corr.v
  daa10352229864f644a4309fa6b638ad5447eaff9dc0d7c4c4129594795e7561  asap7/sts_corr_ff.lib
  a07646cc5b2c41f5e4486da036bc2affbbd4913ef43288ce347502df79864b2f  asap7/sts_corr_func.sdc
  ee86cbe0837c184fc468f9b882c9fb6253b18ed4e258cf6a9d5651829261ddbe  asap7/sts_corr_physical.v
  99ce1e9cfab170ec93088b79d8acb612f533265370d2c5421af7d817b4ab132f  asap7/sts_corr_shift.sdc
  4101d43e1cc01f74c84b9d451d8e8b491bfbb33fc305197ceda13a519c1a791f  asap7/sts_corr_ss.lib
  dd127fb8a66201d61c823bc6b7914b8725ca1c0c735b8c18cfa0874975da431c  asap7/sts_corr_tt.lib
  5eca13899196515975e1eb67b7a7ac26efab56fd4f7156b1ddcd539a2b6a76fb  ihp/sts_corr.gds
  defeb001e91dd5218cd88067d48760eb15c8df8c652aace30c9e0ed8e3561031  ihp/sts_corr.lef
  b9be2b02275c91c7d19b19eb3b4d0492c1c8e6ac3f1b912dd41c4072f48803c2  ihp/sts_corr.spef
  827850a5bf9be27efa610fe29e74cfa3da472833dce08f185a0e441fe754029b  ihp/sts_corr.v
  7725b6b22838ed6963961123d25f16829abc9a4ef22be4c8d2f94da6c1d09e15  ihp/sts_corr_fast.lib
  9bebb65c5544693599573b5533dd6193f849a5bdd8da7a01d44724564c8c7f1a  ihp/sts_corr_func.sdc
  19c889e67685eb2d41236f811748f144efc383deb06550c22eeea3ade1069eb8  ihp/sts_corr_physical.v
  c66b4563cb2c2f1e96e501b32b0bef464ddb64c6998d5d27c42f99a42b27ea5f  ihp/sts_corr_shift.sdc
  b5edd02792fdcee09fa6d0411631a8a09c8d6f71db2fcc1b2c841bf4d41000af  ihp/sts_corr_slow.lib
  89d1024c980cf08b13a55eb2165acf31b3807d9eb3056c8ed97a7f5c399027af  ihp/sts_corr_typ.lib
  6cb04f60e27cabc101bd2d24f752032b4d6731facb663b86bef38300bcd375f1  asap7_1g5/sts_corr.gds
  eebe2bf3f15c4dc0c848463cf9e9e3142e18ce301a13ffb1f4814dd49e37c9a5  asap7_1g5/sts_corr.lef
  eb57fc54c9e321066969d4cb816416a3b9ca110289cbd5e718a2f24c019ec901  asap7_1g5/sts_corr.spef
  106aaeea8f402a1730cca34962b774f347d81ef7c5262645ee86e713e043d001  asap7_1g5/sts_corr.v
  90698e45e250dd22a8891c67e4aeb3b03b75122632e563bab7a17bb00a4491d7  asap7_1g5/sts_corr_ff.lib
  b49fa5283cb15159e64ce276298dc19621c765314feb9d809b779a931b981c5b  asap7_1g5/sts_corr_func.sdc
  24850df1dcd964709ac895e3b96bc1d902f1c23bb0a3d8ce592299feb6323886  asap7_1g5/sts_corr_physical.v
  4caccc975034bf1cbd868bbc1fdb0ed41dcbf08b6cfae66230085a486a560621  asap7_1g5/sts_corr_shift.sdc
  6ad02350b75121096a73b3b0a8e55f09456622ab58f936a266d9b361e50abe15  asap7_1g5/sts_corr_ss.lib
  e1807905866557df207c57a426b0365a4310f4184ab7de16f32c0c69e9c36954  asap7_1g5/sts_corr_tt.lib

The routed DEF of each level::

  033f90f2bbd8aeea5d4c86c7b9316809d7aa4e0a6345ba3a5acb2125ccf90b35  asap7/6_2_final.def
  65a490cc7697a7a486de8808f3f529d8843fdeb9601b361146f317edf493e24b  ihp/6_2_final.def
  81416c5c48cff791d81eefb4b2ceb9fc8747c539e6797de96daba25b6cca7a79  asap7_1g5/6_2_final.def
