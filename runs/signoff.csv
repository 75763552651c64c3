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
