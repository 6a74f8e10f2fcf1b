# speed grade
# SPEED_GRADE names the sample rate in MHz, and each grade gives the core period and the port budgets. The
# 1474.56 MHz grade scales the budgets by 1/1.2, rounded up. Its true period is 678.168 ps, cut to 0.1 ps.
set speed_grades {
  1228.8  {core 813.8 tx_in 370 tx_out 410 obs_in 650 axi 900}
  1474.56 {core 678.1 tx_in 309 tx_out 342 obs_in 542 axi 750}
}
if {![info exists ::env(SPEED_GRADE)] || ![dict exists $speed_grades $::env(SPEED_GRADE)]} {
  error "SPEED_GRADE must be one of [dict keys $speed_grades]"
}
set grade [dict get $speed_grades $::env(SPEED_GRADE)]
set core_period [dict get $grade core]

# clk_fabric and clk_obs run at half the core rate. Their period is derived as exactly twice the core's, because
# the timer finds the edges of an edge-aligned pair only from a common period, and a fabric period cut to 0.1 ps
# on its own would leave a 0.1 ps window for every fabric-to-core path.
set half_rate_period [expr {2 * $core_period}]

# clk_core
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_fabric
# divided from the core source outside the block and edge-aligned with it, so it shares the core's origin and
# every path between the two is timed
create_clock -name clk_fabric -period $half_rate_period -waveform [list 0 $core_period] [get_ports clk_fabric]
set_clock_uncertainty -setup 50 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

# paths between clk_core and clk_fabric
# A path takes the uncertainty of its capture clock, so a fabric-to-core path would take clk_core's 25 ps although
# its launch edge comes through the fabric clock's divider outside the block. Either direction sees that divider's
# jitter at one end, so both directions take the fabric clock's 50 ps for setup. Hold compares edges of one common
# source and keeps the 10 ps of both clocks.
set_clock_uncertainty -setup 50 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -setup 50 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_clock_uncertainty -hold 10 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# clk_obs
create_clock -name clk_obs -period $half_rate_period -waveform [list 0 $core_period] [get_ports clk_obs]
set_clock_uncertainty -setup 50 [get_clocks clk_obs]
set_clock_uncertainty -hold 10 [get_clocks clk_obs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have only a typical view, so their arcs carry twice the derate of the cells
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# mode
# functional mode holds scan shift off, which also leaves the regional gates to their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# transmit input and output
set tx_inputs [get_ports {tx_in_i[*] tx_in_q[*] tx_in_valid tx_uplink}]
set tx_outputs [get_ports {tx_out_i[*] tx_out_q[*] tx_out_valid}]
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max [dict get $grade tx_in] $tx_inputs
set_input_delay {*}$core_edge -min 0 $tx_inputs
set_output_delay {*}$core_edge -max [dict get $grade tx_out] $tx_outputs
set_output_delay {*}$core_edge -min 0 $tx_outputs

# observation input
set obs_inputs [get_ports {obs_in_i0[*] obs_in_q0[*] obs_in_i1[*] obs_in_q1[*] obs_in_valid}]
set obs_edge [at_mean_arrival clk_obs]
set_input_delay {*}$obs_edge -max [dict get $grade obs_in] $obs_inputs
set_input_delay {*}$obs_edge -min 0 $obs_inputs

# register interface
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
                           s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
                           s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set fabric_edge [at_mean_arrival clk_fabric]
set_input_delay {*}$fabric_edge -max [dict get $grade axi] $axi_inputs
set_input_delay {*}$fabric_edge -min 0 $axi_inputs
set_output_delay {*}$fabric_edge -max [dict get $grade axi] $axi_outputs
set_output_delay {*}$fabric_edge -min 0 $axi_outputs

# scan ports
# chains 0 to 13 run on clk_core, chain 14 on clk_fabric and chain 15 on clk_obs, and each port gets 40% of its
# own clock's period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                              scan_out[12] scan_out[13]}]
set core_scan_budget [expr {0.4 * $core_period}]
set half_rate_scan_budget [expr {0.4 * $half_rate_period}]
set_input_delay {*}$core_edge -max $core_scan_budget [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_edge -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max $half_rate_scan_budget [get_ports {scan_in[14]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$fabric_edge -max $half_rate_scan_budget [get_ports {scan_out[14]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$obs_edge -max $half_rate_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$obs_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$obs_edge -max $half_rate_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$obs_edge -min 0 [get_ports {scan_out[15]}]

# resets
# each reset port is asserted and released with no relation to its clock and enters only the first stage of its
# synchronizer, so that path is bounded by one period of that clock and hold is not checked
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $half_rate_period -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]
set_max_delay $half_rate_period -ignore_clock_latency -from [get_ports rst_obs_n]
set_false_path -hold -from [get_ports rst_obs_n]

# observation crossings
# clk_obs has no phase relation to clk_core. Every path from it ends at a synchronizer's first stage (the Gray
# write pointer and the reset handshake) or at a read-side register that takes a FIFO word only once the
# synchronized pointer shows it written. One core period bounds the delay, which keeps the pointer bits within one
# write cycle of each other, and hold is not checked because no edge relation exists.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_core]

# the read side's handshake bits enter the observation domain only through synchronizers, under the same bound
# and for the same reason
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_obs]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_obs]
