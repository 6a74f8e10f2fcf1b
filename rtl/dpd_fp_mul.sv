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

  // nine 8 x 8 partial products keep each stage short
  logic [23:0]           a_significand;
  logic [23:0]           b_significand;
  logic                  zero_1;
  logic                  sign_1;
  logic [8:0]            exponent_sum_1;
  logic [2:0][2:0][15:0] piece_1;

  assign a_significand = {1'b1, a_0[22:0]};
  assign b_significand = {1'b1, b_0[22:0]};

  always_ff @(posedge clk) begin
    zero_1         <= (a_0[30:23] == 8'd0) || (b_0[30:23] == 8'd0);
    sign_1         <= a_0[31] ^ b_0[31];
    exponent_sum_1 <= {1'b0, a_0[30:23]} + {1'b0, b_0[30:23]};
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        piece_1[row][column] <= a_significand[8*row +: 8] * b_significand[8*column +: 8];
      end
    end
  end

  // products of each byte of a with the whole of b
  logic             zero_2;
  logic             sign_2;
  logic [8:0]       exponent_sum_2;
  logic [2:0][31:0] row_2;

  always_ff @(posedge clk) begin
    zero_2         <= zero_1;
    sign_2         <= sign_1;
    exponent_sum_2 <= exponent_sum_1;
    for (int row = 0; row < 3; row++) begin
      row_2[row] <= {16'd0, piece_1[row][0]} + {8'd0, piece_1[row][1], 8'd0} + {piece_1[row][2], 16'd0};
    end
  end

  // full product
  logic        zero_3;
  logic        sign_3;
  logic [8:0]  exponent_sum_3;
  logic [24:0] product_3;

  always_ff @(posedge clk) begin
    zero_3         <= zero_2;
    sign_3         <= sign_2;
    exponent_sum_3 <= exponent_sum_2;
    product_3      <= 25'(({16'd0, row_2[0]} + {8'd0, row_2[1], 8'd0} + {row_2[2], 16'd0}) >> 23);
  end

  // normalize and range
  logic [9:0]  exponent;
  logic [22:0] fraction;

  always_comb begin
    if (product_3[24]) begin
      exponent = {1'b0, exponent_sum_3} - 10'd127;
      fraction = product_3[23:1];
    end else begin
      exponent = {1'b0, exponent_sum_3} - 10'd128;
      fraction = product_3[22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (zero_3 || exponent[9] || (exponent == 10'd0)) begin
      y <= 32'd0;
    end else if (exponent > 10'd255) begin
      y <= {sign_3, 8'hff, 23'h7fffff};
    end else begin
      y <= {sign_3, exponent[7:0], fraction};
    end
  end

endmodule
