module dpd_ram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         test_en
);

  // the clock runs only at the edges where the RAM samples its enable high
  logic clk_gated;

  dpd_clock_gate u_clk_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (clk_gated)
  );

  fakeram7_64x256 u_macro (
    .clk     (clk_gated),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
