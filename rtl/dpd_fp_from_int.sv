module dpd_fp_from_int (
  input  logic        clk,
  input  logic [32:0] value,
  output logic [31:0] y
);

  // every input lies in -2^31 .. 2^32 - 1, so the magnitude fits 32 bits
  logic        sign_1;
  logic [31:0] magnitude_1;

  always_ff @(posedge clk) begin
    sign_1 <= value[32];
    if (value[32]) begin
      magnitude_1 <= 32'(-value);
    end else begin
      magnitude_1 <= value[31:0];
    end
  end

  // normalize, the output is not registered
  logic [4:0]  lead;
  logic [22:0] fraction;

  always_comb begin
    lead = 5'd0;
    for (int n = 0; n < 32; n++) begin
      if (magnitude_1[n]) begin
        lead = 5'(31 - n);
      end
    end
    fraction = 23'((magnitude_1 << lead) >> 8);
    if (magnitude_1 == 32'd0) begin
      y = 32'd0;
    end else begin
      y = {sign_1, 8'd159 - {3'd0, lead}, fraction};
    end
  end

endmodule
