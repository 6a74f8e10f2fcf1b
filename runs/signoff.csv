name,figure,value
hoylake_dpd,bench_accumulate_cycles,106380
hoylake_dpd,bench_lanes,1
hoylake_dpd,bench_tx_latency_cycles,11
hoylake_dpd,bench_tx_samples_per_cycle,1
hoylake_dpd,cell_area_um2,6809.41
hoylake_dpd,core_area_um2,25964.6
hoylake_dpd,die_area_um2,27460
hoylake_dpd,excepted_endpoints,156
hoylake_dpd,exceptions,14
hoylake_dpd,hold_slack_ns,0.005058
hoylake_dpd,lane_cycles_per_vector,104.09
hoylake_dpd,max_delays_ns,12.4414
hoylake_dpd,period_ns,0.8138
hoylake_dpd,power_mw,91.5659
hoylake_dpd,setup_slack_ns,0.021315
hoylake_dpd,synth_cells,43927
hoylake_dpd,timed_endpoints,32722
hoylake_dpd,wire_length_um,333389
