`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int PATTERN_BITS = 36;
  localparam int FLUSH = CHAIN_LENGTH_MAX + 8;
  localparam int CYCLES = FLUSH + PATTERN_BITS + CHAIN_LENGTH_MAX + 8;
  localparam int MAX_REPORTS = 4;

  logic clk_scan = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [15:0] tx_out_i;
  wire  [15:0] tx_out_q;
  wire         tx_out_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;

  // the tester drives clk_scan into every clock port and holds the functional inputs
  hoylake_dpd dut (
    .clk_core      (clk_scan),
    .clk_fabric    (clk_scan),
    .clk_obs       (clk_scan),
    .rst_core_n    (1'b0),
    .rst_fabric_n  (1'b0),
    .rst_obs_n     (1'b0),
    .tx_in_i       (16'd0),
    .tx_in_q       (16'd0),
    .tx_in_valid   (1'b0),
    .tx_uplink     (1'b0),
    .tx_out_i      (tx_out_i),
    .tx_out_q      (tx_out_q),
    .tx_out_valid  (tx_out_valid),
    .obs_in_i0     (16'd0),
    .obs_in_q0     (16'd0),
    .obs_in_i1     (16'd0),
    .obs_in_q1     (16'd0),
    .obs_in_valid  (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk_scan = ~clk_scan;

  // stimulus: zeros to flush, then 0011 and a random word, then zeros until every chain has emptied
  logic stream [CHAIN_COUNT][CYCLES];
  logic observed [CHAIN_COUNT][CYCLES];

  initial begin
    int seed;
    int break_at;
    int failed;
    logic [31:0] word;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      word = $urandom;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stream[chain][cycle] = 1'b0;
      end
      stream[chain][FLUSH + 2] = 1'b1;
      stream[chain][FLUSH + 3] = 1'b1;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        stream[chain][FLUSH + 4 + bit_index] = word[bit_index];
      end
    end

    $display("scan: %0d spare flops outside the chains", SPARE_FLOPS);

    if ($value$plusargs("break=%d", break_at)) begin
      $display("scan: chain %0d held at 0 in its middle", break_at);
      break_chain(break_at);
    end

    // out of each edge, then the next bit in, at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // each chain against its netlist length and inversion
    failed = 0;
    $display("chain  length  measured  inverted  mismatches");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      int measured;
      int mismatches;
      logic settled;
      logic expected;

      length = CHAIN_LENGTH[chain];
      settled = observed[chain][FLUSH];
      measured = -1;
      for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
        if (measured < 0 && !$isunknown(settled) && observed[chain][cycle] === !settled) begin
          measured = cycle - FLUSH - 2;
        end
      end

      mismatches = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        expected = stream[chain][cycle - length] ^ CHAIN_INVERTED[chain];
        if (observed[chain][cycle] !== expected) begin
          if (mismatches < MAX_REPORTS) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     observed[chain][cycle], expected);
          end
          mismatches++;
        end
      end

      $display("%5d  %6d  %8d  %8s  %10d", chain, length, measured, CHAIN_INVERTED[chain] ? "yes" : "no",
               mismatches);
      if (mismatches != 0 || measured != length) begin
        failed++;
      end
    end

    $display("scan: %0d passed, %0d failed", CHAIN_COUNT - failed, failed);
    if (failed != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
