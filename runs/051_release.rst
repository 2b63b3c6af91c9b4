Release 1.5
===========

Run 051 is the release of 1.5: a clean clone of commit ce106ef in a
folder beside the project's lock folder, so that sign-off's lock check
finds the locked files, and an empty build folder (2026-12-25). In it
``make signoff RELEASE=1 SIGNOFF_THREADS=9`` rebuilt the three levels
from the RTL, ran the whole sign-off of each level under the release bars
one at a time, and ran the project's steps. ``make handoff``, ``make
handoff-faults``, ``make ir-row`` and ``make power-handset`` ran in the
same clone, one after another, once the build step had finished, beside
the sign-off runs. CI (``.ci/run`` with ``CI_JOBS=3 CI_THREADS=2`` and an
empty ``HOME``) ran on another clean clone of ce106ef beside them and
passed 33 of 33 steps in 1304 s. ASAP7's DRC on seeds 2 to 7 of both
ASAP7 levels ran in the working checkout on the same layouts.

::

  signoff: 38 steps in 7160 s
  signoff:   signoff-build PASS 224 s
  signoff:   signoff-sources-asap7 PASS 1 s
  signoff:   signoff-sources-ihp PASS 1 s
  signoff:   signoff-sources-asap7_1g5 PASS 2 s
  signoff:   signoff-run-asap7 PASS 1724 s
  signoff:   signoff-run-ihp PASS 1425 s
  signoff:   signoff-run-asap7_1g5 PASS 1695 s
  signoff:   signoff-floorplan-asap7 PASS 205 s
  signoff:   signoff-clocks-asap7 PASS 219 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 1 s
  signoff:   signoff-bench-sim-asap7 PASS 8 s
  signoff:   signoff-enable-faults-asap7 PASS 91 s
  signoff:   signoff-pair-asap7 PASS 8 s
  signoff:   signoff-scan-enable-asap7 PASS 82 s
  signoff:   signoff-cells-asap7 PASS 23 s
  signoff:   signoff-floorplan-ihp PASS 188 s
  signoff:   signoff-clocks-ihp PASS 108 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 1 s
  signoff:   signoff-bench-sim-ihp PASS 8 s
  signoff:   signoff-enable-faults-ihp PASS 90 s
  signoff:   signoff-pair-ihp PASS 5 s
  signoff:   signoff-scan-enable-ihp PASS 39 s
  signoff:   signoff-cells-ihp PASS 37 s
  signoff:   signoff-floorplan-asap7_1g5 PASS 196 s
  signoff:   signoff-clocks-asap7_1g5 PASS 244 s
  signoff:   signoff-scan-asap7_1g5 PASS 1 s
  signoff:   signoff-reset-asap7_1g5 PASS 1 s
  signoff:   signoff-bench-sim-asap7_1g5 PASS 9 s
  signoff:   signoff-enable-faults-asap7_1g5 PASS 98 s
  signoff:   signoff-pair-asap7_1g5 PASS 9 s
  signoff:   signoff-scan-enable-asap7_1g5 PASS 98 s
  signoff:   signoff-cells-asap7_1g5 PASS 20 s
  signoff:   signoff-bench-bounds PASS 6 s
  signoff:   signoff-pin-compat PASS 0 s
  signoff:   signoff-pins-release PASS 3 s
  signoff:   signoff-result-faults PASS 286 s
  38 of 38 steps passed
  signoff: signed off
  

The build step made the same layouts as the record run 050: the GDS and
routed DEF of each level are equal byte for byte, and the release bars'
record check compared each level's figures with ``runs/signoff.csv`` and
passed (17 of 17 items on each level). Each level's sign-off ended::

  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32019 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5688.4 wire_length_um=1.5393e+05 power_mw=8.5318 period_ns=0.801 setup_slack_ns=0.029953 hold_slack_ns=0.005225 timed_endpoints=40737 exceptions=13 excepted_endpoints=476 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7: 30 passed; not applicable: frozen, macros, antenna, levels
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=39195 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.6421e+05 wire_length_um=2.1765e+06 power_mw=35.89 period_ns=5.341 setup_slack_ns=0.40152 hold_slack_ns=0.045806 timed_endpoints=40737 exceptions=13 excepted_endpoints=476 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp: 31 passed; not applicable: frozen, macros, levels
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=32918 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5742.1 wire_length_um=1.5583e+05 power_mw=10.14 period_ns=0.6677 setup_slack_ns=0.000243 hold_slack_ns=0.003203 timed_endpoints=40737 exceptions=13 excepted_endpoints=476 max_delays_ns=0.6677
  SIGNOFF PASS sts_corr_asap7_1g5: 30 passed; not applicable: frozen, macros, antenna, levels

Every other line of the three summaries reads as in run 050 apart from
the check times, with the ``record`` check now passing in place of N/A,
with the count of large built files left out of the fault copies (198,
195 and 198 in place of 177, 174 and 177), and with one more note on IHP::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells

IHP's extra DRC rules ran and passed in the record run 050.

Project steps
-------------

The spare and floorplan check on each routed layout, and its faults::

  check_floorplan: reading build/asap7/6_2_final.def on asap7
  placed               PASS  0 instances unplaced
  utilization          PASS  56.6% of the core (target 58%, accepted 46.8 to 58.0% before the tree and repair)
  slvt_share           PASS  0 of 34734 logic cells are SLVT, 0.0% (at most 25%), 0.0% of their area
  aspect               PASS  die 93.960 x 112.320 um, 1.195 tall to 1 wide (target 1.2 within 1%)
  flow_targets         PASS  the flow's targets are 58% and 1.20 tall to 1 wide
  outline_frozen       PASS  die 93.960 x 112.320 um and core 91.800 x 110.160 um, frozen at die 93.960 x 112.320 um and core 91.800 x 110.160 um
  keepout_margin       PASS  0 instances in the margin between core and die (1.08 um west and east, 1.08 um south and north)
  keepout_blockages    PASS  0 instances on 0 hard placement blockages
  pins_on_edges        PASS  392 pins, 0 without a shape on a die edge
  pins_south           PASS  259 pins of clk rst_n smp_* belong here, 0 misplaced
  pins_north           PASS  129 pins of pclk preset_n apb_* res_* scan_* belong here, 0 misplaced
  pins_west            PASS  2 pins of west_* belong here, 0 misplaced
  pins_east            PASS  2 pins of east_* belong here, 0 misplaced
  pins_lane_order      PASS  16 lanes of 16 sample pins from west to east, 0 out of order
  pins_clock_corner    PASS  clk on the south edge at 1.2% of the width from the west corner, 0 south pins west of it
  pins_stream_abut     PASS  pol at 2.304 um on M4 and 2.304 um on M4; blk at 2.832 um on M4 and 2.832 um on M4
  layers_settings      PASS  signals M2-M6, clock M4-M6, pins M5 and M4, grid pins M6 (limits M6 and M6)
  layers_pins          PASS  0 signal pins above M6 or supply pins above M6
  layers_wires         PASS  0 wires above their limit, 35342 routed signal nets
  chains_count         PASS  chains 0 1 2 3 4 5 6 7 8 of lengths 986 986 987 986 986 987 986 987 56, 0 lengths unlike their headers
  chains_clocks        PASS  chains 0 to 7 on clk and 8 on pclk: 0 flops on another clock, 0 not in the DEF
  chains_stitched      PASS  0 breaks from scan_in to scan_out
  chains_cover         PASS  7947 scan flops, 7947 in chains, 0 in none or in several
  chains_enable        PASS  0 scan flops whose enable is not driven from scan_en
  chains_ends          PASS  7 synchronizer first stages, 0 chains end on one
  spares_place         PASS  168 spares listed in 12 groups (8 north, 4 middle), 0 missing, moved, of another master or unlisted
  spares_logic         PASS  108 spare logic cells on 48 tie nets of their groups: 0 inputs off their tie net or outputs driving, 0 tie net faults
  spares_flops         PASS  12 spare flops in 12 groups: 0 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain
  check_floorplan: 0 items failed on asap7
  spare faults: asap7 spare_missing caught: spares_place FAIL 168 spares listed in 12 groups (8 north, 4 middle), 2 missing, moved, of another master or unlisted spare_g01_and4_1 missing, spare_gone_and4_1 not listed
  spare faults: asap7 spare_moved caught: spares_place FAIL 168 spares listed in 12 groups (8 north, 4 middle), 1 missing, moved, of another master or unlisted spare_g01_nor2_1 at 24.084 105.300 R0, listed 23.868 105.300 R0
  spare faults: asap7 spare_master caught: spares_place FAIL 168 spares listed in 12 groups (8 north, 4 middle), 1 missing, moved, of another master or unlisted spare_g01_and3_1 is AND3x2_ASAP7_75t_R, listed AND3x1_ASAP7_75t_R
  spare faults: asap7 spare_input_untied caught: spares_logic FAIL 108 spare logic cells on 48 tie nets of their groups: 1 inputs off their tie net or outputs driving, 1 tie net faults spare_g01_ao21_1/A1 on spare_g02_tielo_1_net, spare_g02_tielo_1_
  spare faults: asap7 spare_output_used caught: spares_logic FAIL 108 spare logic cells on 48 tie nets of their groups: 1 inputs off their tie net or outputs driving, 0 tie net faults spare_g01_nand2_1/Y drives _00001_
  spare faults: asap7 spare_flop_data caught: spares_flops FAIL 12 spare flops in 12 groups: 1 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain spare_g01_flop/D on _00001_
  spare faults: asap7 spare_flop_gated caught: spares_flops FAIL 12 spare flops in 12 groups: 1 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain spare_g01_flop clocked from g_lane[0].u_accum.g_group[0].u_ga
  spare faults: asap7 spare_flop_unchained caught: spares_flops FAIL 12 spare flops in 12 groups: 1 with data or reset off their tie net, clock not on an ungated leaf of clk, or in no chain spare_g01_flop/SI undriven
  SPARE FAULTS PASS: asap7: 8 of 8 faults caught, unchanged DEF passes
  check_floorplan: reading build/asap7_1g5/6_2_final.def on asap7_1g5

Beside the sign-off runs
------------------------

Row of four (``make ir-row``; instance 0 is each level's own sign-off run)::

  ir row: asap7 instance 1, straps shifted 14.04 um, drop 1.24%: PASS  ir           2 of 2 items passed, 504 s
  ir row: asap7 instance 2, straps shifted 6.48 um, drop 1.01%: PASS  ir           2 of 2 items passed, 529 s
  ir row: asap7 instance 3, straps shifted 20.52 um, drop 1.18%: PASS  ir           2 of 2 items passed, 545 s
  ir row: asap7_1g5 instance 1, straps shifted 14.04 um, drop 1.00%: PASS  ir           2 of 2 items passed, 488 s
  ir row: asap7_1g5 instance 2, straps shifted 6.48 um, drop 0.91%: PASS  ir           2 of 2 items passed, 488 s
  ir row: asap7_1g5 instance 3, straps shifted 20.52 um, drop 1.00%: PASS  ir           2 of 2 items passed, 495 s

Handset rate (``make power-handset``)::

  power handset: asap7 7.51 mW (registers 3.29, clock tree 2.12, logic 2.09, leakage 0.032), workload 3924 ns: PASS  power        4 of 4 items passed, 348 s
  power handset: asap7_1g5 9.10 mW (registers 3.91, clock tree 2.58, logic 2.61, leakage 0.044), workload 3718 ns: PASS  power        4 of 4 items passed, 407 s

Hand-off constraints read alone in a fresh session (``make handoff``),
and the check on faulty copies (``make handoff-faults``)::

  asap7: HANDOFF READ: sts_corr.v: 34734 cells, 0 physical-only
  asap7: HANDOFF READ: sts_corr_func.sdc: read with 0 warnings or errors
  asap7: HANDOFF READ: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7: HANDOFF READ: 1321 lines written back, 0 differ from the layout session's 1321
  asap7: HANDOFF READ: slow: worst setup slack 25.1112, worst hold slack 22.5058
  asap7: HANDOFF READ: typical: worst setup slack 183.1186, worst hold slack 11.9773
  asap7: HANDOFF READ: fast: worst setup slack 225.9565, worst hold slack 5.2605
  asap7: HANDOFF READ: PASS asap7 sts_corr_func.sdc
  asap7: HANDOFF READ: sts_corr.v: 34734 cells, 0 physical-only
  asap7: HANDOFF READ: sts_corr_shift.sdc: read with 0 warnings or errors
  asap7: HANDOFF READ: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7: HANDOFF READ: 1316 lines written back, 0 differ from the layout session's 1316
  asap7: HANDOFF READ: slow: worst setup slack 130.8122, worst hold slack 22.5058
  asap7: HANDOFF READ: typical: worst setup slack 359.4763, worst hold slack 11.9773
  asap7: HANDOFF READ: fast: worst setup slack 486.9995, worst hold slack 5.2605
  asap7: HANDOFF READ: PASS asap7 sts_corr_shift.sdc
  ihp: HANDOFF READ: sts_corr.v: 46219 cells, 0 physical-only
  ihp: HANDOFF READ: sts_corr_func.sdc: read with 0 warnings or errors
  ihp: HANDOFF READ: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  ihp: HANDOFF READ: 1321 lines written back, 0 differ from the layout session's 1321
  ihp: HANDOFF READ: slow: worst setup slack 0.3984, worst hold slack 0.1962
  ihp: HANDOFF READ: typical: worst setup slack 1.4872, worst hold slack 0.1071
  ihp: HANDOFF READ: fast: worst setup slack 1.7484, worst hold slack 0.0489
  ihp: HANDOFF READ: PASS ihp sts_corr_func.sdc
  ihp: HANDOFF READ: sts_corr.v: 46219 cells, 0 physical-only
  ihp: HANDOFF READ: sts_corr_shift.sdc: read with 0 warnings or errors
  ihp: HANDOFF READ: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  ihp: HANDOFF READ: 1316 lines written back, 0 differ from the layout session's 1316
  ihp: HANDOFF READ: slow: worst setup slack 0.9306, worst hold slack 0.1962
  ihp: HANDOFF READ: typical: worst setup slack 2.6414, worst hold slack 0.1071
  ihp: HANDOFF READ: fast: worst setup slack 3.5942, worst hold slack 0.0489
  ihp: HANDOFF READ: PASS ihp sts_corr_shift.sdc
  asap7_1g5: HANDOFF READ: sts_corr.v: 35427 cells, 0 physical-only
  asap7_1g5: HANDOFF READ: sts_corr_func.sdc: read with 0 warnings or errors
  asap7_1g5: HANDOFF READ: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7_1g5: HANDOFF READ: 1321 lines written back, 0 differ from the layout session's 1321
  asap7_1g5: HANDOFF READ: slow: worst setup slack 3.4968, worst hold slack 26.0180
  asap7_1g5: HANDOFF READ: typical: worst setup slack 69.8994, worst hold slack 11.7545
  asap7_1g5: HANDOFF READ: fast: worst setup slack 102.6709, worst hold slack 5.7642
  asap7_1g5: HANDOFF READ: PASS asap7_1g5 sts_corr_func.sdc
  asap7_1g5: HANDOFF READ: sts_corr.v: 35427 cells, 0 physical-only
  asap7_1g5: HANDOFF READ: sts_corr_shift.sdc: read with 0 warnings or errors
  asap7_1g5: HANDOFF READ: check_setup: 0 faults (unconstrained endpoints, unclocked registers, loops, clocks)
  asap7_1g5: HANDOFF READ: 1316 lines written back, 0 differ from the layout session's 1316
  asap7_1g5: HANDOFF READ: slow: worst setup slack 97.9102, worst hold slack 26.0180
  asap7_1g5: HANDOFF READ: typical: worst setup slack 294.7493, worst hold slack 11.7545
  asap7_1g5: HANDOFF READ: fast: worst setup slack 399.4647, worst hold slack 5.7642
  asap7_1g5: HANDOFF READ: PASS asap7_1g5 sts_corr_shift.sdc
  handoff faults: unmatched caught: HANDOFF READ: read: Warning 349: unmatched.sdc line 411, instance 'u_nowhere.no_register' not found.
  handoff faults: unconstrained caught: HANDOFF READ: check_setup: Warning: There are 30 unconstrained endpoints.
  handoff faults: changed caught: HANDOFF READ: differs from the layout session's constraints: < set_input_delay 2.9400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pi
  handoff faults: physical caught: HANDOFF READ: netlist: sts_corr_physical.v holds 68786 physical-only cells (filler, tap or end cap)

DRC seeds
---------

``scripts/drc_seeds.sh`` ran sign-off's DRC alone on seeds 2 to 7 of each
ASAP7 level of these layouts, and every seed passed (3 of 3 items each).
With the default draw, ``scripts/drc_windows.py`` counts 108 of the 120
windows of each level drawn by at least one run, and 12 drawn by none::

  asap7: DRC WINDOWS OPEN: 12 of 120 windows drawn by no folder
  asap7_1g5: DRC WINDOWS OPEN: 12 of 120 windows drawn by no folder
  DRC SEEDS PASS: asap7, 6 seeds
  DRC SEEDS PASS: asap7_1g5, 6 seeds

SHA-256 sums
------------

The hand-off files (``build/handoff/<level>/SHA256SUMS``)::

  6951924909ab4ac5e3e9adcf07894c0d2261f6253d1934f8e49fb3ce210a0862  asap7/sts_corr.gds
  6ed148852f2996c14ede643a3af866588c7ceb37da244e83fa80928f6a7cc4f1  asap7/sts_corr.lef
  48dad7c311d56f64c1729a218f360c6b5e1ce0a397e4c90f95c252338c7c3656  asap7/sts_corr.spef
  cd73282e90f0c49e9312c2c0791ae76ca9dfedfc3662db18518b3610397b18e0  asap7/sts_corr.v
  39485264460055e2db738e70401b53ed21bd787def62247ad6ff71dd9798951b  asap7/sts_corr_ff.lib
  60c85a6634eaaa79b8d9ea4619e3e8609e3b50dcfa4d69f0021338f71fd75b24  asap7/sts_corr_func.sdc
  b77d28720e2e5bc35fe5ca9c7d7d08f9a7bdcac49b3d3719ca30acc07d73a354  asap7/sts_corr_physical.v
  fdb04859dbb9141b483d5fbe5e52b0a09e3635754d0a0d19b713608ecb151581  asap7/sts_corr_shift.sdc
  ac0055debe5e97e8a6dac15c23821ff2d92e9f9628151b0ca3d138a38754bae5  asap7/sts_corr_ss.lib
  747ea910bd232be563532dd0a6acddab29a75f3d020df006491266f33d440d29  asap7/sts_corr_tt.lib
  4d7c032a6370d84176decab29ea614349436c469cb19e17347490fbb33557148  ihp/sts_corr.gds
  99256f2125a339a86c75d23412c1938e09177cf79be5ed687f3b13a231b44d63  ihp/sts_corr.lef
  0f385521ab00d334101d89b45dbdb9061556efe51373d3389351429b6a761c88  ihp/sts_corr.spef
  b619a630f844c48e82552e15b2db33d0020664854bb92e6eb29842f9244c8cf3  ihp/sts_corr.v
  bd0ff2a9ec77f821189415276bb6245b6d470f7ee4eed3e26ebbebc80111221f  ihp/sts_corr_fast.lib
  290646ec5123612b0b51c0d3b68c49b6af8e232239198cc342f85ef1175d0e26  ihp/sts_corr_func.sdc
  08da16cb2e6f3d8e0cf91bcdea5992395cd8e11b650299793e456e1ac9ceeb79  ihp/sts_corr_physical.v
  07d7289e89114cc7c0bac180bfd596f8ab956cb14d74353d2645e6ca21e0e9b5  ihp/sts_corr_shift.sdc
  9b0c859fc536ba50f256840f036591604bc642e9629088767c2f55c1d1dd2b4b  ihp/sts_corr_slow.lib
  65a17b0a192e2e8de91cab304c3c077a4e9a454e1788c79e2fd91864a5a96ccd  ihp/sts_corr_typ.lib
  671ae7d04aa20c68881d1b34ae2e625e5f5784fa293de1a73e3eff428b4301e6  asap7_1g5/sts_corr.gds
  eebe2bf3f15c4dc0c848463cf9e9e3142e18ce301a13ffb1f4814dd49e37c9a5  asap7_1g5/sts_corr.lef
  5c3ad3006f085108f32a98e8818b3faa7008fbb58ed083cf00c759fbee279e7a  asap7_1g5/sts_corr.spef
  022ff88fb97d81f338461f841d3ddf67364d94c655d1adcdb942f51653f85f5c  asap7_1g5/sts_corr.v
  8bddc4ec076b373a37f48756a7b1d01b67578abff5baef52ac7a0573d5aef097  asap7_1g5/sts_corr_ff.lib
  795fd784fc1b7ad62d2c714f63e1ee05ed76577b1f51e5a3d782b979c9b5080c  asap7_1g5/sts_corr_func.sdc
  965e7f6ec4ee2dfd50d11599f621a7433430090dcc09103ab74ab6d789ccc2a5  asap7_1g5/sts_corr_physical.v
  0a12e025ff9e8432193be46d9068a2f075840ea6187d9c9f405a71bbe3b64d28  asap7_1g5/sts_corr_shift.sdc
  e337ff00dbdbb1620b8cfecfa2d19e47885f317c5db9b68665944308a90e60e7  asap7_1g5/sts_corr_ss.lib
  ce79312531c4e24eb324a889faff4336f4152882c620ef96f21444002c3c8092  asap7_1g5/sts_corr_tt.lib

The routed DEFs::

  c0c7d8a145afc1dff8c19f68febac6935cbf111040239b4ce1794bbc37631eec  asap7/6_2_final.def
  d57389f6243746d70af1430aecc506bb3944b9fcd8920df16570f754623ab8f7  ihp/6_2_final.def
  f7e6a7c3df9a24d9b12de36406efd7ea6987f0052b21e9354c9c1cbb1858a385  asap7_1g5/6_2_final.def
