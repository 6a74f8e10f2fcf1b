kind = "block"
kit = "asap7"

# hoylake_dpd_compact_1474: the compact outline of hoylake_dpd_compact at 1474.56 MHz, with the limits of
# hoylake_dpd_1474, whose clocks, port budgets and macro power are the 1228.8 MHz grade's scaled by the ratio of
# the sample rates (1.2)

# planned size is about 52,000 placed instances; the bar is twice that
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# a macro's power follows its access rate, so each is charged 1.2 times its 1228.8 MHz figure (3 and 1.5 mW); the
# Gram banks share the gain table's master and its figure
[power.macro_mw]
fakeregfile_128x64 = 3.6
fakeram_256x128 = 1.8
fakeram7_64x256 = 1.8

# clocks: 1474.56 MHz core, 737.28 MHz fabric and observation, each period cut to 0.1 ps and the fabric's exactly
# twice the core's (678.1 and 1356.2 ps), because the two are timed against each other; uncertainty is not scaled
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.6781
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_fabric", "clk_obs"]
modes = ["func"]
period_ns = 1.3562
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# port budgets: the 1228.8 MHz grade's, times 1/1.2 and rounded up
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.309]
output_ns = [0.0, 0.342]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.542]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the workload run's FIGURE lines; the grade keeps release 1.1's latency of 11 cycles
[[goal]]
figure = "bench_tx_latency_cycles"
min = 11
max = 11

[[goal]]
figure = "bench_tx_samples_per_cycle"
min = 1.0

[[goal]]
figure = "lane_cycles_per_vector"
value = "bench_accumulate_cycles * bench_lanes / 1022"
max = 106

# compact outline: a 65% starting utilization of release 3.0's 13,950 um2 of cells and macros gives a core of
# 207.36 x 103.68 um and a die of 211.68 x 108.00 um (22,861 um2)
[[goal]]
figure = "die_area_um2"
max = 22900
