Release 1.1
===========

Release 1.1 is commit 8b865b2. In a clean clone of it, at ``/work/rel11``
with the locked files beside it as CI has them and ``build/`` a fresh
folder, these ran one after the other (2026-12-23, 07:38 to 08:25 UTC)::

  make signoff RELEASE=1
  make handoff
  make handoff-faults
  make ir-row
  make power-handset

Sign-off
--------

``make signoff RELEASE=1`` rebuilt both layouts, and their routed DEF and
GDS files equal those of the recording run 026 byte for byte. Every step
passed::

  signoff: 23 steps in 1618 s
  signoff:   signoff-build PASS 96 s
  signoff:   signoff-sources-asap7 PASS 2 s
  signoff:   signoff-sources-ihp PASS 1 s
  signoff:   signoff-run-asap7 PASS 477 s
  signoff:   signoff-run-ihp PASS 422 s
  signoff:   signoff-floorplan-asap7 PASS 5 s
  signoff:   signoff-clocks-asap7 PASS 208 s
  signoff:   signoff-scan-asap7 PASS 1 s
  signoff:   signoff-reset-asap7 PASS 1 s
  signoff:   signoff-bench-sim-asap7 PASS 5 s
  signoff:   signoff-enable-faults-asap7 PASS 67 s
  signoff:   signoff-pair-asap7 PASS 8 s
  signoff:   signoff-scan-enable-asap7 PASS 87 s
  signoff:   signoff-cells-asap7 PASS 11 s
  signoff:   signoff-floorplan-ihp PASS 5 s
  signoff:   signoff-clocks-ihp PASS 90 s
  signoff:   signoff-scan-ihp PASS 1 s
  signoff:   signoff-reset-ihp PASS 1 s
  signoff:   signoff-bench-sim-ihp PASS 5 s
  signoff:   signoff-enable-faults-ihp PASS 62 s
  signoff:   signoff-pair-ihp PASS 6 s
  signoff:   signoff-scan-enable-ihp PASS 42 s
  signoff:   signoff-cells-ihp PASS 13 s
  23 of 23 steps passed
  signoff: signed off

Each kit's sign-off, every line of its summary, under the release bars
with the lock check, the record compared and the committed views checked
as rebuilt:

ASAP7 sign-off, under the release bars::

  signoff 1.6d: sts_corr_asap7 (block, asap7); logs in /var/cache/pujili-corr/build_rel11/signoff/sts_corr_asap7
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 20 s
          note: the design has 31855 of the 90000 cells planned
  PASS  structure    7 of 7 items passed, 22 s
          note: unread inputs that are listed: 23
  PASS  design       14 of 14 items passed, 29 s
  PASS  grid         7 of 7 items passed, 38 s
  PASS  crossings    12 of 12 items passed, 60 s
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
  PASS  equiv        5 of 5 items passed, 78 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  electrical   13 of 13 items passed, 93 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 94 s
  PASS  corners      11 of 11 items passed, 94 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  slack        39 of 39 items passed, 94 s
  PASS  lvs          7 of 7 items passed, 103 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  bench        13 of 13 items passed, 173 s
  PASS  rtl          5 of 5 items passed, 187 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  routing      6 of 6 items passed, 223 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  coverage     3 of 3 items passed, 265 s
  PASS  gatesim      18 of 18 items passed, 338 s
  PASS  drc          3 of 3 items passed, 339 s
          note: the deck ran on 36 of the die's 120 windows; --seed draws others
          note: 10074 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  clocks       16 of 16 items passed, 385 s
  PASS  constrained  19 of 19 items passed, 385 s
  PASS  exceptions   3 of 3 items passed, 385 s
  PASS  sdc          23 of 23 items passed, 385 s
  PASS  power        4 of 4 items passed, 388 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  mutants      2 of 2 items passed, 422 s
          note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  PASS  ir           2 of 2 items passed, 472 s
          note: static, with ideal supplies: VDD at the 55 points of power.sources; VSS at the 44 points of power.sources
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=31865 die_area_um2=10554 core_area_um2=10113 cell_area_um2=5658.4 wire_length_um=1.5418e+05 power_mw=8.7183 period_ns=0.801 setup_slack_ns=0.027153 hold_slack_ns=0.001077 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=0.801
  SIGNOFF PASS sts_corr_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults

IHP sign-off, under the release bars::

  signoff 1.6d: sts_corr_ihp (block, ihp-sg13g2); logs in /var/cache/pujili-corr/build_rel11/signoff/sts_corr_ihp
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 7 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 12 s
  PASS  structure    7 of 7 items passed, 24 s
          note: unread inputs that are listed: 23
  PASS  antenna      1 of 1 items passed, 33 s
  PASS  equiv        5 of 5 items passed, 64 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  grid         7 of 7 items passed, 75 s
  PASS  parasitics   3 of 3 items passed, 102 s
  PASS  corners      12 of 12 items passed, 102 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  electrical   19 of 19 items passed, 102 s
  PASS  slack        39 of 39 items passed, 103 s
  PASS  bench        13 of 13 items passed, 113 s
  PASS  rtl          5 of 5 items passed, 119 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
  PASS  crossings    12 of 12 items passed, 131 s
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
  PASS  coverage     3 of 3 items passed, 132 s
  PASS  constrained  19 of 19 items passed, 205 s
  PASS  clocks       16 of 16 items passed, 205 s
  PASS  exceptions   3 of 3 items passed, 205 s
  PASS  sdc          23 of 23 items passed, 205 s
  PASS  routing      6 of 6 items passed, 280 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  gatesim      18 of 18 items passed, 289 s
  PASS  power        4 of 4 items passed, 310 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  mutants      2 of 2 items passed, 312 s
  PASS  lvs          8 of 8 items passed, 328 s
  PASS  ir           2 of 2 items passed, 411 s
          note: static, with ideal supplies: VDD at the 135 points of power.sources; VSS at the 135 points of power.sources
  PASS  drc          3 of 3 items passed, 418 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_pulse_cycles=3 bench_result_latency=14 synth_cells=38867 die_area_um2=1.5964e+06 core_area_um2=1.5428e+06 cell_area_um2=8.5802e+05 wire_length_um=2.1214e+06 power_mw=35.086 period_ns=5.341 setup_slack_ns=0.36683 hold_slack_ns=0.029438 timed_endpoints=40729 exceptions=13 excepted_endpoints=474 max_delays_ns=5.341
  SIGNOFF PASS sts_corr_ihp: 30 passed; not applicable: frozen, macros, levels, faults

Hand-off
--------

``make handoff`` wrote both hand-off folders and read each kit's two
constraint files in a fresh OpenSTA session with the timing netlist, which
holds no filler, tap or end cap cell::

  asap7 func: PASS asap7 sts_corr_func.sdc
  asap7 shift: PASS asap7 sts_corr_shift.sdc
  ihp func: PASS ihp sts_corr_func.sdc
  ihp shift: PASS ihp sts_corr_shift.sdc

``make handoff-faults`` passed, with each faulty input refused for its own
reason::

  handoff faults: unmatched caught: HANDOFF READ: read: Warning 349: unmatched.sdc line 411, instance 'u_nowhere.no_register' not found.
  handoff faults: unconstrained caught: HANDOFF READ: check_setup: Warning: There are 30 unconstrained endpoints.
  handoff faults: changed caught: HANDOFF READ: differs from the layout session's constraints
  handoff faults: physical caught: HANDOFF READ: netlist: sts_corr_physical.v holds 69217 physical-only cells (filler, tap or end cap)

The SHA-256 sums of the hand-off folders (``SHA256SUMS``)::

  build/handoff/asap7/
  e9d0b560e927625b7741b3f49229dab71cc59e30de366f87e20cc957a184ce8a  sts_corr.gds
  6ed148852f2996c14ede643a3af866588c7ceb37da244e83fa80928f6a7cc4f1  sts_corr.lef
  edfbdba2141752f7d09e25d5082a60a3c0551f0cfce5e32904314a87566e1fe4  sts_corr.spef
  a2ac3141cdf91af4c75d9830279909058edf8b506e5794e8c7ab03a141841579  sts_corr.v
  41524b561079d74e476e9bedbc985bb02f1a8d4f6d5f3c1ab822cafb741b6530  sts_corr_ff.lib
  884ab104379e163e37fc357f5d7c63061bd27ad894a1e14e63c6839691c481e6  sts_corr_func.sdc
  e3d763fde06152350da3233bba9ea2cc55559f21d70d0b0b653fc95e4b78dbf3  sts_corr_physical.v
  fba478ff895b1b6ad464e7e078bb86db5c08b0548b2ddc1157811e00d7b09969  sts_corr_shift.sdc
  8892e175190d65763e8a6606e5849845227061963ea117d820df7bfd1f7e4ee8  sts_corr_ss.lib
  82489ffc5dda11290e423e5fdd09cda35dc136fb43fbab3d8a522baa2c0489ca  sts_corr_tt.lib

  build/handoff/ihp/
  42208009022d5fbc957fe2ce591268826e91b60422e4cbd4760645d05c86e584  sts_corr.gds
  aff9373738ffd0a8d07ae3b74682f8607b591d517a375a35f8a5a2a5929850f3  sts_corr.lef
  d47c69f179702f941b3a7a4cdbc6dc1b55f10689cba33424e742e2f9ff1f50b4  sts_corr.spef
  2ba80166fee40c982cb14718e9b3d5f3aeee6a98f7335f51f2c7631b9dbd36d7  sts_corr.v
  36ce8d35d4604ea6cebd4b12ad2aa78e0860e598f32862afad8d187891885577  sts_corr_fast.lib
  767d0555ae70e0e32eab8a7796ca97db1ff4ea135aabcc55ed8c77493bbddf6a  sts_corr_func.sdc
  9434f14638b6d6a69279c982ae90e2dabcebfa4f501f4449650748fdc79cd0a3  sts_corr_physical.v
  56754f5ec6e347537cae9b01525c8bfe58161991956658ae8a2978a33dd99404  sts_corr_shift.sdc
  2b06eece21e785e2d07c56951c2106c2b2d3434a3207eaca9e9391481d5bc0b7  sts_corr_slow.lib
  8553f6ec52420785b8ce9ba323612dbb7a9c19278adf480609efffae18db44c3  sts_corr_typ.lib

Row of four and the handset's rate
----------------------------------

``make ir-row`` analysed the other three instances of an ASAP7 row of four,
with the chip's M7 straps shifted as each instance meets them (instance 0,
unshifted, is sign-off's own 1.20%)::

  ir row: instance 1, straps shifted 14.04 um, drop 1.36%: PASS  ir           2 of 2 items passed, 413 s
  ir row: instance 2, straps shifted 6.48 um, drop 1.07%: PASS  ir           2 of 2 items passed, 365 s
  ir row: instance 3, straps shifted 20.52 um, drop 1.18%: PASS  ir           2 of 2 items passed, 404 s

``make power-handset`` ran sign-off's power check on ASAP7 with the
testbench's handset run, a pulse every five cycles, as the workload::

  power handset: asap7 7.57 mW (registers 3.27, clock tree 2.29, logic 2.02, leakage 0.032), workload 3924 ns: PASS  power        4 of 4 items passed, 270 s

The same check on release 1.0's layout (the build of run 022, with the
same configuration copy) gave 13.98 mW (registers 7.13, clock tree 3.59,
logic 3.27 mW), so the handset's power fell by
46%.

