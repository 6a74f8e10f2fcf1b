module dpd_act_cmul (
  input  logic               clk,
  input  logic signed [11:0] gain_re,
  input  logic signed [11:0] gain_im,
  input  logic        [15:0] sample_i,
  input  logic        [15:0] sample_q,
  output logic [3:0][19:0]   re_high,
  output logic [3:0][19:0]   re_low,
  output logic [3:0][19:0]   im_high,
  output logic [3:0][19:0]   im_low
);

  // each sample is split into a signed high byte and an unsigned low byte, so every product here is 12 x 8 bits,
  // and the actuator weights the halves.
  logic [7:0] i_high;
  logic [7:0] i_low;
  logic [7:0] q_high;
  logic [7:0] q_low;

  assign i_high = sample_i[15:8];
  assign i_low  = sample_i[7:0];
  assign q_high = sample_q[15:8];
  assign q_low  = sample_q[7:0];

  // products in carry-save form
  logic [18:0] real_i_high_sum;
  logic [18:0] real_i_low_sum;
  logic [18:0] real_q_high_sum;
  logic [18:0] real_q_low_sum;
  logic [18:0] imag_i_high_sum;
  logic [18:0] imag_i_low_sum;
  logic [18:0] imag_q_high_sum;
  logic [18:0] imag_q_low_sum;
  logic [19:5] real_i_high_carry;
  logic [19:5] real_i_low_carry;
  logic [19:5] real_q_high_carry;
  logic [19:5] real_q_low_carry;
  logic [19:5] imag_i_high_carry;
  logic [19:5] imag_i_low_carry;
  logic [19:5] imag_q_high_carry;
  logic [19:5] imag_q_low_carry;

  dpd_act_product #(.SIGNED(1'b1)) u_real_i_high (
    .clk        (clk),
    .gain       (gain_re),
    .multiplier (i_high),
    .sum        (real_i_high_sum),
    .carry      (real_i_high_carry)
  );

  dpd_act_product #(.SIGNED(1'b0)) u_real_i_low (
    .clk        (clk),
    .gain       (gain_re),
    .multiplier (i_low),
    .sum        (real_i_low_sum),
    .carry      (real_i_low_carry)
  );

  dpd_act_product #(.SIGNED(1'b1)) u_real_q_high (
    .clk        (clk),
    .gain       (gain_re),
    .multiplier (q_high),
    .sum        (real_q_high_sum),
    .carry      (real_q_high_carry)
  );

  dpd_act_product #(.SIGNED(1'b0)) u_real_q_low (
    .clk        (clk),
    .gain       (gain_re),
    .multiplier (q_low),
    .sum        (real_q_low_sum),
    .carry      (real_q_low_carry)
  );

  dpd_act_product #(.SIGNED(1'b1)) u_imag_i_high (
    .clk        (clk),
    .gain       (gain_im),
    .multiplier (i_high),
    .sum        (imag_i_high_sum),
    .carry      (imag_i_high_carry)
  );

  dpd_act_product #(.SIGNED(1'b0)) u_imag_i_low (
    .clk        (clk),
    .gain       (gain_im),
    .multiplier (i_low),
    .sum        (imag_i_low_sum),
    .carry      (imag_i_low_carry)
  );

  dpd_act_product #(.SIGNED(1'b1)) u_imag_q_high (
    .clk        (clk),
    .gain       (gain_im),
    .multiplier (q_high),
    .sum        (imag_q_high_sum),
    .carry      (imag_q_high_carry)
  );

  dpd_act_product #(.SIGNED(1'b0)) u_imag_q_low (
    .clk        (clk),
    .gain       (gain_im),
    .multiplier (q_low),
    .sum        (imag_q_low_sum),
    .carry      (imag_q_low_carry)
  );

  // rows of each half of a component
  // gi*Q is subtracted by inverting its two vectors, which leaves the real rows 2^19 - 1 + 2^20 - 2^5 above the
  // real half; the actuator takes this back in its constant
  assign re_high = {{~imag_q_high_carry, 5'd0}, {1'b0, ~imag_q_high_sum}, {real_i_high_carry, 5'd0}, {1'b0, real_i_high_sum}};
  assign re_low  = {{~imag_q_low_carry, 5'd0}, {1'b0, ~imag_q_low_sum}, {real_i_low_carry, 5'd0}, {1'b0, real_i_low_sum}};
  assign im_high = {{imag_i_high_carry, 5'd0}, {1'b0, imag_i_high_sum}, {real_q_high_carry, 5'd0}, {1'b0, real_q_high_sum}};
  assign im_low  = {{imag_i_low_carry, 5'd0}, {1'b0, imag_i_low_sum}, {real_q_low_carry, 5'd0}, {1'b0, real_q_low_sum}};

endmodule
