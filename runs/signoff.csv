name,figure,value
oneida_scl,bench_cycles,43340
oneida_scl,bench_frame_interval_strobes,24
oneida_scl,bench_latency_cycles,21
oneida_scl,bench_line_cycles,1940
oneida_scl,cell_area_um2,1.76501e+06
oneida_scl,core_area_um2,4.50418e+06
oneida_scl,die_area_um2,4.69404e+06
oneida_scl,excepted_endpoints,6
oneida_scl,exceptions,7
oneida_scl,hold_slack_ns,0.051529
oneida_scl,max_delays_ns,3
oneida_scl,period_ns,6.1728
oneida_scl,power_mw,106.531
oneida_scl,setup_slack_ns,0.225665
oneida_scl,synth_cells,100015
oneida_scl,timed_endpoints,55042
oneida_scl,wire_length_um,6.24269e+06
oneida_scl_180,bench_cycles,43340
oneida_scl_180,bench_frame_interval_strobes,24
oneida_scl_180,bench_latency_cycles,21
oneida_scl_180,bench_line_cycles,1940
oneida_scl_180,cell_area_um2,1.81866e+06
oneida_scl_180,core_area_um2,4.50418e+06
oneida_scl_180,die_area_um2,4.69404e+06
oneida_scl_180,excepted_endpoints,4
oneida_scl_180,exceptions,7
oneida_scl_180,hold_slack_ns,0.115409
oneida_scl_180,max_delays_ns,3
oneida_scl_180,period_ns,5.5555
oneida_scl_180,power_mw,124.107
oneida_scl_180,setup_slack_ns,0.050375
oneida_scl_180,synth_cells,97776
oneida_scl_180,timed_endpoints,56411
oneida_scl_180,wire_length_um,6.36562e+06
oneida_scl_1_2,bench_cycles,43340
oneida_scl_1_2,bench_frame_interval_strobes,24
oneida_scl_1_2,bench_latency_cycles,21
oneida_scl_1_2,bench_line_cycles,1940
oneida_scl_1_2,cell_area_um2,1.79639e+06
oneida_scl_1_2,core_area_um2,4.50418e+06
oneida_scl_1_2,die_area_um2,4.69404e+06
oneida_scl_1_2,excepted_endpoints,6
oneida_scl_1_2,exceptions,7
oneida_scl_1_2,hold_slack_ns,0.051352
oneida_scl_1_2,max_delays_ns,3
oneida_scl_1_2,period_ns,6.1728
oneida_scl_1_2,power_mw,106.698
oneida_scl_1_2,setup_slack_ns,0.179159
oneida_scl_1_2,synth_cells,99743
oneida_scl_1_2,timed_endpoints,55059
oneida_scl_1_2,wire_length_um,6.30415e+06
oneida_scl_1_3,bench_cycles,43340
oneida_scl_1_3,bench_frame_interval_strobes,24
oneida_scl_1_3,bench_latency_cycles,21
oneida_scl_1_3,bench_line_cycles,1940
oneida_scl_1_3,cell_area_um2,1.79639e+06
oneida_scl_1_3,core_area_um2,4.50418e+06
oneida_scl_1_3,die_area_um2,4.69404e+06
oneida_scl_1_3,excepted_endpoints,4
oneida_scl_1_3,exceptions,7
oneida_scl_1_3,hold_slack_ns,0.054679
oneida_scl_1_3,max_delays_ns,3
oneida_scl_1_3,period_ns,6.1728
oneida_scl_1_3,power_mw,106.715
oneida_scl_1_3,setup_slack_ns,0.180951
oneida_scl_1_3,synth_cells,100047
oneida_scl_1_3,timed_endpoints,55060
oneida_scl_1_3,wire_length_um,6.3083e+06
oneida_scl_eco,bench_cycles,43340
oneida_scl_eco,bench_frame_interval_strobes,24
oneida_scl_eco,bench_latency_cycles,21
oneida_scl_eco,bench_line_cycles,1940
oneida_scl_eco,cell_area_um2,1.76837e+06
oneida_scl_eco,core_area_um2,4.50418e+06
oneida_scl_eco,die_area_um2,4.69404e+06
oneida_scl_eco,excepted_endpoints,6
oneida_scl_eco,exceptions,7
oneida_scl_eco,hold_slack_ns,0.051092
oneida_scl_eco,max_delays_ns,3
oneida_scl_eco,period_ns,6.1728
oneida_scl_eco,power_mw,106.633
oneida_scl_eco,setup_slack_ns,0.179769
oneida_scl_eco,synth_cells,99743
oneida_scl_eco,timed_endpoints,55059
oneida_scl_eco,wire_length_um,6.27453e+06
