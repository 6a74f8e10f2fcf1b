module dpd_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  logic [31:0] a_0;
  logic [31:0] b_0;

  always_ff @(posedge clk) begin
    a_0 <= a;
    b_0 <= b;
  end

  // four 12 x 12 partial products keep each stage short
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        zero_1;
  logic        sign_1;
  logic [8:0]  exponent_sum_1;
  logic [23:0] low_low_1;
  logic [23:0] low_high_1;
  logic [23:0] high_low_1;
  logic [23:0] high_high_1;

  assign a_significand = {1'b1, a_0[22:0]};
  assign b_significand = {1'b1, b_0[22:0]};

  always_ff @(posedge clk) begin
    zero_1         <= (a_0[30:23] == 8'd0) || (b_0[30:23] == 8'd0);
    sign_1         <= a_0[31] ^ b_0[31];
    exponent_sum_1 <= {1'b0, a_0[30:23]} + {1'b0, b_0[30:23]};
    low_low_1      <= a_significand[11:0] * b_significand[11:0];
    low_high_1     <= a_significand[11:0] * b_significand[23:12];
    high_low_1     <= a_significand[23:12] * b_significand[11:0];
    high_high_1    <= a_significand[23:12] * b_significand[23:12];
  end

  // full product
  logic        zero_2;
  logic        sign_2;
  logic [8:0]  exponent_sum_2;
  logic [24:0] product_2;

  always_ff @(posedge clk) begin
    zero_2         <= zero_1;
    sign_2         <= sign_1;
    exponent_sum_2 <= exponent_sum_1;
    product_2      <= 25'(({24'd0, low_low_1} + {12'd0, low_high_1, 12'd0} + {12'd0, high_low_1, 12'd0} + {high_high_1, 24'd0}) >> 23);
  end

  // normalize and range
  logic [9:0]  exponent;
  logic [22:0] fraction;

  always_comb begin
    if (product_2[24]) begin
      exponent = {1'b0, exponent_sum_2} - 10'd127;
      fraction = product_2[23:1];
    end else begin
      exponent = {1'b0, exponent_sum_2} - 10'd128;
      fraction = product_2[22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (zero_2 || exponent[9] || (exponent == 10'd0)) begin
      y <= 32'd0;
    end else if (exponent > 10'd255) begin
      y <= {sign_2, 8'hff, 23'h7fffff};
    end else begin
      y <= {sign_2, exponent[7:0], fraction};
    end
  end

endmodule
