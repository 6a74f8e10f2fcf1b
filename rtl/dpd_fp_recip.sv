module dpd_fp_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [30:0] d,
  output logic        done,
  output logic [31:0] y
);

  logic        running;
  logic [4:0]  count;
  logic [23:0] divisor;
  logic [7:0]  exponent;
  logic [24:0] remainder;
  logic [24:0] quotient;
  logic        fits;
  logic [23:0] difference;

  // one quotient bit a cycle, from 2^24 down to 2^0
  assign fits       = remainder >= {1'b0, divisor};
  assign difference = 24'(remainder - {1'b0, divisor});

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
      end else if (running && (count == 5'd0)) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count     <= 5'd24;
      divisor   <= {1'b1, d[22:0]};
      exponent  <= d[30:23];
      remainder <= 25'h0800000;
      quotient  <= 25'd0;
    end else if (running) begin
      count    <= count - 5'd1;
      quotient <= {quotient[23:0], fits};
      if (fits) begin
        remainder <= {difference, 1'b0};
      end else begin
        remainder <= {remainder[23:0], 1'b0};
      end
    end
  end

  // quotient 2^24 only for a significand of 2^23
  always_comb begin
    if (quotient[24]) begin
      y = {1'b0, 8'd0 - exponent, 23'd0};
    end else if (exponent == 8'hff) begin
      y = 32'd0;
    end else begin
      y = {1'b0, 8'hff - exponent, quotient[22:0]};
    end
  end

endmodule
