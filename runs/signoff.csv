name,figure,value
hoylake_dpd,bench_accumulate_cycles,106404
hoylake_dpd,bench_lanes,1
hoylake_dpd,bench_tx_latency_cycles,11
hoylake_dpd,bench_tx_samples_per_cycle,1
hoylake_dpd,cell_area_um2,7241.42
hoylake_dpd,core_area_um2,25964.6
hoylake_dpd,die_area_um2,27460
hoylake_dpd,excepted_endpoints,156
hoylake_dpd,exceptions,14
hoylake_dpd,hold_slack_ns,0.008415
hoylake_dpd,lane_cycles_per_vector,104.114
hoylake_dpd,max_delays_ns,12.4414
hoylake_dpd,period_ns,0.8138
hoylake_dpd,power_mw,69.1108
hoylake_dpd,setup_slack_ns,0.149572
hoylake_dpd,synth_cells,42138
hoylake_dpd,timed_endpoints,38524
hoylake_dpd,wire_length_um,333157
hoylake_dpd_1474,bench_accumulate_cycles,106404
hoylake_dpd_1474,bench_lanes,1
hoylake_dpd_1474,bench_tx_latency_cycles,11
hoylake_dpd_1474,bench_tx_samples_per_cycle,1
hoylake_dpd_1474,cell_area_um2,7241.42
hoylake_dpd_1474,core_area_um2,25964.6
hoylake_dpd_1474,die_area_um2,27460
hoylake_dpd_1474,excepted_endpoints,156
hoylake_dpd_1474,exceptions,14
hoylake_dpd_1474,hold_slack_ns,0.008415
hoylake_dpd_1474,lane_cycles_per_vector,104.114
hoylake_dpd_1474,max_delays_ns,12.0343
hoylake_dpd_1474,period_ns,0.6781
hoylake_dpd_1474,power_mw,82.6382
hoylake_dpd_1474,setup_slack_ns,0.039217
hoylake_dpd_1474,synth_cells,42138
hoylake_dpd_1474,timed_endpoints,38524
hoylake_dpd_1474,wire_length_um,333157
hoylake_dpd_compact,bench_accumulate_cycles,106404
hoylake_dpd_compact,bench_lanes,1
hoylake_dpd_compact,bench_tx_latency_cycles,11
hoylake_dpd_compact,bench_tx_samples_per_cycle,1
hoylake_dpd_compact,cell_area_um2,7211.28
hoylake_dpd_compact,core_area_um2,21499.1
hoylake_dpd_compact,die_area_um2,22861.4
hoylake_dpd_compact,excepted_endpoints,156
hoylake_dpd_compact,exceptions,14
hoylake_dpd_compact,hold_slack_ns,0.007288
hoylake_dpd_compact,lane_cycles_per_vector,104.114
hoylake_dpd_compact,max_delays_ns,12.4414
hoylake_dpd_compact,period_ns,0.8138
hoylake_dpd_compact,power_mw,69.1833
hoylake_dpd_compact,setup_slack_ns,0.105104
hoylake_dpd_compact,synth_cells,42138
hoylake_dpd_compact,timed_endpoints,38524
hoylake_dpd_compact,wire_length_um,329674
hoylake_dpd_compact_1474,bench_accumulate_cycles,106404
hoylake_dpd_compact_1474,bench_lanes,1
hoylake_dpd_compact_1474,bench_tx_latency_cycles,11
hoylake_dpd_compact_1474,bench_tx_samples_per_cycle,1
hoylake_dpd_compact_1474,cell_area_um2,7211.28
hoylake_dpd_compact_1474,core_area_um2,21499.1
hoylake_dpd_compact_1474,die_area_um2,22861.4
hoylake_dpd_compact_1474,excepted_endpoints,156
hoylake_dpd_compact_1474,exceptions,14
hoylake_dpd_compact_1474,hold_slack_ns,0.007288
hoylake_dpd_compact_1474,lane_cycles_per_vector,104.114
hoylake_dpd_compact_1474,max_delays_ns,12.0343
hoylake_dpd_compact_1474,period_ns,0.6781
hoylake_dpd_compact_1474,power_mw,82.7254
hoylake_dpd_compact_1474,setup_slack_ns,0.030404
hoylake_dpd_compact_1474,synth_cells,42138
hoylake_dpd_compact_1474,timed_endpoints,38524
hoylake_dpd_compact_1474,wire_length_um,329674
