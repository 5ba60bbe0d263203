name,figure,value
cir_tracker,bench_missed_updates,0
cir_tracker,bench_sweep_cycles,837
cir_tracker,bench_update_latency,8502
cir_tracker,cell_area_um2,564788
cir_tracker,core_area_um2,2.45726e+06
cir_tracker,die_area_um2,2.52645e+06
cir_tracker,excepted_endpoints,9158
cir_tracker,exceptions,16
cir_tracker,hold_slack_ns,0.041778
cir_tracker,max_delays_ns,66.085
cir_tracker,period_ns,8.695
cir_tracker,power_mw,33.6309
cir_tracker,setup_slack_ns,1.12173
cir_tracker,synth_cells,27586
cir_tracker,timed_endpoints,28353
cir_tracker,wire_length_um,1.8249e+06
