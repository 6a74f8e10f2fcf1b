module dpd_rf_128x64 (
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        test_en
);

  // port clocks
  // Each port's clock runs only at the edges where the port samples its enable high, so an idle port draws no
  // clock power. The read data holds while the read port is idle, as it does with the enable low.
  logic rclk_gated;
  logic wclk_gated;

  dpd_clock_gate u_rclk_gate (
    .clk     (rclk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (rclk_gated)
  );

  dpd_clock_gate u_wclk_gate (
    .clk     (wclk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (wclk_gated)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (rclk_gated),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk_gated),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
