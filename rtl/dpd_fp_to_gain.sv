module dpd_fp_to_gain (
  input  logic [31:0] a,
  output logic [11:0] gain
);

  logic [7:0]  shift;
  logic [10:0] magnitude;

  // every exponent of 1 or more saturates
  always_comb begin
    shift     = 8'd141 - a[30:23];
    magnitude = 11'({1'b1, a[22:0]} >> shift[4:0]);
    if (shift >= 8'd24) begin
      magnitude = 11'd0;
    end
    if (a[30:23] == 8'd0) begin
      gain = 12'd0;
    end else if (a[30:23] > 8'd128) begin
      gain = a[31] ? 12'h800 : 12'h7ff;
    end else if (a[31]) begin
      gain = 12'd0 - {1'b0, magnitude};
    end else begin
      gain = {1'b0, magnitude};
    end
  end

endmodule
