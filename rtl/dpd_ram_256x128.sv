module dpd_ram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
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

  fakeram_256x128 u_macro (
    .clk     (clk_gated),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
