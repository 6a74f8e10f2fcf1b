# clk_scan
# the tester drives one 100 MHz clock into all three clock ports, so every chain shifts on the same edge
create_clock -name clk_scan -period 10000 -waveform {0 5000} [get_ports {clk_core clk_fabric clk_obs}]
set_clock_uncertainty -setup 50 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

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
# shift mode holds scan_en high, which selects the scan inputs of every flop and opens every regional gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every data port
set scan_edge [at_mean_arrival clk_scan]
set data_inputs [get_ports {tx_in_i[*] tx_in_q[*] tx_in_valid tx_uplink
                            obs_in_i0[*] obs_in_q0[*] obs_in_i1[*] obs_in_q1[*] obs_in_valid
                            s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
                            s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
                            s_axi_rready scan_en scan_in[*]}]
set data_outputs [get_ports {tx_out_i[*] tx_out_q[*] tx_out_valid
                             s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                             s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq scan_out[*]}]
set_input_delay {*}$scan_edge -max 4000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 4000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# resets
# the reset ports stay asynchronous in shift and enter only the first stages of their synchronizers, so that path
# is bounded by one scan period and hold is not checked
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n rst_obs_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n rst_obs_n}]
