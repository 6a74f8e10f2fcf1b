module hoylake_dpd #(
  parameter int LANES = 1
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        clk_obs,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        rst_obs_n,

  input  logic [15:0] tx_in_i,
  input  logic [15:0] tx_in_q,
  input  logic        tx_in_valid,
  input  logic        tx_uplink,
  output logic [15:0] tx_out_i,
  output logic [15:0] tx_out_q,
  output logic        tx_out_valid,

  input  logic [15:0] obs_in_i0,
  input  logic [15:0] obs_in_q0,
  input  logic [15:0] obs_in_i1,
  input  logic [15:0] obs_in_q1,
  input  logic        obs_in_valid,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset synchronizers
  // The AXI slave watches the core and fabric resets from their second stages and closes its ready outputs before
  // either reset reaches the logic behind it, so those two synchronizers have four and three stages.
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic obs_rst_n_sync;
  logic core_released;
  logic fabric_released;
  logic rst_core;
  logic rst_fabric;
  logic rst_obs;

  dpd_reset_sync #(.STAGES(4)) u_rst_core_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst_n       (core_rst_n_sync),
    .released    (core_released)
  );

  dpd_reset_sync #(.STAGES(3)) u_rst_fabric_sync (
    .clk         (clk_fabric),
    .rst_n_async (rst_fabric_n),
    .rst_n       (fabric_rst_n_sync),
    .released    (fabric_released)
  );

  dpd_sync #(.WIDTH(1)) u_rst_obs_sync (
    .clk (clk_obs),
    .d   (rst_obs_n),
    .q   (obs_rst_n_sync)
  );

  assign rst_core   = !core_rst_n_sync;
  assign rst_fabric = !fabric_rst_n_sync;
  assign rst_obs    = !obs_rst_n_sync;

  // regional clock gates
  logic gate_en_act;
  logic gate_en_cap;
  logic gate_en_acc;
  logic gate_en_slv;
  logic clk_act;
  logic clk_cap;
  logic clk_acc;
  logic clk_slv;

  dpd_clock_gate u_cg_act (
    .clk     (clk_core),
    .en      (gate_en_act),
    .test_en (scan_en),
    .gclk    (clk_act)
  );

  dpd_clock_gate u_cg_cap (
    .clk     (clk_core),
    .en      (gate_en_cap),
    .test_en (scan_en),
    .gclk    (clk_cap)
  );

  dpd_clock_gate u_cg_acc (
    .clk     (clk_core),
    .en      (gate_en_acc),
    .test_en (scan_en),
    .gclk    (clk_acc)
  );

  dpd_clock_gate u_cg_slv (
    .clk     (clk_core),
    .en      (gate_en_slv),
    .test_en (scan_en),
    .gclk    (clk_slv)
  );

  // fabric to core register requests
  logic        reg_req_toggle;
  logic        reg_req_write;
  logic [9:0]  reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic [3:0]  reg_req_wstrb;
  logic        reg_seen_toggle;
  logic        reg_ack_toggle;
  logic [31:0] reg_ack_rdata;
  logic        reg_ack_error;
  logic        core_ready;
  logic        core_irq;

  dpd_axi_regs u_axi_regs (
    .clk             (clk_fabric),
    .rst             (rst_fabric),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .req_toggle      (reg_req_toggle),
    .req_write       (reg_req_write),
    .req_addr        (reg_req_addr),
    .req_wdata       (reg_req_wdata),
    .req_wstrb       (reg_req_wstrb),
    .seen_toggle     (reg_seen_toggle),
    .ack_toggle      (reg_ack_toggle),
    .ack_rdata       (reg_ack_rdata),
    .ack_error       (reg_ack_error),
    .core_ready      (core_ready),
    .core_released   (core_released),
    .fabric_released (fabric_released),
    .core_irq        (core_irq)
  );

  // core registers
  logic        cfg_bypass;
  logic        cfg_auto_swap;
  logic        cfg_capture_only;
  logic [1:0]  cfg_accum_count;
  logic [9:0]  cfg_obs_delay;
  logic [31:0] cfg_obs_gain;
  logic [2:0]  cfg_shift3;
  logic [2:0]  cfg_shift5;
  logic [31:0] cfg_lambda;

  logic        cmd_start;
  logic        swap_req;
  logic        swap_done;
  logic        host_wr_req;
  logic [2:0]  host_wr_table;
  logic [5:0]  host_wr_entry;
  logic [23:0] host_wr_data;
  logic        host_wr_done;
  logic        host_wr_refused;
  logic        cap_rd_req;
  logic        cap_rd_select;
  logic [9:0]  cap_rd_sample;
  logic        cap_rd_done;
  logic [31:0] cap_rd_data;

  logic        seq_busy;
  logic [2:0]  seq_phase;
  logic        active_page;
  logic        evt_done;
  logic        evt_capture_abort;
  logic        evt_solve_fail;
  logic        evt_obs_lost;
  logic        evt_swapped;
  logic        evt_drop;
  logic        evt_saturated;
  logic        obs_running;

  dpd_core_regs #(.LANES(LANES)) u_core_regs (
    .clk               (clk_core),
    .rst               (rst_core),
    .test_en           (scan_en),
    .req_toggle        (reg_req_toggle),
    .req_write         (reg_req_write),
    .req_addr          (reg_req_addr),
    .req_wdata         (reg_req_wdata),
    .req_wstrb         (reg_req_wstrb),
    .seen_toggle       (reg_seen_toggle),
    .ack_toggle        (reg_ack_toggle),
    .ack_rdata         (reg_ack_rdata),
    .ack_error         (reg_ack_error),
    .core_ready        (core_ready),
    .core_irq          (core_irq),
    .cfg_bypass        (cfg_bypass),
    .cfg_auto_swap     (cfg_auto_swap),
    .cfg_capture_only  (cfg_capture_only),
    .cfg_accum_count   (cfg_accum_count),
    .cfg_obs_delay     (cfg_obs_delay),
    .cfg_obs_gain      (cfg_obs_gain),
    .cfg_shift3        (cfg_shift3),
    .cfg_shift5        (cfg_shift5),
    .cfg_lambda        (cfg_lambda),
    .cmd_start         (cmd_start),
    .swap_req          (swap_req),
    .swap_done         (swap_done),
    .host_wr_req       (host_wr_req),
    .host_wr_table     (host_wr_table),
    .host_wr_entry     (host_wr_entry),
    .host_wr_data      (host_wr_data),
    .host_wr_done      (host_wr_done),
    .host_wr_refused   (host_wr_refused),
    .cap_rd_req        (cap_rd_req),
    .cap_rd_select     (cap_rd_select),
    .cap_rd_sample     (cap_rd_sample),
    .cap_rd_done       (cap_rd_done),
    .cap_rd_data       (cap_rd_data),
    .seq_busy          (seq_busy),
    .seq_phase         (seq_phase),
    .active_page       (active_page),
    .obs_running       (obs_running),
    .evt_done          (evt_done),
    .evt_capture_abort (evt_capture_abort),
    .evt_solve_fail    (evt_solve_fail),
    .evt_obs_lost      (evt_obs_lost),
    .evt_swapped       (evt_swapped),
    .evt_drop          (evt_drop),
    .evt_saturated     (evt_saturated)
  );

  // observation crossing
  logic [15:0] obs_sample_i;
  logic [15:0] obs_sample_q;
  logic        obs_sample_valid;
  logic        obs_lost;

  dpd_obs_fifo u_obs_fifo (
    .wclk          (clk_obs),
    .wrst          (rst_obs),
    .test_en       (scan_en),
    .obs_in_i0     (obs_in_i0),
    .obs_in_q0     (obs_in_q0),
    .obs_in_i1     (obs_in_i1),
    .obs_in_q1     (obs_in_q1),
    .obs_in_valid  (obs_in_valid),
    .rclk          (clk_core),
    .rrst          (rst_core),
    .sample_i      (obs_sample_i),
    .sample_q      (obs_sample_q),
    .sample_valid  (obs_sample_valid),
    .running       (obs_running),
    .lost          (obs_lost)
  );

  // sequencer, uplink handling and gate enables
  logic        tx_accept;
  logic        cap_start;
  logic        cap_done;
  logic        acc_start;
  logic        acc_first;
  logic        acc_done;
  logic        solve_start;
  logic        solve_done;
  logic        solve_fail;
  logic        fill_start;
  logic        fill_done;

  dpd_sequencer u_sequencer (
    .clk               (clk_core),
    .rst               (rst_core),
    .tx_in_valid       (tx_in_valid),
    .tx_uplink         (tx_uplink),
    .tx_out_valid      (tx_out_valid),
    .tx_accept         (tx_accept),
    .obs_sample_valid  (obs_sample_valid),
    .obs_running       (obs_running),
    .obs_lost          (obs_lost),
    .cfg_auto_swap     (cfg_auto_swap),
    .cfg_capture_only  (cfg_capture_only),
    .cfg_accum_count   (cfg_accum_count),
    .cfg_obs_delay     (cfg_obs_delay),
    .cmd_start         (cmd_start),
    .swap_req          (swap_req),
    .swap_done         (swap_done),
    .host_wr_req       (host_wr_req),
    .cap_rd_req        (cap_rd_req),
    .cap_start         (cap_start),
    .cap_done          (cap_done),
    .acc_start         (acc_start),
    .acc_first         (acc_first),
    .acc_done          (acc_done),
    .solve_start       (solve_start),
    .solve_done        (solve_done),
    .solve_fail        (solve_fail),
    .fill_start        (fill_start),
    .fill_done         (fill_done),
    .gate_en_act       (gate_en_act),
    .gate_en_cap       (gate_en_cap),
    .gate_en_acc       (gate_en_acc),
    .gate_en_slv       (gate_en_slv),
    .busy              (seq_busy),
    .phase             (seq_phase),
    .active_page       (active_page),
    .evt_done          (evt_done),
    .evt_capture_abort (evt_capture_abort),
    .evt_solve_fail    (evt_solve_fail),
    .evt_obs_lost      (evt_obs_lost),
    .evt_swapped       (evt_swapped),
    .evt_drop          (evt_drop)
  );

  // gain tables: read port in the actuator region, write port in the solve region
  logic [4:0]        gt_ren;
  logic [4:0][6:0]   gt_raddr;
  logic [4:0][63:0]  gt_rdata;
  logic [4:0]        gt_wen;
  logic [4:0][6:0]   gt_waddr;
  logic [4:0][23:0]  gt_wdata;

  dpd_rf_128x64 u_gt0 (
    .rclk (clk_act), .ren (gt_ren[0]), .raddr (gt_raddr[0]), .rdata (gt_rdata[0]),
    .wclk (clk_slv), .wen (gt_wen[0]), .waddr (gt_waddr[0]), .wdata ({40'd0, gt_wdata[0]}),
    .test_en (scan_en)
  );

  dpd_rf_128x64 u_gt1 (
    .rclk (clk_act), .ren (gt_ren[1]), .raddr (gt_raddr[1]), .rdata (gt_rdata[1]),
    .wclk (clk_slv), .wen (gt_wen[1]), .waddr (gt_waddr[1]), .wdata ({40'd0, gt_wdata[1]}),
    .test_en (scan_en)
  );

  dpd_rf_128x64 u_gt2 (
    .rclk (clk_act), .ren (gt_ren[2]), .raddr (gt_raddr[2]), .rdata (gt_rdata[2]),
    .wclk (clk_slv), .wen (gt_wen[2]), .waddr (gt_waddr[2]), .wdata ({40'd0, gt_wdata[2]}),
    .test_en (scan_en)
  );

  dpd_rf_128x64 u_gt3 (
    .rclk (clk_act), .ren (gt_ren[3]), .raddr (gt_raddr[3]), .rdata (gt_rdata[3]),
    .wclk (clk_slv), .wen (gt_wen[3]), .waddr (gt_waddr[3]), .wdata ({40'd0, gt_wdata[3]}),
    .test_en (scan_en)
  );

  dpd_rf_128x64 u_gt4 (
    .rclk (clk_act), .ren (gt_ren[4]), .raddr (gt_raddr[4]), .rdata (gt_rdata[4]),
    .wclk (clk_slv), .wen (gt_wen[4]), .waddr (gt_waddr[4]), .wdata ({40'd0, gt_wdata[4]}),
    .test_en (scan_en)
  );

  // actuator
  dpd_actuator u_actuator (
    .clk            (clk_act),
    .rst            (rst_core),
    .in_i           (tx_in_i),
    .in_q           (tx_in_q),
    .in_valid       (tx_in_valid),
    .in_accept      (tx_accept),
    .bypass         (cfg_bypass),
    .page           (active_page),
    .gt_ren         (gt_ren),
    .gt_raddr       (gt_raddr),
    .gt_rdata       (gt_rdata),
    .out_i          (tx_out_i),
    .out_q          (tx_out_q),
    .out_valid      (tx_out_valid),
    .evt_saturated  (evt_saturated)
  );

  // capture, basis generator, lanes and Gram banks
  logic [1:0]        gram_ren;
  logic [1:0][6:0]   gram_raddr;
  logic [1:0][63:0]  gram_rdata;
  logic [1:0]        gram_wen;
  logic [1:0][6:0]   gram_waddr;
  logic [1:0][63:0]  gram_wdata;

  dpd_adapt #(.LANES(LANES)) u_adapt (
    .clk_cap          (clk_cap),
    .clk_acc          (clk_acc),
    .rst              (rst_core),
    .test_en          (scan_en),
    .tx_i             (tx_out_i),
    .tx_q             (tx_out_q),
    .tx_valid         (tx_out_valid),
    .obs_i            (obs_sample_i),
    .obs_q            (obs_sample_q),
    .cfg_obs_delay    (cfg_obs_delay),
    .cfg_obs_gain     (cfg_obs_gain),
    .cfg_shift3       (cfg_shift3),
    .cfg_shift5       (cfg_shift5),
    .cap_start        (cap_start),
    .cap_done         (cap_done),
    .cap_rd_req       (cap_rd_req),
    .cap_rd_select    (cap_rd_select),
    .cap_rd_sample    (cap_rd_sample),
    .cap_rd_done      (cap_rd_done),
    .cap_rd_data      (cap_rd_data),
    .acc_start        (acc_start),
    .acc_first        (acc_first),
    .acc_done         (acc_done),
    .solve_active     (seq_phase >= 3'd3),
    .slv_ren          (gram_ren),
    .slv_raddr        (gram_raddr),
    .slv_rdata        (gram_rdata),
    .slv_wen          (gram_wen),
    .slv_waddr        (gram_waddr),
    .slv_wdata        (gram_wdata)
  );

  // solve, table fill and host table writes
  dpd_solve u_solve (
    .clk              (clk_slv),
    .rst              (rst_core),
    .test_en          (scan_en),
    .cfg_lambda       (cfg_lambda),
    .cfg_shift3       (cfg_shift3),
    .cfg_shift5       (cfg_shift5),
    .solve_start      (solve_start),
    .solve_done       (solve_done),
    .solve_fail       (solve_fail),
    .fill_start       (fill_start),
    .fill_page        (!active_page),
    .fill_done        (fill_done),
    .host_wr_req      (host_wr_req),
    .host_wr_table    (host_wr_table),
    .host_wr_entry    (host_wr_entry),
    .host_wr_data     (host_wr_data),
    .host_wr_page     (!active_page),
    .host_wr_done     (host_wr_done),
    .host_wr_refused  (host_wr_refused),
    .gram_ren         (gram_ren),
    .gram_raddr       (gram_raddr),
    .gram_rdata       (gram_rdata),
    .gram_wen         (gram_wen),
    .gram_waddr       (gram_waddr),
    .gram_wdata       (gram_wdata),
    .gt_wen           (gt_wen),
    .gt_waddr         (gt_waddr),
    .gt_wdata         (gt_wdata)
  );

endmodule
