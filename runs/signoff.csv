name,figure,value
sts_corr_asap7,bench_pulse_cycles,3
sts_corr_asap7,bench_result_latency,14
sts_corr_asap7,cell_area_um2,5688.42
sts_corr_asap7,core_area_um2,10112.7
sts_corr_asap7,die_area_um2,10553.6
sts_corr_asap7,excepted_endpoints,476
sts_corr_asap7,exceptions,13
sts_corr_asap7,hold_slack_ns,0.005225
sts_corr_asap7,max_delays_ns,0.801
sts_corr_asap7,period_ns,0.801
sts_corr_asap7,power_mw,8.5318
sts_corr_asap7,setup_slack_ns,0.029953
sts_corr_asap7,synth_cells,32019
sts_corr_asap7,timed_endpoints,40737
sts_corr_asap7,wire_length_um,153929
sts_corr_asap7_1g5,bench_pulse_cycles,3
sts_corr_asap7_1g5,bench_result_latency,14
sts_corr_asap7_1g5,cell_area_um2,5742.09
sts_corr_asap7_1g5,core_area_um2,10112.7
sts_corr_asap7_1g5,die_area_um2,10553.6
sts_corr_asap7_1g5,excepted_endpoints,476
sts_corr_asap7_1g5,exceptions,13
sts_corr_asap7_1g5,hold_slack_ns,0.003203
sts_corr_asap7_1g5,max_delays_ns,0.6677
sts_corr_asap7_1g5,period_ns,0.6677
sts_corr_asap7_1g5,power_mw,10.1395
sts_corr_asap7_1g5,setup_slack_ns,0.000243
sts_corr_asap7_1g5,synth_cells,32918
sts_corr_asap7_1g5,timed_endpoints,40737
sts_corr_asap7_1g5,wire_length_um,155833
sts_corr_asap7_1g5_eco,bench_pulse_cycles,3
sts_corr_asap7_1g5_eco,bench_result_latency,14
sts_corr_asap7_1g5_eco,cell_area_um2,5761.62
sts_corr_asap7_1g5_eco,core_area_um2,10112.7
sts_corr_asap7_1g5_eco,die_area_um2,10553.6
sts_corr_asap7_1g5_eco,excepted_endpoints,474
sts_corr_asap7_1g5_eco,exceptions,13
sts_corr_asap7_1g5_eco,hold_slack_ns,0.003332
sts_corr_asap7_1g5_eco,max_delays_ns,0.6677
sts_corr_asap7_1g5_eco,period_ns,0.6677
sts_corr_asap7_1g5_eco,power_mw,10.4241
sts_corr_asap7_1g5_eco,setup_slack_ns,0.00219
sts_corr_asap7_1g5_eco,synth_cells,32766
sts_corr_asap7_1g5_eco,timed_endpoints,40729
sts_corr_asap7_1g5_eco,wire_length_um,156749
sts_corr_asap7_eco,bench_pulse_cycles,3
sts_corr_asap7_eco,bench_result_latency,14
sts_corr_asap7_eco,cell_area_um2,5667.25
sts_corr_asap7_eco,core_area_um2,10112.7
sts_corr_asap7_eco,die_area_um2,10553.6
sts_corr_asap7_eco,excepted_endpoints,474
sts_corr_asap7_eco,exceptions,13
sts_corr_asap7_eco,hold_slack_ns,0.005921
sts_corr_asap7_eco,max_delays_ns,0.801
sts_corr_asap7_eco,period_ns,0.801
sts_corr_asap7_eco,power_mw,8.69158
sts_corr_asap7_eco,setup_slack_ns,0.024624
sts_corr_asap7_eco,synth_cells,32315
sts_corr_asap7_eco,timed_endpoints,40729
sts_corr_asap7_eco,wire_length_um,155253
sts_corr_ihp,bench_pulse_cycles,3
sts_corr_ihp,bench_result_latency,14
sts_corr_ihp,cell_area_um2,864210
sts_corr_ihp,core_area_um2,1.54282e+06
sts_corr_ihp,die_area_um2,1.59643e+06
sts_corr_ihp,excepted_endpoints,476
sts_corr_ihp,exceptions,13
sts_corr_ihp,hold_slack_ns,0.045806
sts_corr_ihp,max_delays_ns,5.341
sts_corr_ihp,period_ns,5.341
sts_corr_ihp,power_mw,35.8897
sts_corr_ihp,setup_slack_ns,0.401524
sts_corr_ihp,synth_cells,39195
sts_corr_ihp,timed_endpoints,40737
sts_corr_ihp,wire_length_um,2.17652e+06
sts_corr_ihp_eco,bench_pulse_cycles,3
sts_corr_ihp_eco,bench_result_latency,14
sts_corr_ihp_eco,cell_area_um2,858629
sts_corr_ihp_eco,core_area_um2,1.54282e+06
sts_corr_ihp_eco,die_area_um2,1.59643e+06
sts_corr_ihp_eco,excepted_endpoints,474
sts_corr_ihp_eco,exceptions,13
sts_corr_ihp_eco,hold_slack_ns,0.065547
sts_corr_ihp_eco,max_delays_ns,5.341
sts_corr_ihp_eco,period_ns,5.341
sts_corr_ihp_eco,power_mw,35.009
sts_corr_ihp_eco,setup_slack_ns,0.378086
sts_corr_ihp_eco,synth_cells,38879
sts_corr_ihp_eco,timed_endpoints,40729
sts_corr_ihp_eco,wire_length_um,2.13223e+06
