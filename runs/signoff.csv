name,figure,value
bank_tile,bench_insert_cycles,246
bank_tile,bench_latency_cycles,14
bank_tile,bench_lookups_per_cycle,2
bank_tile,cell_area_um2,2434.06
bank_tile,core_area_um2,20603.3
bank_tile,die_area_um2,20914.7
bank_tile,excepted_endpoints,12
bank_tile,exceptions,5
bank_tile,hold_slack_ns,0.01002
bank_tile,max_delays_ns,0.909
bank_tile,period_ns,0.909
bank_tile,power_mw,33.1948
bank_tile,setup_slack_ns,0.05306
bank_tile,synth_cells,11898
bank_tile,timed_endpoints,21222
bank_tile,wire_length_um,272764
bank_tile_1200,bench_insert_cycles,155
bank_tile_1200,bench_latency_cycles,14
bank_tile_1200,bench_lookups_per_cycle,2
bank_tile_1200,cell_area_um2,2465.13
bank_tile_1200,core_area_um2,20603.3
bank_tile_1200,die_area_um2,20914.7
bank_tile_1200,excepted_endpoints,12
bank_tile_1200,exceptions,5
bank_tile_1200,hold_slack_ns,0.0088
bank_tile_1200,max_delays_ns,0.833
bank_tile_1200,period_ns,0.833
bank_tile_1200,power_mw,36.2926
bank_tile_1200,setup_slack_ns,0.012883
bank_tile_1200,synth_cells,11932
bank_tile_1200,timed_endpoints,21222
bank_tile_1200,wire_length_um,278289
bank_tile_a0,bench_insert_cycles,155
bank_tile_a0,bench_latency_cycles,14
bank_tile_a0,bench_lookups_per_cycle,2
bank_tile_a0,cell_area_um2,2499.35
bank_tile_a0,core_area_um2,20603.3
bank_tile_a0,die_area_um2,20914.7
bank_tile_a0,excepted_endpoints,12
bank_tile_a0,exceptions,5
bank_tile_a0,hold_slack_ns,0.012365
bank_tile_a0,max_delays_ns,0.833
bank_tile_a0,period_ns,0.833
bank_tile_a0,power_mw,36.2694
bank_tile_a0,setup_slack_ns,0.017569
bank_tile_a0,synth_cells,11932
bank_tile_a0,timed_endpoints,21270
bank_tile_a0,wire_length_um,281819
ecmp_classifier,bench_insert_cycles,246
ecmp_classifier,bench_latency_cycles,14
ecmp_classifier,bench_lookups_per_cycle,2
ecmp_classifier,cell_area_um2,3358.82
ecmp_classifier,core_area_um2,208903
ecmp_classifier,die_area_um2,209952
ecmp_classifier,excepted_endpoints,344
ecmp_classifier,exceptions,23
ecmp_classifier,hold_slack_ns,0.009515
ecmp_classifier,max_delays_ns,4.909
ecmp_classifier,period_ns,0.909
ecmp_classifier,power_mw,272.127
ecmp_classifier,setup_slack_ns,0.076494
ecmp_classifier,synth_cells,15881
ecmp_classifier,timed_endpoints,24088
ecmp_classifier,wire_length_um,252254
ecmp_classifier_1200,bench_insert_cycles,155
ecmp_classifier_1200,bench_latency_cycles,14
ecmp_classifier_1200,bench_lookups_per_cycle,2
ecmp_classifier_1200,cell_area_um2,3303.24
ecmp_classifier_1200,core_area_um2,208903
ecmp_classifier_1200,die_area_um2,209952
ecmp_classifier_1200,excepted_endpoints,344
ecmp_classifier_1200,exceptions,23
ecmp_classifier_1200,hold_slack_ns,0.011185
ecmp_classifier_1200,max_delays_ns,4.833
ecmp_classifier_1200,period_ns,0.833
ecmp_classifier_1200,power_mw,297.252
ecmp_classifier_1200,setup_slack_ns,0.030161
ecmp_classifier_1200,synth_cells,16223
ecmp_classifier_1200,timed_endpoints,24211
ecmp_classifier_1200,wire_length_um,249855
ecmp_classifier_a0,bench_insert_cycles,155
ecmp_classifier_a0,bench_latency_cycles,14
ecmp_classifier_a0,bench_lookups_per_cycle,2
ecmp_classifier_a0,cell_area_um2,3422.03
ecmp_classifier_a0,core_area_um2,208903
ecmp_classifier_a0,die_area_um2,209952
ecmp_classifier_a0,excepted_endpoints,344
ecmp_classifier_a0,exceptions,23
ecmp_classifier_a0,hold_slack_ns,0.010162
ecmp_classifier_a0,max_delays_ns,4.833
ecmp_classifier_a0,period_ns,0.833
ecmp_classifier_a0,power_mw,297.12
ecmp_classifier_a0,setup_slack_ns,0.065734
ecmp_classifier_a0,synth_cells,16223
ecmp_classifier_a0,timed_endpoints,24289
ecmp_classifier_a0,wire_length_um,249742
ecmp_classifier_a1,bench_insert_cycles,155
ecmp_classifier_a1,bench_latency_cycles,14
ecmp_classifier_a1,bench_lookups_per_cycle,2
ecmp_classifier_a1,cell_area_um2,3422.03
ecmp_classifier_a1,core_area_um2,208903
ecmp_classifier_a1,die_area_um2,209952
ecmp_classifier_a1,excepted_endpoints,344
ecmp_classifier_a1,exceptions,23
ecmp_classifier_a1,hold_slack_ns,0.010162
ecmp_classifier_a1,max_delays_ns,4.833
ecmp_classifier_a1,period_ns,0.833
ecmp_classifier_a1,power_mw,297.12
ecmp_classifier_a1,setup_slack_ns,0.065724
ecmp_classifier_a1,synth_cells,16204
ecmp_classifier_a1,timed_endpoints,24291
ecmp_classifier_a1,wire_length_um,250077
ecmp_classifier_eco,bench_insert_cycles,150
ecmp_classifier_eco,bench_latency_cycles,14
ecmp_classifier_eco,bench_lookups_per_cycle,2
ecmp_classifier_eco,cell_area_um2,3406.65
ecmp_classifier_eco,core_area_um2,208903
ecmp_classifier_eco,die_area_um2,209952
ecmp_classifier_eco,excepted_endpoints,344
ecmp_classifier_eco,exceptions,23
ecmp_classifier_eco,hold_slack_ns,0.009515
ecmp_classifier_eco,max_delays_ns,4.909
ecmp_classifier_eco,period_ns,0.909
ecmp_classifier_eco,power_mw,272.192
ecmp_classifier_eco,setup_slack_ns,0.027106
ecmp_classifier_eco,synth_cells,16248
ecmp_classifier_eco,timed_endpoints,24211
ecmp_classifier_eco,wire_length_um,264623
