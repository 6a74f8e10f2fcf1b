name,figure,value
hoylake_dpd,bench_accumulate_cycles,106404
hoylake_dpd,bench_lanes,1
hoylake_dpd,bench_tx_latency_cycles,11
hoylake_dpd,bench_tx_samples_per_cycle,1
hoylake_dpd,cell_area_um2,7308.68
hoylake_dpd,core_area_um2,25964.6
hoylake_dpd,die_area_um2,27460
hoylake_dpd,excepted_endpoints,156
hoylake_dpd,exceptions,14
hoylake_dpd,hold_slack_ns,0.001521
hoylake_dpd,lane_cycles_per_vector,104.114
hoylake_dpd,max_delays_ns,12.4414
hoylake_dpd,period_ns,0.8138
hoylake_dpd,power_mw,69.3062
hoylake_dpd,setup_slack_ns,0.150888
hoylake_dpd,synth_cells,41997
hoylake_dpd,timed_endpoints,38536
hoylake_dpd,wire_length_um,337570
hoylake_dpd_1474,bench_accumulate_cycles,106404
hoylake_dpd_1474,bench_lanes,1
hoylake_dpd_1474,bench_tx_latency_cycles,11
hoylake_dpd_1474,bench_tx_samples_per_cycle,1
hoylake_dpd_1474,cell_area_um2,7308.68
hoylake_dpd_1474,core_area_um2,25964.6
hoylake_dpd_1474,die_area_um2,27460
hoylake_dpd_1474,excepted_endpoints,156
hoylake_dpd_1474,exceptions,14
hoylake_dpd_1474,hold_slack_ns,0.001521
hoylake_dpd_1474,lane_cycles_per_vector,104.114
hoylake_dpd_1474,max_delays_ns,12.0343
hoylake_dpd_1474,period_ns,0.6781
hoylake_dpd_1474,power_mw,82.873
hoylake_dpd_1474,setup_slack_ns,0.038893
hoylake_dpd_1474,synth_cells,41997
hoylake_dpd_1474,timed_endpoints,38536
hoylake_dpd_1474,wire_length_um,337570
hoylake_dpd_compact,bench_accumulate_cycles,106404
hoylake_dpd_compact,bench_lanes,1
hoylake_dpd_compact,bench_tx_latency_cycles,11
hoylake_dpd_compact,bench_tx_samples_per_cycle,1
hoylake_dpd_compact,cell_area_um2,7286.27
hoylake_dpd_compact,core_area_um2,21499.1
hoylake_dpd_compact,die_area_um2,22861.4
hoylake_dpd_compact,excepted_endpoints,156
hoylake_dpd_compact,exceptions,14
hoylake_dpd_compact,hold_slack_ns,0.008034
hoylake_dpd_compact,lane_cycles_per_vector,104.114
hoylake_dpd_compact,max_delays_ns,12.4414
hoylake_dpd_compact,period_ns,0.8138
hoylake_dpd_compact,power_mw,69.8941
hoylake_dpd_compact,setup_slack_ns,0.15033
hoylake_dpd_compact,synth_cells,41997
hoylake_dpd_compact,timed_endpoints,38536
hoylake_dpd_compact,wire_length_um,337778
hoylake_dpd_compact_1474,bench_accumulate_cycles,106404
hoylake_dpd_compact_1474,bench_lanes,1
hoylake_dpd_compact_1474,bench_tx_latency_cycles,11
hoylake_dpd_compact_1474,bench_tx_samples_per_cycle,1
hoylake_dpd_compact_1474,cell_area_um2,7286.27
hoylake_dpd_compact_1474,core_area_um2,21499.1
hoylake_dpd_compact_1474,die_area_um2,22861.4
hoylake_dpd_compact_1474,excepted_endpoints,156
hoylake_dpd_compact_1474,exceptions,14
hoylake_dpd_compact_1474,hold_slack_ns,0.008034
hoylake_dpd_compact_1474,lane_cycles_per_vector,104.114
hoylake_dpd_compact_1474,max_delays_ns,12.0343
hoylake_dpd_compact_1474,period_ns,0.6781
hoylake_dpd_compact_1474,power_mw,83.5783
hoylake_dpd_compact_1474,setup_slack_ns,0.037753
hoylake_dpd_compact_1474,synth_cells,41997
hoylake_dpd_compact_1474,timed_endpoints,38536
hoylake_dpd_compact_1474,wire_length_um,337778
