kind = "block"
kit = "asap7"

# hoylake_dpd_compact: release 3.0's netlist at 1228.8 MHz on the compact outline for the eight-chain front end;
# the limits of hoylake_dpd, with the die that a 65% starting utilization gives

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

# compact outline: a 65% starting utilization of release 3.0's 13,950 um2 of cells and macros gives a core of
# 207.36 x 103.68 um and a die of 211.68 x 108.00 um (22,861 um2)
[[goal]]
figure = "die_area_um2"
max = 22900
