name,figure,value
sts_corr_asap7,bench_pulse_cycles,3
sts_corr_asap7,bench_result_latency,14
sts_corr_asap7,cell_area_um2,5658.41
sts_corr_asap7,core_area_um2,10112.7
sts_corr_asap7,die_area_um2,10553.6
sts_corr_asap7,excepted_endpoints,474
sts_corr_asap7,exceptions,13
sts_corr_asap7,hold_slack_ns,0.001077
sts_corr_asap7,max_delays_ns,0.801
sts_corr_asap7,period_ns,0.801
sts_corr_asap7,power_mw,8.71827
sts_corr_asap7,setup_slack_ns,0.027153
sts_corr_asap7,synth_cells,31865
sts_corr_asap7,timed_endpoints,40729
sts_corr_asap7,wire_length_um,154182
sts_corr_ihp,bench_pulse_cycles,3
sts_corr_ihp,bench_result_latency,14
sts_corr_ihp,cell_area_um2,858015
sts_corr_ihp,core_area_um2,1.54282e+06
sts_corr_ihp,die_area_um2,1.59643e+06
sts_corr_ihp,excepted_endpoints,474
sts_corr_ihp,exceptions,13
sts_corr_ihp,hold_slack_ns,0.029438
sts_corr_ihp,max_delays_ns,5.341
sts_corr_ihp,period_ns,5.341
sts_corr_ihp,power_mw,35.086
sts_corr_ihp,setup_slack_ns,0.366826
sts_corr_ihp,synth_cells,38867
sts_corr_ihp,timed_endpoints,40729
sts_corr_ihp,wire_length_um,2.12135e+06
