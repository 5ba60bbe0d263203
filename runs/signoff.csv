name,figure,value
cir_tracker,bench_missed_updates,0
cir_tracker,bench_sweep_cycles,837
cir_tracker,bench_update_latency,8502
cir_tracker,cell_area_um2,558206
cir_tracker,core_area_um2,2.45726e+06
cir_tracker,die_area_um2,2.52645e+06
cir_tracker,excepted_endpoints,9228
cir_tracker,exceptions,16
cir_tracker,hold_slack_ns,0.048932
cir_tracker,max_delays_ns,66.085
cir_tracker,period_ns,8.695
cir_tracker,power_mw,29.4088
cir_tracker,setup_slack_ns,1.16388
cir_tracker,synth_cells,26299
cir_tracker,timed_endpoints,28377
cir_tracker,wire_length_um,1.85647e+06
cir_tracker_133,bench_missed_updates,0
cir_tracker_133,bench_sweep_cycles,837
cir_tracker_133,bench_update_latency,8502
cir_tracker_133,cell_area_um2,563972
cir_tracker_133,core_area_um2,2.45726e+06
cir_tracker_133,die_area_um2,2.52645e+06
cir_tracker_133,excepted_endpoints,9308
cir_tracker_133,exceptions,16
cir_tracker_133,hold_slack_ns,0.047167
cir_tracker_133,max_delays_ns,62.5
cir_tracker_133,period_ns,7.5
cir_tracker_133,power_mw,34.1617
cir_tracker_133,setup_slack_ns,0.140707
cir_tracker_133,synth_cells,26675
cir_tracker_133,timed_endpoints,28557
cir_tracker_133,wire_length_um,1.81903e+06
cir_tracker_133_density,bench_missed_updates,0
cir_tracker_133_density,bench_sweep_cycles,837
cir_tracker_133_density,bench_update_latency,8502
cir_tracker_133_density,cell_area_um2,563972
cir_tracker_133_density,core_area_um2,2.45726e+06
cir_tracker_133_density,die_area_um2,2.52645e+06
cir_tracker_133_density,excepted_endpoints,9308
cir_tracker_133_density,exceptions,16
cir_tracker_133_density,hold_slack_ns,0.047167
cir_tracker_133_density,max_delays_ns,62.5
cir_tracker_133_density,period_ns,7.5
cir_tracker_133_density,power_mw,34.1617
cir_tracker_133_density,setup_slack_ns,0.140707
cir_tracker_133_density,synth_cells,26675
cir_tracker_133_density,timed_endpoints,28557
cir_tracker_133_density,wire_length_um,1.81903e+06
cir_tracker_133_mend,bench_missed_updates,0
cir_tracker_133_mend,bench_sweep_cycles,837
cir_tracker_133_mend,bench_update_latency,8502
cir_tracker_133_mend,cell_area_um2,564075
cir_tracker_133_mend,core_area_um2,2.45726e+06
cir_tracker_133_mend,die_area_um2,2.52645e+06
cir_tracker_133_mend,excepted_endpoints,9308
cir_tracker_133_mend,exceptions,16
cir_tracker_133_mend,hold_slack_ns,0.047343
cir_tracker_133_mend,max_delays_ns,62.5
cir_tracker_133_mend,period_ns,7.5
cir_tracker_133_mend,power_mw,34.1821
cir_tracker_133_mend,setup_slack_ns,0.140707
cir_tracker_133_mend,synth_cells,26737
cir_tracker_133_mend,timed_endpoints,28557
cir_tracker_133_mend,wire_length_um,1.83122e+06
cir_tracker_133_mend_density,bench_missed_updates,0
cir_tracker_133_mend_density,bench_sweep_cycles,837
cir_tracker_133_mend_density,bench_update_latency,8502
cir_tracker_133_mend_density,cell_area_um2,564075
cir_tracker_133_mend_density,core_area_um2,2.45726e+06
cir_tracker_133_mend_density,die_area_um2,2.52645e+06
cir_tracker_133_mend_density,excepted_endpoints,9308
cir_tracker_133_mend_density,exceptions,16
cir_tracker_133_mend_density,hold_slack_ns,0.047343
cir_tracker_133_mend_density,max_delays_ns,62.5
cir_tracker_133_mend_density,period_ns,7.5
cir_tracker_133_mend_density,power_mw,34.1821
cir_tracker_133_mend_density,setup_slack_ns,0.140707
cir_tracker_133_mend_density,synth_cells,26737
cir_tracker_133_mend_density,timed_endpoints,28557
cir_tracker_133_mend_density,wire_length_um,1.83122e+06
cir_tracker_compact,bench_missed_updates,0
cir_tracker_compact,bench_sweep_cycles,837
cir_tracker_compact,bench_update_latency,8502
cir_tracker_compact,cell_area_um2,565151
cir_tracker_compact,core_area_um2,1.93614e+06
cir_tracker_compact,die_area_um2,1.99762e+06
cir_tracker_compact,excepted_endpoints,9402
cir_tracker_compact,exceptions,16
cir_tracker_compact,hold_slack_ns,0.072991
cir_tracker_compact,max_delays_ns,66.085
cir_tracker_compact,period_ns,8.695
cir_tracker_compact,power_mw,26.128
cir_tracker_compact,setup_slack_ns,1.23309
cir_tracker_compact,synth_cells,26878
cir_tracker_compact,timed_endpoints,28743
cir_tracker_compact,wire_length_um,1.80045e+06
cir_tracker_compact_density,bench_missed_updates,0
cir_tracker_compact_density,bench_sweep_cycles,837
cir_tracker_compact_density,bench_update_latency,8502
cir_tracker_compact_density,cell_area_um2,565151
cir_tracker_compact_density,core_area_um2,1.93614e+06
cir_tracker_compact_density,die_area_um2,1.99762e+06
cir_tracker_compact_density,excepted_endpoints,9402
cir_tracker_compact_density,exceptions,16
cir_tracker_compact_density,hold_slack_ns,0.072991
cir_tracker_compact_density,max_delays_ns,66.085
cir_tracker_compact_density,period_ns,8.695
cir_tracker_compact_density,power_mw,26.128
cir_tracker_compact_density,setup_slack_ns,1.23309
cir_tracker_compact_density,synth_cells,26878
cir_tracker_compact_density,timed_endpoints,28743
cir_tracker_compact_density,wire_length_um,1.80045e+06
cir_tracker_compact_mend,bench_missed_updates,0
cir_tracker_compact_mend,bench_sweep_cycles,837
cir_tracker_compact_mend,bench_update_latency,8502
cir_tracker_compact_mend,cell_area_um2,565265
cir_tracker_compact_mend,core_area_um2,1.93614e+06
cir_tracker_compact_mend,die_area_um2,1.99762e+06
cir_tracker_compact_mend,excepted_endpoints,9402
cir_tracker_compact_mend,exceptions,16
cir_tracker_compact_mend,hold_slack_ns,0.073148
cir_tracker_compact_mend,max_delays_ns,66.085
cir_tracker_compact_mend,period_ns,8.695
cir_tracker_compact_mend,power_mw,26.1327
cir_tracker_compact_mend,setup_slack_ns,1.23309
cir_tracker_compact_mend,synth_cells,27008
cir_tracker_compact_mend,timed_endpoints,28743
cir_tracker_compact_mend,wire_length_um,1.80535e+06
cir_tracker_compact_mend_density,bench_missed_updates,0
cir_tracker_compact_mend_density,bench_sweep_cycles,837
cir_tracker_compact_mend_density,bench_update_latency,8502
cir_tracker_compact_mend_density,cell_area_um2,565265
cir_tracker_compact_mend_density,core_area_um2,1.93614e+06
cir_tracker_compact_mend_density,die_area_um2,1.99762e+06
cir_tracker_compact_mend_density,excepted_endpoints,9402
cir_tracker_compact_mend_density,exceptions,16
cir_tracker_compact_mend_density,hold_slack_ns,0.073148
cir_tracker_compact_mend_density,max_delays_ns,66.085
cir_tracker_compact_mend_density,period_ns,8.695
cir_tracker_compact_mend_density,power_mw,26.1327
cir_tracker_compact_mend_density,setup_slack_ns,1.23309
cir_tracker_compact_mend_density,synth_cells,27008
cir_tracker_compact_mend_density,timed_endpoints,28743
cir_tracker_compact_mend_density,wire_length_um,1.80535e+06
cir_tracker_density,bench_missed_updates,0
cir_tracker_density,bench_sweep_cycles,837
cir_tracker_density,bench_update_latency,8502
cir_tracker_density,cell_area_um2,558206
cir_tracker_density,core_area_um2,2.45726e+06
cir_tracker_density,die_area_um2,2.52645e+06
cir_tracker_density,excepted_endpoints,9228
cir_tracker_density,exceptions,16
cir_tracker_density,hold_slack_ns,0.048932
cir_tracker_density,max_delays_ns,66.085
cir_tracker_density,period_ns,8.695
cir_tracker_density,power_mw,29.4088
cir_tracker_density,setup_slack_ns,1.16388
cir_tracker_density,synth_cells,26299
cir_tracker_density,timed_endpoints,28377
cir_tracker_density,wire_length_um,1.85647e+06
cir_tracker_eco,bench_missed_updates,0
cir_tracker_eco,bench_sweep_cycles,837
cir_tracker_eco,bench_update_latency,8502
cir_tracker_eco,cell_area_um2,562604
cir_tracker_eco,core_area_um2,2.45726e+06
cir_tracker_eco,die_area_um2,2.52645e+06
cir_tracker_eco,excepted_endpoints,9308
cir_tracker_eco,exceptions,16
cir_tracker_eco,hold_slack_ns,0.054166
cir_tracker_eco,max_delays_ns,66.085
cir_tracker_eco,period_ns,8.695
cir_tracker_eco,power_mw,29.4394
cir_tracker_eco,setup_slack_ns,1.16388
cir_tracker_eco,synth_cells,26372
cir_tracker_eco,timed_endpoints,28557
cir_tracker_eco,wire_length_um,1.8881e+06
cir_tracker_eco_density,bench_missed_updates,0
cir_tracker_eco_density,bench_sweep_cycles,837
cir_tracker_eco_density,bench_update_latency,8502
cir_tracker_eco_density,cell_area_um2,562604
cir_tracker_eco_density,core_area_um2,2.45726e+06
cir_tracker_eco_density,die_area_um2,2.52645e+06
cir_tracker_eco_density,excepted_endpoints,9308
cir_tracker_eco_density,exceptions,16
cir_tracker_eco_density,hold_slack_ns,0.054166
cir_tracker_eco_density,max_delays_ns,66.085
cir_tracker_eco_density,period_ns,8.695
cir_tracker_eco_density,power_mw,29.4394
cir_tracker_eco_density,setup_slack_ns,1.16388
cir_tracker_eco_density,synth_cells,26372
cir_tracker_eco_density,timed_endpoints,28557
cir_tracker_eco_density,wire_length_um,1.8881e+06
cir_tracker_lp,bench_missed_updates,0
cir_tracker_lp,bench_sweep_cycles,837
cir_tracker_lp,bench_update_latency,8502
cir_tracker_lp,cell_area_um2,565837
cir_tracker_lp,core_area_um2,2.45726e+06
cir_tracker_lp,die_area_um2,2.52645e+06
cir_tracker_lp,excepted_endpoints,9402
cir_tracker_lp,exceptions,16
cir_tracker_lp,hold_slack_ns,0.054558
cir_tracker_lp,max_delays_ns,66.085
cir_tracker_lp,period_ns,8.695
cir_tracker_lp,power_mw,26.1314
cir_tracker_lp,setup_slack_ns,1.11374
cir_tracker_lp,synth_cells,26878
cir_tracker_lp,timed_endpoints,28743
cir_tracker_lp,wire_length_um,1.82947e+06
cir_tracker_lp_density,bench_missed_updates,0
cir_tracker_lp_density,bench_sweep_cycles,837
cir_tracker_lp_density,bench_update_latency,8502
cir_tracker_lp_density,cell_area_um2,565837
cir_tracker_lp_density,core_area_um2,2.45726e+06
cir_tracker_lp_density,die_area_um2,2.52645e+06
cir_tracker_lp_density,excepted_endpoints,9402
cir_tracker_lp_density,exceptions,16
cir_tracker_lp_density,hold_slack_ns,0.054558
cir_tracker_lp_density,max_delays_ns,66.085
cir_tracker_lp_density,period_ns,8.695
cir_tracker_lp_density,power_mw,26.1314
cir_tracker_lp_density,setup_slack_ns,1.11374
cir_tracker_lp_density,synth_cells,26878
cir_tracker_lp_density,timed_endpoints,28743
cir_tracker_lp_density,wire_length_um,1.82947e+06
