module dpd_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] y
);

  // order by magnitude, a wins a tie
  logic [31:0] b_signed;
  logic        a_larger;
  logic [31:0] larger;
  logic [31:0] smaller;

  always_comb begin
    b_signed = b;
    if (subtract && (b[30:23] != 8'd0)) begin
      b_signed[31] = !b[31];
    end
    a_larger = a[30:0] >= b[30:0];
    larger   = a_larger ? a : b_signed;
    smaller  = a_larger ? b_signed : a;
  end

  logic        pass_1;
  logic [31:0] pass_value_1;
  logic        sign_1;
  logic        difference_1;
  logic [7:0]  exponent_1;
  logic [7:0]  distance_1;
  logic [23:0] large_significand_1;
  logic [23:0] small_significand_1;

  always_ff @(posedge clk) begin
    pass_1              <= (a[30:23] == 8'd0) || (b[30:23] == 8'd0);
    pass_value_1        <= (a[30:23] == 8'd0) ? b_signed : a;
    sign_1              <= larger[31];
    difference_1        <= larger[31] ^ smaller[31];
    exponent_1          <= larger[30:23];
    distance_1          <= larger[30:23] - smaller[30:23];
    large_significand_1 <= {1'b1, larger[22:0]};
    small_significand_1 <= {1'b1, smaller[22:0]};
  end

  // align and add
  logic [23:0] aligned;

  always_comb begin
    if (distance_1 >= 8'd24) begin
      aligned = 24'd0;
    end else begin
      aligned = small_significand_1 >> distance_1[4:0];
    end
  end

  logic        pass_2;
  logic [31:0] pass_value_2;
  logic        sign_2;
  logic [7:0]  exponent_2;
  logic [24:0] sum_2;

  always_ff @(posedge clk) begin
    pass_2       <= pass_1;
    pass_value_2 <= pass_value_1;
    sign_2       <= sign_1;
    exponent_2   <= exponent_1;
    if (difference_1) begin
      sum_2 <= {1'b0, large_significand_1} - {1'b0, aligned};
    end else begin
      sum_2 <= {1'b0, large_significand_1} + {1'b0, aligned};
    end
  end

  // normalize
  logic [4:0]  lead;
  logic [22:0] fraction;
  logic [8:0]  exponent_down;

  always_comb begin
    lead = 5'd0;
    for (int n = 0; n < 24; n++) begin
      if (sum_2[n]) begin
        lead = 5'(23 - n);
      end
    end
    fraction      = 23'(sum_2[23:0] << lead);
    exponent_down = {1'b0, exponent_2} - {4'd0, lead};
  end

  always_ff @(posedge clk) begin
    if (pass_2) begin
      y <= pass_value_2;
    end else if (sum_2[24]) begin
      if (exponent_2 == 8'hff) begin
        y <= {sign_2, 8'hff, 23'h7fffff};
      end else begin
        y <= {sign_2, exponent_2 + 8'd1, sum_2[23:1]};
      end
    end else if ((sum_2[23:0] == 24'd0) || exponent_down[8] || (exponent_down == 9'd0)) begin
      y <= 32'd0;
    end else begin
      y <= {sign_2, exponent_down[7:0], fraction};
    end
  end

endmodule
