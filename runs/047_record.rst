Record of revision B
====================

Run 047 ran the whole sign-off of the three levels of release 1.4 with
``--record`` (``make signoff-run-<level> RECORD=1 SIGNOFF_THREADS=9``, one
level at a time) in the working checkout on commit 7012d23 (2026-12-24), and
wrote their figures into ``runs/signoff.csv``. The layouts had been built
from the RTL on a replaced machine with an empty build folder by ``make -j 2
THREADS=7 gds views`` (the thread count of ``make signoff``'s build step) in
212 s; the views that it wrote equalled those committed under ``views/``,
and ``make power-sources`` left ``signoff/*.power.toml`` unchanged. The
project's floorplan step (``make signoff-floorplan-<level>``, the floorplan
and spare check on the routed DEF and the spare faults) ran in the same
checkout after the ASAP7 sign-off. The project's other steps were not run
here; they run in the release run.

Each level's run took 1677 s (ASAP7), 2056 s (IHP) and 1812 s (grade),
beside two DRC seed runs (run 048).

``sts_corr_asap7``, every line of the summary::

  signoff 1.6d: sts_corr_asap7 (block, asap7); logs in /var/cache/pujili-corr/build/signoff/sts_corr_asap7
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  size         2 of 2 items passed, 24 s
          note: the design has 32305 of the 90000 cells planned
  PASS  structure    7 of 7 items passed, 29 s
          note: unread inputs that are listed: 23
  PASS  design       14 of 14 items passed, 47 s
  PASS  lvs          7 of 7 items passed, 148 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  parasitics   3 of 3 items passed, 169 s
  PASS  corners      11 of 11 items passed, 169 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  electrical   13 of 13 items passed, 170 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        39 of 39 items passed, 171 s
  PASS  routing      6 of 6 items passed, 196 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  equiv        5 of 5 items passed, 209 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  crossings    12 of 12 items passed, 242 s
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
  PASS  placement    4 of 4 items passed, 343 s
  PASS  bench        14 of 14 items passed, 512 s
  PASS  grid         7 of 7 items passed, 528 s
  PASS  clocks       16 of 16 items passed, 547 s
  PASS  exceptions   3 of 3 items passed, 547 s
  PASS  constrained  19 of 19 items passed, 547 s
  PASS  sdc          23 of 23 items passed, 548 s
  PASS  rtl          5 of 5 items passed, 688 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  coverage     3 of 3 items passed, 777 s
  PASS  power        4 of 4 items passed, 796 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  gatesim      20 of 20 items passed, 810 s
  PASS  drc          3 of 3 items passed, 821 s
          note: the deck ran on 36 of the die's 120 windows; --seed draws others
          note: 10696 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 837 s
          note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  PASS  ir           2 of 2 items passed, 908 s
          note: static, with ideal supplies: VDD at the 55 points of power.sources; VSS at the 44 points of power.sources
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 763 s
          note: the project is over 3 GB, so its copies lack 177 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32315 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5679.6 wire_length_um=1.5802e+05 power_mw=8.3989 period_ns=0.801 setup_slack_ns=0.021802 hold_slack_ns=0.005645 timed_endpoints=40765 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, record

``sts_corr_ihp``, every line of the summary::

  signoff 1.6d: sts_corr_ihp (block, ihp-sg13g2); logs in /var/cache/pujili-corr/build/signoff/sts_corr_ihp
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 9 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 24 s
  PASS  structure    7 of 7 items passed, 34 s
          note: unread inputs that are listed: 23
  PASS  antenna      1 of 1 items passed, 56 s
  PASS  grid         7 of 7 items passed, 70 s
  PASS  crossings    12 of 12 items passed, 100 s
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
  PASS  parasitics   3 of 3 items passed, 112 s
  PASS  electrical   19 of 19 items passed, 113 s
  PASS  corners      12 of 12 items passed, 115 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  slack        39 of 39 items passed, 119 s
  PASS  exceptions   3 of 3 items passed, 322 s
  PASS  clocks       16 of 16 items passed, 322 s
  PASS  constrained  19 of 19 items passed, 322 s
  PASS  sdc          23 of 23 items passed, 322 s
  PASS  lvs          8 of 8 items passed, 448 s
  PASS  rtl          5 of 5 items passed, 448 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  equiv        5 of 5 items passed, 450 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  routing      6 of 6 items passed, 548 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  bench        14 of 14 items passed, 568 s
  PASS  coverage     3 of 3 items passed, 575 s
  PASS  gatesim      20 of 20 items passed, 663 s
  PASS  mutants      2 of 2 items passed, 774 s
  PASS  power        4 of 4 items passed, 775 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  ir           2 of 2 items passed, 905 s
          note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 135 points of power.sources
  PASS  drc          3 of 3 items passed, 1308 s
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 743 s
          note: the project is over 3 GB, so its copies lack 175 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=38879 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.7339e+05 wire_length_um=2.1272e+06 power_mw=36.873 period_ns=5.341 setup_slack_ns=0.5103 hold_slack_ns=0.032661 timed_endpoints=40765 exceptions=13 excepted_endpoints=474 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp: 30 passed; not applicable: frozen, macros, levels, record

``sts_corr_asap7_1g5``, every line of the summary::

  signoff 1.6d: sts_corr_asap7_1g5 (block, asap7); logs in /var/cache/pujili-corr/build/signoff/sts_corr_asap7_1g5
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 30 s
  PASS  size         2 of 2 items passed, 37 s
          note: the design has 32756 of the 90000 cells planned
  PASS  structure    7 of 7 items passed, 40 s
          note: unread inputs that are listed: 23
  PASS  design       14 of 14 items passed, 40 s
  PASS  grid         7 of 7 items passed, 92 s
  PASS  lvs          7 of 7 items passed, 151 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  parasitics   3 of 3 items passed, 168 s
  PASS  electrical   13 of 13 items passed, 168 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        39 of 39 items passed, 169 s
  PASS  corners      11 of 11 items passed, 169 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  routing      6 of 6 items passed, 255 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  equiv        5 of 5 items passed, 300 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  rtl          5 of 5 items passed, 344 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  bench        14 of 14 items passed, 353 s
  PASS  crossings    12 of 12 items passed, 389 s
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
  PASS  coverage     3 of 3 items passed, 646 s
  PASS  constrained  19 of 19 items passed, 747 s
  PASS  exceptions   3 of 3 items passed, 747 s
  PASS  clocks       16 of 16 items passed, 748 s
  PASS  sdc          23 of 23 items passed, 748 s
  PASS  drc          3 of 3 items passed, 814 s
          note: the deck ran on 36 of the die's 120 windows; --seed draws others
          note: 10306 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  gatesim      20 of 20 items passed, 843 s
  PASS  mutants      2 of 2 items passed, 884 s
          note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  PASS  power        4 of 4 items passed, 921 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  ir           2 of 2 items passed, 1034 s
          note: static, with ideal supplies: VDD at the 105 points of power.sources; VSS at the 84 points of power.sources
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 772 s
          note: the project is over 3 GB, so its copies lack 177 built files of over 1 MB; a fault's needs = [paths] adds some
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32766 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5776.8 wire_length_um=1.5444e+05 power_mw=10.387 period_ns=0.6677 setup_slack_ns=0.005447 hold_slack_ns=0.001585 timed_endpoints=40765 exceptions=13 excepted_endpoints=474 max_delays_ns=0.6677
  SIGNOFF PASS sts_corr_asap7_1g5: 29 passed; not applicable: frozen, macros, antenna, levels, record

The floorplan step on each routed layout::

  check_floorplan: reading build/asap7/6_2_final.def on asap7
  spares_place         PASS  168 spares listed in 12 groups (8 north, 4 middle), 0 missing, moved, of another master or unlisted
  spares_logic         PASS  108 spare logic cells on 48 tie nets of their groups: 0 inputs off their tie net or outputs driving, 0 tie net faults
  spares_flops         PASS  12 spare flops in 12 groups: 0 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain
  check_floorplan: 0 items failed on asap7
  SPARE FAULTS PASS: asap7: 8 of 8 faults caught, unchanged DEF passes
  check_floorplan: reading build/ihp/6_2_final.def on ihp
  spares_place         PASS  180 spares listed in 12 groups (8 north, 4 middle), 0 missing, moved, of another master or unlisted
  spares_logic         PASS  108 spare logic cells on 60 tie nets of their groups: 0 inputs off their tie net or outputs driving, 0 tie net faults
  spares_flops         PASS  12 spare flops in 12 groups: 0 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain
  check_floorplan: 0 items failed on ihp
  SPARE FAULTS PASS: ihp: 9 of 9 faults caught, unchanged DEF passes
  check_floorplan: reading build/asap7_1g5/6_2_final.def on asap7_1g5
  spares_place         PASS  168 spares listed in 12 groups (8 north, 4 middle), 0 missing, moved, of another master or unlisted
  spares_logic         PASS  108 spare logic cells on 48 tie nets of their groups: 0 inputs off their tie net or outputs driving, 0 tie net faults
  spares_flops         PASS  12 spare flops in 12 groups: 0 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain
  check_floorplan: 0 items failed on asap7_1g5
  SPARE FAULTS PASS: asap7_1g5: 8 of 8 faults caught, unchanged DEF passes
