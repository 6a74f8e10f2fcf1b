module enable_duty #(
  parameter string NAME  = "",
  parameter string CLOCK = "",
  parameter int    FLOPS = 0
) (
  input logic clk,
  input logic enable
);

  longint clock_edges = 0;
  longint enable_edges = 0;

  // sampled at the edge, as the bank's flops sample it
  always @(posedge clk) begin
    clock_edges++;
    if (enable === 1'b1) begin
      enable_edges++;
    end
  end

  // a gate without a name is known by its place in the hierarchy
  final begin
    $display("DUTY %s %s %0d %0d %0d", NAME == "" ? $sformatf("%m") : NAME, CLOCK, FLOPS, enable_edges, clock_edges);
  end

endmodule

// clocks
bind hoylake_dpd enable_duty #(.NAME("clk_core"), .CLOCK("clk_core")) u_duty_clk_core (.clk(clk_core), .enable(1'b1));
bind hoylake_dpd enable_duty #(.NAME("clk_act"), .CLOCK("clk_core")) u_duty_clk_act (.clk(clk_core), .enable(gate_en_act));
bind hoylake_dpd enable_duty #(.NAME("clk_cap"), .CLOCK("clk_core")) u_duty_clk_cap (.clk(clk_core), .enable(gate_en_cap));
bind hoylake_dpd enable_duty #(.NAME("clk_acc"), .CLOCK("clk_core")) u_duty_clk_acc (.clk(clk_core), .enable(gate_en_acc));
bind hoylake_dpd enable_duty #(.NAME("clk_slv"), .CLOCK("clk_core")) u_duty_clk_slv (.clk(clk_core), .enable(gate_en_slv));
bind hoylake_dpd enable_duty #(.NAME("clk_obs"), .CLOCK("clk_obs")) u_duty_clk_obs (.clk(clk_obs), .enable(1'b1));

// every clock gate, open on the edges where its enable or test enable is high
bind dpd_clock_gate enable_duty #(.CLOCK("gate"), .FLOPS(-1)) u_duty (.clk(clk), .enable(en || test_en));

// feed
bind dpd_adapt_feed enable_duty #(.NAME("feed.staging0_low"), .CLOCK("clk_acc"), .FLOPS(256)) u_duty_staging0_low (.clk(clk), .enable(land_valid && land_word == 2'd0));
bind dpd_adapt_feed enable_duty #(.NAME("feed.staging0_high"), .CLOCK("clk_acc"), .FLOPS(192)) u_duty_staging0_high (.clk(clk), .enable(land_valid && land_word == 2'd1));
bind dpd_adapt_feed enable_duty #(.NAME("feed.staging1_low"), .CLOCK("clk_acc"), .FLOPS(256)) u_duty_staging1_low (.clk(clk), .enable(land_valid && land_word == 2'd2));
bind dpd_adapt_feed enable_duty #(.NAME("feed.staging1_high"), .CLOCK("clk_acc"), .FLOPS(192)) u_duty_staging1_high (.clk(clk), .enable(land_valid && land_word == 2'd3));
bind dpd_adapt_feed enable_duty #(.NAME("feed.working"), .CLOCK("clk_acc"), .FLOPS(896)) u_duty_working (.clk(clk), .enable(take));

// basis generator
bind dpd_basis enable_duty #(.NAME("basis.config"), .CLOCK("clk_acc"), .FLOPS(38)) u_duty_config (.clk(clk), .enable(acc_start));
bind dpd_basis enable_duty #(.NAME("basis.samples"), .CLOCK("clk_acc"), .FLOPS(64)) u_duty_samples (.clk(clk), .enable(running && step == STEP_LATCH));
bind dpd_basis enable_duty #(.NAME("basis.u_value_re"), .CLOCK("clk_acc"), .FLOPS(16)) u_duty_u_value_re (.clk(clk), .enable(product_code == OP_U_RE));
bind dpd_basis enable_duty #(.NAME("basis.u_value_im"), .CLOCK("clk_acc"), .FLOPS(16)) u_duty_u_value_im (.clk(clk), .enable(product_code == OP_U_IM));
bind dpd_basis enable_duty #(.NAME("basis.e2"), .CLOCK("clk_acc"), .FLOPS(16)) u_duty_e2 (.clk(clk), .enable(product_code == OP_E2));
bind dpd_basis enable_duty #(.NAME("basis.e4"), .CLOCK("clk_acc"), .FLOPS(16)) u_duty_e4 (.clk(clk), .enable(product_code == OP_E4));
bind dpd_basis enable_duty #(.NAME("basis.term1"), .CLOCK("clk_acc"), .FLOPS(32)) u_duty_term1 (.clk(clk), .enable(product_code == OP_T1));
bind dpd_basis enable_duty #(.NAME("basis.term2"), .CLOCK("clk_acc"), .FLOPS(32)) u_duty_term2 (.clk(clk), .enable(product_code == OP_T2));
bind dpd_basis enable_duty #(.NAME("basis.term9"), .CLOCK("clk_acc"), .FLOPS(32)) u_duty_term9 (.clk(clk), .enable(product_code == OP_T9));
bind dpd_basis enable_duty #(.NAME("basis.term10"), .CLOCK("clk_acc"), .FLOPS(32)) u_duty_term10 (.clk(clk), .enable(product_code == OP_T10));
bind dpd_basis enable_duty #(.NAME("basis.term11"), .CLOCK("clk_acc"), .FLOPS(32)) u_duty_term11 (.clk(clk), .enable(product_code == OP_T11));
bind dpd_basis enable_duty #(.NAME("basis.term12"), .CLOCK("clk_acc"), .FLOPS(32)) u_duty_term12 (.clk(clk), .enable(product_code == OP_T12));
bind dpd_basis enable_duty #(.NAME("basis.lags"), .CLOCK("clk_acc"), .FLOPS(192)) u_duty_lags (.clk(clk), .enable(finish));

// capture
bind dpd_capture enable_duty #(.NAME("capture.pack_tx0"), .CLOCK("clk_cap"), .FLOPS(32)) u_duty_pack_tx0 (.clk(clk), .enable(!cap_start && take[0] && count[0][1:0] == 2'd0));
bind dpd_capture enable_duty #(.NAME("capture.pack_tx1"), .CLOCK("clk_cap"), .FLOPS(32)) u_duty_pack_tx1 (.clk(clk), .enable(!cap_start && take[0] && count[0][1:0] == 2'd1));
bind dpd_capture enable_duty #(.NAME("capture.pack_tx2"), .CLOCK("clk_cap"), .FLOPS(32)) u_duty_pack_tx2 (.clk(clk), .enable(!cap_start && take[0] && count[0][1:0] == 2'd2));
bind dpd_capture enable_duty #(.NAME("capture.pack_obs0"), .CLOCK("clk_cap"), .FLOPS(32)) u_duty_pack_obs0 (.clk(clk), .enable(!cap_start && take[1] && count[1][1:0] == 2'd0));
bind dpd_capture enable_duty #(.NAME("capture.pack_obs1"), .CLOCK("clk_cap"), .FLOPS(32)) u_duty_pack_obs1 (.clk(clk), .enable(!cap_start && take[1] && count[1][1:0] == 2'd1));
bind dpd_capture enable_duty #(.NAME("capture.pack_obs2"), .CLOCK("clk_cap"), .FLOPS(32)) u_duty_pack_obs2 (.clk(clk), .enable(!cap_start && take[1] && count[1][1:0] == 2'd2));
bind dpd_capture enable_duty #(.NAME("capture.rd_data"), .CLOCK("clk_cap"), .FLOPS(32)) u_duty_rd_data (.clk(clk), .enable(read_land));

// observation FIFO, words on the write side and the second sample on the read side
bind dpd_obs_fifo enable_duty #(.NAME("fifo.entry0"), .CLOCK("clk_obs"), .FLOPS(65)) u_duty_entry0 (.clk(wclk), .enable(!write_clear && write_bin == 3'd0));
bind dpd_obs_fifo enable_duty #(.NAME("fifo.entry1"), .CLOCK("clk_obs"), .FLOPS(65)) u_duty_entry1 (.clk(wclk), .enable(!write_clear && write_bin == 3'd1));
bind dpd_obs_fifo enable_duty #(.NAME("fifo.entry2"), .CLOCK("clk_obs"), .FLOPS(65)) u_duty_entry2 (.clk(wclk), .enable(!write_clear && write_bin == 3'd2));
bind dpd_obs_fifo enable_duty #(.NAME("fifo.entry3"), .CLOCK("clk_obs"), .FLOPS(65)) u_duty_entry3 (.clk(wclk), .enable(!write_clear && write_bin == 3'd3));
bind dpd_obs_fifo enable_duty #(.NAME("fifo.entry4"), .CLOCK("clk_obs"), .FLOPS(65)) u_duty_entry4 (.clk(wclk), .enable(!write_clear && write_bin == 3'd4));
bind dpd_obs_fifo enable_duty #(.NAME("fifo.entry5"), .CLOCK("clk_obs"), .FLOPS(65)) u_duty_entry5 (.clk(wclk), .enable(!write_clear && write_bin == 3'd5));
bind dpd_obs_fifo enable_duty #(.NAME("fifo.entry6"), .CLOCK("clk_obs"), .FLOPS(65)) u_duty_entry6 (.clk(wclk), .enable(!write_clear && write_bin == 3'd6));
bind dpd_obs_fifo enable_duty #(.NAME("fifo.entry7"), .CLOCK("clk_obs"), .FLOPS(65)) u_duty_entry7 (.clk(wclk), .enable(!write_clear && write_bin == 3'd7));
bind dpd_obs_fifo enable_duty #(.NAME("fifo.second_sample"), .CLOCK("clk_core"), .FLOPS(32)) u_duty_second_sample (.clk(rclk), .enable(read_clear || pop));

// core registers
bind dpd_core_regs enable_duty #(.NAME("core.obs_gain"), .CLOCK("clk_core"), .FLOPS(32)) u_duty_obs_gain (.clk(clk), .enable(register_write && request_addr == ADDR_OBS_GAIN));
bind dpd_core_regs enable_duty #(.NAME("core.lambda"), .CLOCK("clk_core"), .FLOPS(32)) u_duty_lambda (.clk(clk), .enable(register_write && request_addr == ADDR_LAMBDA));
bind dpd_core_regs enable_duty #(.NAME("core.host_wr_data"), .CLOCK("clk_core"), .FLOPS(24)) u_duty_host_wr_data (.clk(clk), .enable(begin_table));

// solve unit
bind dpd_solve enable_duty #(.NAME("solve.read_data"), .CLOCK("clk_slv"), .FLOPS(64)) u_duty_read_data (.clk(clk), .enable(dest_3 != DEST_NONE));
bind dpd_solve enable_duty #(.NAME("solve.x_operand"), .CLOCK("clk_slv"), .FLOPS(64)) u_duty_x_operand (.clk(clk), .enable(dest_4 == DEST_X));
bind dpd_solve enable_duty #(.NAME("solve.y_operand"), .CLOCK("clk_slv"), .FLOPS(64)) u_duty_y_operand (.clk(clk), .enable(dest_4 == DEST_Y));
bind dpd_solve enable_duty #(.NAME("solve.recip_value"), .CLOCK("clk_slv"), .FLOPS(32)) u_duty_recip_value (.clk(clk), .enable(dest_4 == DEST_RECIP || (state == ST_RECIP && recip_done)));
bind dpd_solve enable_duty #(.NAME("solve.lambda_value"), .CLOCK("clk_slv"), .FLOPS(32)) u_duty_lambda_value (.clk(clk), .enable(dest_5 == DEST_LAMBDA));
bind dpd_solve enable_duty #(.NAME("solve.hold_value"), .CLOCK("clk_slv"), .FLOPS(32)) u_duty_hold_value (.clk(clk), .enable(kind_at[ADD_SLOT] != KIND_NONE));
bind dpd_solve enable_duty #(.NAME("solve.fill_hold"), .CLOCK("clk_slv"), .FLOPS(32)) u_duty_fill_hold (.clk(clk), .enable(kind_at[FILL_HOLD_SLOT] == KIND_FILL));
bind dpd_solve enable_duty #(.NAME("solve.result_value"), .CLOCK("clk_slv"), .FLOPS(32)) u_duty_result_value (.clk(clk), .enable(kind_at[RESULT_SLOT] == KIND_FILL || kind_at[FILL_IMAG_SLOT] == KIND_FILL));
bind dpd_solve enable_duty #(.NAME("solve.a_value"), .CLOCK("clk_slv"), .FLOPS(32)) u_duty_a_value (.clk(clk), .enable(state != ST_FILL_INIT && kind_at[MUL_SLOT-1] == KIND_FILL));
bind dpd_solve enable_duty #(.NAME("solve.b_value"), .CLOCK("clk_slv"), .FLOPS(32)) u_duty_b_value (.clk(clk), .enable(state != ST_FILL_INIT && kind_at[MUL_SLOT+ADD_LATENCY-1] == KIND_FILL));
bind dpd_solve enable_duty #(.NAME("solve.gram_write"), .CLOCK("clk_slv"), .FLOPS(142)) u_duty_gram_write (.clk(clk), .enable(write_enable));
bind dpd_fp_recip enable_duty #(.NAME("solve.recip_divisor"), .CLOCK("clk_slv"), .FLOPS(32)) u_duty_divisor (.clk(clk), .enable(start));
bind dpd_fp_recip enable_duty #(.NAME("solve.recip_quotient"), .CLOCK("clk_slv"), .FLOPS(55)) u_duty_quotient (.clk(clk), .enable(start || running));
