date,kit,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
2026-12-22,asap7,001_first_synthesis,uncommitted,synth,-0.344,-,-,-,-,4699.5,30953,first full-size synthesis; 7980 registers; constraints without crossing bounds; WNS is the synthesis estimate
2026-12-22,ihp,001_first_synthesis,uncommitted,synth,-1.70,-,-,-,-,686799.9,39450,first full-size synthesis; 7980 registers; constraints without crossing bounds; WNS is the synthesis estimate
2026-12-22,asap7,002_scan_enable_free,uncommitted,global_place,-0.0725,-3.452,-0.0098,-,-,5522.3,33096,scan_en freed from case analysis; worst paths scan_en to pclk registers
2026-12-22,ihp,002_scan_enable_free,uncommitted,global_place,-2.324,-126.7,0.050,-,-,831543.1,42890,scan_en freed from case analysis; worst paths scan_en to pclk registers
2026-12-22,asap7,003_lanes_free,uncommitted,detail_place,0.0340,0,0.0015,0.0994,-,5544.4,33447,lanes placed freely; placed HPWL 114317 um
2026-12-22,ihp,003_lanes_free,uncommitted,detail_place,0.497,0,0.069,0.0987,-,833918.2,43741,lanes placed freely; placed HPWL 1604707 um
2026-12-22,asap7,003_lanes_fenced,uncommitted,detail_place,0.0490,0,0.0012,0.0966,-,5601.4,33999,lanes fenced in columns; global HPWL 147184 um
2026-12-22,ihp,003_lanes_fenced,uncommitted,detail_place,0.524,0,0.069,0.0971,-,843017.4,44620,lanes fenced in columns; global HPWL 2942392 um
2026-12-22,asap7,004_first_placement,uncommitted,detail_place,0.0448,0,0.0012,0.0992,-,5566.0,33724,fenced then relaxed lanes; SLVT 0%; utilization 58.4%; placed HPWL 123331 um
2026-12-22,ihp,004_first_placement,uncommitted,detail_place,0.629,0,0.069,0.0991,-,838965.9,44024,fenced then relaxed lanes; utilization 59.7%; placed HPWL 1843409 um
2026-12-22,asap7,005_clock_tree,uncommitted,cts,0.0184,0,0.0050,-,-,5784.9,35176,trunk of 3 buffers then tree with gated branches first; insertion 276 ps skew 14 ps port spread 0.5 ps at SS on estimates
2026-12-22,ihp,005_clock_tree,uncommitted,cts,0.496,0,0.0277,-,-,892222.1,45656,trunk of 5 buffers then tree with gated branches first; insertion 2.084 ns skew 0.126 ns port spread 0.002 ns at slow on estimates
2026-12-22,asap7,006_first_route,uncommitted,final,0.0212,0,0.0065,0,0,5827.8,35571,first routed layout; extracted by the flow; utilization 61.1%; trunk rule at the widths M5 and M6 allow
2026-12-22,ihp,006_first_route,uncommitted,final,0.406,0,0.0615,0,0,894384.9,46045,first routed layout; extracted by the flow; utilization 63.9%; adjustments 0.5 0.15 0.15 after 8 tracks of overflow at 0.65
2026-12-22,asap7,007_shift_removal,uncommitted,signoff,0.0240,0,0.0053,0,0,5827.9,35574,shift-mode hold repair after the tree; removal at the APB reset synchronizer was -22.5 ps at SS
2026-12-22,asap7,008_first_signoff,uncommitted,signoff,0.0240,0,0.0053,0,0,5827.9,35574,every layout check passes; left: record and pending rows that no longer fail; IR 1.03%; clock skew 19.3 ps; port skew 5.5 ps
2026-12-22,ihp,008_first_signoff,uncommitted,signoff,0.403,0,0.064,0,0,894395.8,46047,every layout check passes; left: record and pending rows that no longer fail; IR 0.12%; clock skew 0.150 ns; port skew 0.067 ns
2026-12-22,asap7,009_frozen_outline,9199042,signoff,0.0269,0,0.0050,0,0,5836.0,35865,frozen outline 93.960 x 112.320 um; SIGNOFF PASS with --record; utilization 58.1%; IR 1.35% from feed points at the chip's strap pitch
2026-12-22,ihp,009_frozen_outline,9199042,signoff,0.505,0,0.029,0,0,894347,45875,frozen outline 1153.92 x 1383.48 um; SIGNOFF PASS with --record; utilization 58.0%; IR 0.14% from feed points at the chip's strap pitch
2026-12-22,asap7,010_make_signoff,31d5647,signoff,0.0269,0,0.0050,0,0,5836.0,35865,make signoff from a clean clone; 15 of 15 steps passed; SIGNOFF PASS; record compared and passed
2026-12-22,ihp,010_make_signoff,31d5647,signoff,0.505,0,0.029,0,0,894347,45875,make signoff from a clean clone; 15 of 15 steps passed; SIGNOFF PASS; record compared and passed
2026-12-22,asap7,011_mutant_tests,03a8de8,signoff,0.0269,0,0.0050,0,0,5836.0,35865,make signoff from a clean clone with the extended bench; mutants 30 of 30 and 20 of 20; SIGNOFF PASS
2026-12-22,ihp,011_mutant_tests,03a8de8,signoff,0.505,0,0.029,0,0,894347,45875,make signoff from a clean clone with the extended bench; mutants 30 of 30 and 20 of 20; SIGNOFF PASS
2026-12-22,asap7,012_ir_row,97fac41,signoff,-,-,-,-,-,5836.0,35865,ir check alone with the chip's M7 straps shifted for instances 1 to 3 of a row; drops 1.44% 1.17% 1.33% against 1.5%
2026-12-22,asap7,013_make_signoff,8ec94f3,signoff,0.0269,0,0.0050,0,0,5836.0,35865,make signoff from a clean clone after the checks took the layout command from tools/; 15 of 15 steps; SIGNOFF PASS; same figures as 011
2026-12-22,ihp,013_make_signoff,8ec94f3,signoff,0.505,0,0.029,0,0,894347,45875,make signoff from a clean clone after the checks took the layout command from tools/; 15 of 15 steps; SIGNOFF PASS; same figures as 011
2026-12-22,asap7,014_release_bars,d1f8e21,signoff,0.0269,0,0.0050,0,0,5836.0,35865,make signoff RELEASE=1 from a clean clone after the assertion change and with the four-state bench runs; 17 of 17 steps; SIGNOFF PASS with --release; same DEF and figures as 013
2026-12-22,ihp,014_release_bars,d1f8e21,signoff,0.505,0,0.029,0,0,894347,45875,make signoff RELEASE=1 from a clean clone after the assertion change and with the four-state bench runs; 17 of 17 steps; SIGNOFF PASS with --release; same DEF and figures as 013
2026-12-22,asap7,015_bench_draws,fc7a101,signoff,0.0269,0,0.0050,0,0,5836.0,35865,make signoff RELEASE=1 from a clean clone with the bench's draws in written order; 17 of 17 steps; SIGNOFF PASS with --release; mutants 30 of 30 and 20 of 20; same DEF as 013; power 15.386 mW
2026-12-22,ihp,015_bench_draws,fc7a101,signoff,0.505,0,0.029,0,0,894347,45875,make signoff RELEASE=1 from a clean clone with the bench's draws in written order; 17 of 17 steps; SIGNOFF PASS with --release; mutants 30 of 30 and 20 of 20; same DEF as 013; power 67.09 mW
2026-12-22,asap7,016_drc_seeds,fc7a101,signoff,-,-,-,-,0,5836.0,35865,drc check alone with seeds 2 to 5 on the layout of run 015; 36 windows each; 0 violations in every run
2026-12-22,ihp,016_drc_seeds,fc7a101,signoff,-,-,-,-,0,894347,45875,drc check alone without --release on the layout of run 015; the kit's extra rules ran; 0 violations
2026-12-22,asap7,017_scan_enable_shift,ba45657,signoff,0.0271,0,0.0045,0,-,5836.3,35866,sign-off timing on the layout of run 015 with scan_en free in the shift mode: hold -59.2 ps at SS (scan_en to u_combine.quad_valid SE); after the flow's shift-mode hold repair (25 buffers) every timing check passes
2026-12-22,ihp,017_scan_enable_shift,ba45657,signoff,0.499,0,0.030,0,-,894343,45864,sign-off timing on the layout of run 015 with scan_en free in the shift mode: hold -0.008 ns at fast (two SCE pins); after the flow's shift-mode hold repair (19 buffers) every timing check passes
2026-12-22,asap7,018_size,9d829e7,synth,-,-,-,-,-,-,27919,trial synthesis with TAPS 32 in a scratch clone; 6338 flops; not placed; 48 taps give 32296
2026-12-22,ihp,018_size,9d829e7,synth,-,-,-,-,-,-,32504,trial synthesis with TAPS 32 in a scratch clone; 6338 flops; not placed; 48 taps give 39498
2026-12-22,asap7,019_record,9d829e7,signoff,0.0271,0,0.0045,0,0,5836.3,35866,make signoff from a clean clone (19 of 21 steps; the two sign-off steps refused --record with --release) then --record; SIGNOFF PASS; goals met; 40335 timed endpoints; pair flat between registers +9.3 ps setup and +4.9 ps hold
2026-12-22,ihp,019_record,9d829e7,signoff,0.499,0,0.030,0,0,894343,45864,make signoff from a clean clone (19 of 21 steps; the two sign-off steps refused --record with --release) then --record; SIGNOFF PASS with the kit's extra DRC rules; goals met; pair flat between registers +0.494 ns setup and +0.067 ns hold
2026-12-22,asap7,020_release,7e30b0d,signoff,0.0271,0,0.0045,0,0,5836.3,35866,make signoff RELEASE=1 from a clean clone; 21 of 21 steps in 29 min; SIGNOFF PASS with --release and the record compared; same DEF as 019
2026-12-22,ihp,020_release,7e30b0d,signoff,0.499,0,0.030,0,0,894343,45864,make signoff RELEASE=1 from a clean clone; 21 of 21 steps in 29 min; SIGNOFF PASS with --release and the record compared; same DEF as 019
2026-12-23,asap7,021_drc_seeds,7e30b0d,signoff,-,-,-,-,0,5836.3,35866,drc check alone with seeds 2 to 24 on the layout of run 020; 36 windows each; 0 violations in every run; 119 of 120 windows covered together
2026-12-23,asap7,022_release,bc9d324,signoff,0.0271,0,0.0045,0,0,5836.3,35866,release 1.0; make signoff RELEASE=1 21 of 21 steps in 28 min; SIGNOFF PASS with --release; views checked as rebuilt; hand-off constraints read alone in both modes; same DEF as 019
2026-12-23,ihp,022_release,bc9d324,signoff,0.499,0,0.030,0,0,894343,45864,release 1.0; make signoff RELEASE=1 21 of 21 steps in 28 min; SIGNOFF PASS with --release; views checked as rebuilt; hand-off constraints read alone in both modes; same DEF as 019
2026-12-23,asap7,023_pair_opensta,bb2c694,pair,0.0237,-,0.0050,-,-,5836.3,35866,flat pair timed in OpenSTA with the pair script unchanged; setup between registers +23.7 ps at SS against +9.3 ps in the layout tool's timer; equals the single block's +23.7 ps from the hand-off read
2026-12-23,ihp,023_pair_opensta,bb2c694,pair,0.495,-,0.067,-,-,894343,45864,flat pair timed in OpenSTA with the pair script unchanged; agrees with the layout tool's timer within 1 ps
2026-12-23,asap7,024_scan_branches,986feb3+,signoff,0.0216,0,0.0058,0,0,5757.9,34941,scan chains take each clock gate's flops in turn and hold repair may use HB delay cells; routed utilization 57.29%; 768 hold cells against 1984; sign-off --only slack electrical clocks placement routing drc lvs power ir passed
2026-12-23,asap7,025_power_recovery,45cd72d,final,0.0182,0,0.0057,-,-,5928.4,36072,clock gates on the registers that hold; sign-off power 15.39 to 10.17 mW; flow's final timing; utilization 59.0%
2026-12-23,asap7,025_power_recovery,38444b1,signoff,0.0272,0,0.0011,0,0,5658.3,34321,gates kept at their own size; scan chains by clock branch; clock tree leaves sized for power; power 8.72 mW; utilization 56.3%; sign-off slack clocks electrical power passed
2026-12-23,ihp,025_power_recovery,45cd72d,final,0.523,0,0.063,-,-,906710,45648,clock gates on the registers that hold; sign-off power 67.10 to 39.65 mW; flow's final timing; utilization 58.8%
2026-12-23,ihp,025_power_recovery,38444b1,signoff,0.367,0,0.029,0,0,858015,45835,tie cells beside the reset pins; clock tree leaves and gate roots sized for power; power 35.09 mW; utilization 55.6%; sign-off slack clocks electrical power passed
2026-12-23,asap7,026_record,3b092a3,signoff,0.0272,0,0.0011,0,0,5658.4,34321,make signoff RECORD=1; 23 of 23 steps; SIGNOFF PASS with lock check
2026-12-23,ihp,026_record,3b092a3,signoff,0.367,0,0.029,0,0,858015,45835,make signoff RECORD=1; 23 of 23 steps; SIGNOFF PASS with the kit's extra DRC rules
2026-12-23,asap7,027_release,8b865b2,signoff,0.0272,0,0.0011,0,0,5658.4,34321,release 1.1; make signoff RELEASE=1 in a clean checkout with the lock beside it; 23 of 23 steps; SIGNOFF PASS
2026-12-23,ihp,027_release,8b865b2,signoff,0.367,0,0.029,0,0,858015,45835,release 1.1; make signoff RELEASE=1 in a clean checkout with the lock beside it; 23 of 23 steps; SIGNOFF PASS
2026-12-23,asap7,028_drc_seeds,8b865b2,drc,-,-,-,-,0,5658.4,34321,26 more DRC seeds on release 1.1's layout all passed; 117 of 120 windows covered; columns 0 and 9 of row 7 and column 8 of row 11 never drawn
2026-12-23,asap7,029_pair_trace,9cda8a3+,pair,0.0237,-,0.0063,-,-,5658.4,34321,release 1.1's layout; the layout tool's term for gate inputs that switch together draws its gates by their names; turned off for the pair and the views; flat setup between registers +3.5 to +23.7 ps at SS; OpenSTA +23.8 ps; views rewritten
2026-12-23,ihp,029_pair_trace,9cda8a3+,pair,0.366,-,0.070,-,-,858015,45835,release 1.1's layout; same timer setting; flat figures between registers unchanged and equal to OpenSTA's within 0.1 ps; views rewritten with changes up to 0.008 ns
2026-12-23,asap7,031_scan_enable_hold,9cda8a3+,signoff,0.0257,0,0.0057,0,-,5663.6,34371,scan_en buffered at its pin and its root flops behind a buffer of their own; worst scan_en hold at FF +1.1 to +21.8 ps; 664 hold cells against 577; sign-off --only slack electrical and --early passed; area and cells from the flow's final report
2026-12-23,ihp,031_scan_enable_hold,9cda8a3+,signoff,0.367,0,0.029,0,-,858015,45835,no enable buffer on IHP; rebuilt layout equals release 1.1; sign-off --only slack passed; a trial with sg13g2_buf_1 overflowed global route by one track
2026-12-23,asap7_1g5,030_grade_paths,3530ccb+,signoff,-0.0012,-0.0039,0.0058,0,-,-,35215,grade at 667.7 ps with the unchanged RTL; slack and ir only; setup misses at nine south sample inputs; SLVT 2.9%; ir passes with M6 straps at 5.4 um
2026-12-23,asap7,032_grid,8b865b2,signoff,0.0272,0,0.0011,0,0,5658.4,34318,release 1.1's layout with the workload's current scaled by 1.25 (clk 640.8 ps and pclk 3.2 ns in scratch copies); ir drop 1.50% single and 1.70% 1.33% 1.48% for row instances 1 to 3; instance 1 fails 1.5%
2026-12-23,asap7,032_grid,uncommitted,signoff,0.0165,0,0.0037,0,0,5704.0,34649,M6 straps at 5.4 um with M5 at 10.8 um; ir drop at 1.25 times the current 1.01% single and 0.99% 0.92% 1.00% for row instances 1 to 3; slack ir drc routing and grid checks alone; insertion 291 ps skew 29 ps port spread 11 ps at SS
2026-12-23,asap7_1g5,033_grade_eco,c183cda,signoff,0.001265,0,0.003433,0,0,5758.2,35215,threshold swaps on the routed layout: 65 RVT delay and input cells on smp_data paths to LVT; flow setup -1.150 to +2.022 ps; whole sign-off passes every check but bench gatesim coverage mutants (core_reset watchdog) and record; power 10.531 mW
2026-12-23,asap7,034_record,8f0c7e0,signoff,0.024624,0,0.005984,0,0,5663.8,-,make signoff RECORD=1; SIGNOFF PASS; power 8.766 mW; utilization 56.36%
2026-12-23,ihp,034_record,8f0c7e0,signoff,0.44446,0,0.065204,0,0,858160,-,make signoff RECORD=1; SIGNOFF PASS; power 35.24 mW; utilization 55.62%
2026-12-23,asap7_1g5,034_record,8f0c7e0,signoff,0.001265,0,0.003433,0,0,5758.2,-,make signoff RECORD=1; SIGNOFF OPEN on the pending core_reset rows (bench coverage mutants gatesim); power 10.531 mW; utilization 57.29%
2026-12-23,asap7,035_release,3e87cbb,signoff,0.024624,0,0.005984,0,0,5663.8,34373,release 1.2 in a clean clone with make signoff RELEASE=1; SIGNOFF PASS; ir row worst 1.22%; handset 7.61 mW; hand-off read 2 of 2
2026-12-23,ihp,035_release,3e87cbb,signoff,0.44446,0,0.065204,0,0,858162,45720,release 1.2 in a clean clone with make signoff RELEASE=1; SIGNOFF PASS; hand-off read 2 of 2
2026-12-23,asap7_1g5,035_release,3e87cbb,signoff,0.001265,0,0.003433,0,0,5758.2,35218,release 1.2 in a clean clone; SIGNOFF FAIL under the release bars on bench gatesim coverage mutants (core_reset watchdog) alone; ir row worst 0.88%; handset 9.26 mW; hand-off read 2 of 2
2026-12-23,asap7,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 2; pass
2026-12-23,asap7,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 3; pass
2026-12-23,asap7,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 4; pass
2026-12-23,asap7,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 5; pass
2026-12-23,asap7,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 6; pass
2026-12-23,asap7,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 7; pass
2026-12-23,asap7,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 8; pass
2026-12-23,asap7,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 9; pass
2026-12-23,asap7_1g5,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 2; pass
2026-12-23,asap7_1g5,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 3; pass
2026-12-23,asap7_1g5,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 4; pass
2026-12-23,asap7_1g5,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 5; pass
2026-12-23,asap7_1g5,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 6; pass
2026-12-23,asap7_1g5,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 7; pass
2026-12-23,asap7_1g5,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 8; pass
2026-12-23,asap7_1g5,036_drc_seeds,3e87cbb,drc,-,-,-,-,0,-,-,drc check alone with --seed 9; pass
2026-12-23,asap7,037_record,532c36d,signoff,0.024624,0,0.005984,0,0,5663.8,-,make signoff RECORD=1; SIGNOFF PASS; power 8.766 mW; utilization 56.36%; 36 of 36 steps
2026-12-23,ihp,037_record,532c36d,signoff,0.444459,0,0.065204,0,0,858162,-,make signoff RECORD=1; SIGNOFF PASS; power 35.24 mW; utilization 55.62%
2026-12-23,asap7_1g5,037_record,532c36d,signoff,0.001265,0,0.003433,0,0,5758.2,-,make signoff RECORD=1; SIGNOFF PASS with the watchdogs bound by pacing; coverage 99.8% lines; mutants 30/30 and 20/20; power 10.531 mW; utilization 57.29%
2026-12-23,asap7,038_release,da7dd7d,signoff,0.024624,0,0.005984,0,0,5663.8,34373,release 1.2.1 in a clean clone with make signoff RELEASE=1 (36 of 36 steps); SIGNOFF PASS; ir row worst 1.22%; handset 7.61 mW; hand-off read 2 of 2; hand-off files equal release 1.2
2026-12-23,ihp,038_release,da7dd7d,signoff,0.444459,0,0.065204,0,0,858162,45720,release 1.2.1 in a clean clone with make signoff RELEASE=1; SIGNOFF PASS; hand-off read 2 of 2; hand-off files equal release 1.2
2026-12-23,asap7_1g5,038_release,da7dd7d,signoff,0.001265,0,0.003433,0,0,5758.2,35218,release 1.2.1 in a clean clone; SIGNOFF PASS under the release bars (first time for the grade); ir row worst 0.88%; handset 9.26 mW; hand-off read 2 of 2; hand-off files equal release 1.2
2026-12-23,asap7,039_hang_verilator,bf278a6,bench,-,-,-,-,-,-,-,twelve hung runs by hand in Verilator at the three levels' periods; each stopped on the same watchdog line as in the four-state simulator
2026-12-24,asap7,040_result_eco,16cde38,signoff,0.024624,0,0.005921,0,0,5667.2,34412,RESULT ECO on release 1.2.1's routed layout; sign-off logic timing layout decks all pass; frozen: 39 added 0 moved 108 nets rerouted; function groups pass on the patched bench
2026-12-24,ihp,040_result_eco,16cde38,signoff,0.378086,0,0.065547,0,0,858628.5,45758,RESULT ECO; worst setup now bus_word to bus_rdata through the patch; frozen: 38 added 0 moved 107 nets rerouted
2026-12-24,asap7_1g5,040_result_eco,16cde38,signoff,0.00219,0,0.003332,0,0,5761.6,35257,RESULT ECO; south inputs unchanged and no threshold swap needed; frozen: 39 added 0 moved 108 nets rerouted
2026-12-24,asap7_eco,041_record,16cde38,signoff,0.024624,0,0.005921,0,0,5667.2,34412,make signoff RECORD=1 on six levels (71 of 71 steps); SIGNOFF PASS; frozen 39 added 0 moved 108 nets rerouted; planted fault caught
2026-12-24,ihp_eco,041_record,16cde38,signoff,0.378086,0,0.065547,0,0,858628.5,45758,SIGNOFF PASS; frozen 38 added 0 moved 107 nets rerouted
2026-12-24,asap7_1g5_eco,041_record,16cde38,signoff,0.00219,0,0.003332,0,0,5761.6,35257,SIGNOFF PASS; frozen 39 added 0 moved 108 nets rerouted; south input +2.19 ps
2026-12-24,asap7_eco,042_release,84e7586,signoff,0.024624,0,0.005921,0,0,5667.2,34412,release 1.3 in a clean clone with make signoff RELEASE=1 (71 of 71 steps); SIGNOFF PASS; frozen 39 added 108 nets rerouted; ir row worst 1.21%; handset 7.61 mW; hand-off read 2 of 2
2026-12-24,ihp_eco,042_release,84e7586,signoff,0.378086,0,0.065547,0,0,858628.5,45758,release 1.3; SIGNOFF PASS; frozen 38 added 107 nets rerouted; hand-off read 2 of 2
2026-12-24,asap7_1g5_eco,042_release,84e7586,signoff,0.00219,0,0.003332,0,0,5761.6,35257,release 1.3; SIGNOFF PASS; frozen 39 added 108 nets rerouted; ir row worst 0.87%; handset 9.33 mW; hand-off read 2 of 2
2026-12-24,asap7_eco,043_result_faults,b49cc0e,signoff,0.024624,0,0.005921,0,0,5667.2,34412,SIGNOFF PASS with eight planted RESULT faults (faults 8 of 8); record 17 of 17; figures as run 042
2026-12-24,asap7_eco,044_eco_drc_windows,ca2910a,drc,-,-,-,-,0,-,-,signoff --only drc seeds 2 to 17 all pass; with the default draw 118 of 120 windows; patch cells 39 of 39; changed-net points 17542 of 17699 (157 in c8r11 not drawn)
2026-12-24,asap7_1g5_eco,044_eco_drc_windows,ca2910a,drc,-,-,-,-,0,-,-,signoff --only drc seeds 2 to 9 all pass; with the default draw 110 of 120 windows; patch cells 39 of 39; changed-net points 13983 of 13983
2026-12-24,asap7_eco,045_signoff_frozen_wires,7b2731f,signoff,0.024624,0,0.005921,0,0,5667.2,34412,make signoff 74 of 74 steps; SIGNOFF PASS with faults 8 of 8; frozen wires pass (919 clock nets unchanged); frozen wires faults 4 of 4
2026-12-24,ihp_eco,045_signoff_frozen_wires,7b2731f,signoff,0.378086,0,0.065547,0,0,858628.5,45758,make signoff 74 of 74 steps; SIGNOFF PASS; frozen wires pass (2361 clock nets unchanged); frozen wires faults 4 of 4
2026-12-24,asap7_1g5_eco,045_signoff_frozen_wires,7b2731f,signoff,0.00219,0,0.003332,0,0,5761.6,35257,make signoff 74 of 74 steps; SIGNOFF PASS; frozen wires pass (893 clock nets unchanged); frozen wires faults 4 of 4
2026-12-24,asap7_eco,046_release,43ca85b,signoff,0.024624,0,0.005921,0,0,5667.2,34412,release 1.3.1 in a clean clone with make signoff RELEASE=1 (74 of 74 steps) on a replaced machine; SIGNOFF PASS; lock N/A (no lock beside the clone); faults 9 of 9; hand-off files equal run 042's; result faults 17 of 17
2026-12-24,ihp_eco,046_release,43ca85b,signoff,0.378086,0,0.065547,0,0,858628.5,45758,release 1.3.1; SIGNOFF PASS; lock N/A; hand-off files equal run 042's; result faults 17 of 17
2026-12-24,asap7_1g5_eco,046_release,43ca85b,signoff,0.00219,0,0.003332,0,0,5761.6,35257,release 1.3.1; SIGNOFF PASS; lock N/A; faults 1 of 1 (late copy); hand-off files equal run 042's; result faults 17 of 17
2026-12-24,asap7,047_record,7012d23,signoff,0.021802,0,0.005645,0,0,5679.6,34981,revision B record (make signoff-run-asap7 RECORD=1); SIGNOFF PASS; lock pass; faults 17 of 17 (RESULT faults planted in copies); floorplan and spare check pass; spare faults 8 of 8
2026-12-24,ihp,047_record,7012d23,signoff,0.510299,0,0.032661,0,0,873385.0,46911,revision B record; SIGNOFF PASS with the kit's extra DRC rules; lock pass; faults 17 of 17; floorplan and spare check pass; spare faults 9 of 9
2026-12-24,asap7_1g5,047_record,7012d23,signoff,0.005447,0,0.001585,0,0,5776.8,35732,revision B record; SIGNOFF PASS; lock pass; faults 17 of 17; floorplan and spare check pass; spare faults 8 of 8
2026-12-24,asap7,048_drc_seeds,7012d23,drc,-,-,-,-,0,-,-,signoff --only drc seeds 2 to 21 all pass on the release 1.4 layout; with the default draw 117 of 120 windows (c0r7 c8r11 c9r7 not drawn)
2026-12-24,asap7_1g5,048_drc_seeds,7012d23,drc,-,-,-,-,0,-,-,signoff --only drc seeds 2 to 21 all pass on the release 1.4 layout; with the default draw 119 of 120 windows (c9r7 not drawn)
2026-12-24,asap7,049_release,cedb32e,signoff,0.021802,0,0.005645,0,0,5679.6,34981,release 1.4 in a clean clone with the lock beside it: make signoff RELEASE=1 38 of 38 steps; SIGNOFF PASS; lock pass; faults 17 of 17; layouts equal run 047's; spare check pass; pins equal release 1.3; IR row worst 1.17%; handset 7.36 mW
2026-12-24,ihp,049_release,cedb32e,signoff,0.510299,0,0.032661,0,0,873385.0,46911,release 1.4; SIGNOFF PASS with the kit's extra DRC rules; lock pass; faults 17 of 17; spare check pass; pins equal release 1.3
2026-12-24,asap7_1g5,049_release,cedb32e,signoff,0.005447,0,0.001585,0,0,5776.8,35732,release 1.4; SIGNOFF PASS; lock pass; faults 17 of 17; spare check pass; pins equal release 1.3; IR row worst 0.96%; handset 9.30 mW
2026-12-25,asap7,050_port_faults,dca7185,signoff,0.029953,0,0.005225,0,0,5688.4,34734,mended RTL (CLIP after a dropped block; writes around a core reset); make signoff RECORD=1; SIGNOFF PASS; lock pass; faults 17 of 17; floorplan check failed on the old spare list and passed on the new one
2026-12-25,ihp,050_port_faults,dca7185,signoff,0.401524,0,0.045806,0,0,864209.6,46219,mended RTL; Metal4 global-route reserve 10%; SIGNOFF PASS; lock pass; faults 17 of 17; floorplan check passed on the new spare list
2026-12-25,asap7_1g5,050_port_faults,dca7185,signoff,0.000243,0,0.003203,0,0,5742.1,35427,mended RTL; SIGNOFF PASS with setup +0.24 ps; lock pass; faults 17 of 17; floorplan check passed on the new spare list
2026-12-25,asap7,051_release,ce106ef,signoff,0.029953,0,0.005225,0,0,5688.4,34734,release 1.5 in a clean clone with the lock beside it: make signoff RELEASE=1 38 of 38 steps; SIGNOFF PASS; lock pass; record pass; layouts equal run 050's; IR row worst 1.24%; handset 7.51 mW; DRC seeds 2 to 7 pass
2026-12-25,ihp,051_release,ce106ef,signoff,0.40152,0,0.045806,0,0,864209.6,46219,release 1.5; SIGNOFF PASS without the kit's extra DRC rules (release of over 10000 cells); lock pass; record pass
2026-12-25,asap7_1g5,051_release,ce106ef,signoff,0.000243,0,0.003203,0,0,5742.1,35427,release 1.5; SIGNOFF PASS; lock pass; record pass; IR row worst 1.00%; handset 9.10 mW; DRC seeds 2 to 7 pass
