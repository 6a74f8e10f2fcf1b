kind = "block"
kit = "asap7"

# planned size is about 52,000 placed instances; the bar is twice that
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# the gain tables and the Gram banks share one master, so both are charged the gain table's 3 mW
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_fabric", "clk_obs"]
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# port budgets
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
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_tx_latency_cycles"
max = 12

[[goal]]
figure = "bench_tx_samples_per_cycle"
min = 1.0

[[goal]]
figure = "lane_cycles_per_vector"
value = "bench_accumulate_cycles * bench_lanes / 1022"
max = 106

# outline fixed at the RTL freeze: the die that a 54% starting utilization gives, 232.2 x 118.3 um
[[goal]]
figure = "die_area_um2"
max = 27500
