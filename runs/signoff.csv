name,figure,value
duplicate_removal,bench_admission_interval_cycles,4
duplicate_removal,bench_cycles,55089
duplicate_removal,bench_decision_latency_cycles,8
duplicate_removal,bench_merge_latency_cycles,13
duplicate_removal,cell_area_um2,8004.9
duplicate_removal,core_area_um2,35719
duplicate_removal,die_area_um2,37384.6
duplicate_removal,excepted_endpoints,370
duplicate_removal,exceptions,14
duplicate_removal,hold_slack_ns,0.006792
duplicate_removal,max_delays_ns,1.176
duplicate_removal,period_ns,1.176
duplicate_removal,power_mw,53.9894
duplicate_removal,setup_slack_ns,0.049647
duplicate_removal,synth_cells,48212
duplicate_removal,timed_endpoints,31916
duplicate_removal,wire_length_um,714878
duplicate_removal_900,bench_admission_interval_cycles,4
duplicate_removal_900,bench_cycles,52981
duplicate_removal_900,bench_decision_latency_cycles,8
duplicate_removal_900,bench_merge_latency_cycles,13
duplicate_removal_900,cell_area_um2,8193.09
duplicate_removal_900,core_area_um2,35719
duplicate_removal_900,die_area_um2,37384.6
duplicate_removal_900,excepted_endpoints,370
duplicate_removal_900,exceptions,14
duplicate_removal_900,hold_slack_ns,0.008862
duplicate_removal_900,max_delays_ns,1.111
duplicate_removal_900,period_ns,1.111
duplicate_removal_900,power_mw,55.6033
duplicate_removal_900,setup_slack_ns,0.042319
duplicate_removal_900,synth_cells,49368
duplicate_removal_900,timed_endpoints,31916
duplicate_removal_900,wire_length_um,729584
duplicate_removal_eco,bench_admission_interval_cycles,4
duplicate_removal_eco,bench_cycles,55089
duplicate_removal_eco,bench_decision_latency_cycles,8
duplicate_removal_eco,bench_merge_latency_cycles,13
duplicate_removal_eco,cell_area_um2,8036.13
duplicate_removal_eco,core_area_um2,35719
duplicate_removal_eco,die_area_um2,37384.6
duplicate_removal_eco,excepted_endpoints,370
duplicate_removal_eco,exceptions,14
duplicate_removal_eco,hold_slack_ns,0.007222
duplicate_removal_eco,max_delays_ns,1.176
duplicate_removal_eco,period_ns,1.176
duplicate_removal_eco,power_mw,54.0032
duplicate_removal_eco,setup_slack_ns,0.049425
duplicate_removal_eco,synth_cells,48208
duplicate_removal_eco,timed_endpoints,31916
duplicate_removal_eco,wire_length_um,719264
duplicate_removal_recovery,bench_admission_interval_cycles,4
duplicate_removal_recovery,bench_cycles,52981
duplicate_removal_recovery,bench_decision_latency_cycles,8
duplicate_removal_recovery,bench_merge_latency_cycles,13
duplicate_removal_recovery,cell_area_um2,8282.99
duplicate_removal_recovery,core_area_um2,35719
duplicate_removal_recovery,die_area_um2,37384.6
duplicate_removal_recovery,excepted_endpoints,370
duplicate_removal_recovery,exceptions,14
duplicate_removal_recovery,hold_slack_ns,0.008066
duplicate_removal_recovery,max_delays_ns,1.111
duplicate_removal_recovery,period_ns,1.111
duplicate_removal_recovery,power_mw,53.7498
duplicate_removal_recovery,setup_slack_ns,0.021665
duplicate_removal_recovery,synth_cells,49902
duplicate_removal_recovery,timed_endpoints,31972
duplicate_removal_recovery,wire_length_um,721728
duplicate_removal_spares,bench_admission_interval_cycles,4
duplicate_removal_spares,bench_cycles,52981
duplicate_removal_spares,bench_decision_latency_cycles,8
duplicate_removal_spares,bench_merge_latency_cycles,13
duplicate_removal_spares,cell_area_um2,8515.83
duplicate_removal_spares,core_area_um2,35719
duplicate_removal_spares,die_area_um2,37384.6
duplicate_removal_spares,excepted_endpoints,370
duplicate_removal_spares,exceptions,14
duplicate_removal_spares,hold_slack_ns,0.008055
duplicate_removal_spares,max_delays_ns,1.111
duplicate_removal_spares,period_ns,1.111
duplicate_removal_spares,power_mw,55.7505
duplicate_removal_spares,setup_slack_ns,0.042299
duplicate_removal_spares,synth_cells,49368
duplicate_removal_spares,timed_endpoints,31916
duplicate_removal_spares,wire_length_um,722810
duplicate_removal_truncation,bench_admission_interval_cycles,4
duplicate_removal_truncation,bench_cycles,52981
duplicate_removal_truncation,bench_decision_latency_cycles,8
duplicate_removal_truncation,bench_merge_latency_cycles,13
duplicate_removal_truncation,cell_area_um2,8515.83
duplicate_removal_truncation,core_area_um2,35719
duplicate_removal_truncation,die_area_um2,37384.6
duplicate_removal_truncation,excepted_endpoints,370
duplicate_removal_truncation,exceptions,14
duplicate_removal_truncation,hold_slack_ns,0.008061
duplicate_removal_truncation,max_delays_ns,1.111
duplicate_removal_truncation,period_ns,1.111
duplicate_removal_truncation,power_mw,55.7555
duplicate_removal_truncation,setup_slack_ns,0.042262
duplicate_removal_truncation,synth_cells,49715
duplicate_removal_truncation,timed_endpoints,31928
duplicate_removal_truncation,wire_length_um,723485
duplicate_removal_x64,bench_admission_interval_cycles,4
duplicate_removal_x64,bench_cycles,52981
duplicate_removal_x64,bench_decision_latency_cycles,8
duplicate_removal_x64,bench_merge_latency_cycles,13
duplicate_removal_x64,cell_area_um2,8319.84
duplicate_removal_x64,core_area_um2,35719
duplicate_removal_x64,die_area_um2,37384.6
duplicate_removal_x64,excepted_endpoints,370
duplicate_removal_x64,exceptions,14
duplicate_removal_x64,hold_slack_ns,0.009069
duplicate_removal_x64,max_delays_ns,1.111
duplicate_removal_x64,period_ns,1.111
duplicate_removal_x64,power_mw,102.585
duplicate_removal_x64,setup_slack_ns,0.026915
duplicate_removal_x64,synth_cells,50932
duplicate_removal_x64,timed_endpoints,32132
duplicate_removal_x64,wire_length_um,737299
