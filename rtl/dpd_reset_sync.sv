module dpd_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n,
  output logic released
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_async};
  end

  assign rst_n = stage[STAGES-1];

  // The first stage may be metastable, so the early view starts at the second. It falls STAGES - 2 cycles before
  // rst_n does and rises with it.
  assign released = &stage[STAGES-1:1];

endmodule
