module dpd_act_cmul (
  input  logic               clk,
  input  logic signed [11:0] gain_re,
  input  logic signed [11:0] gain_im,
  input  logic        [15:0] sample_i,
  input  logic        [15:0] sample_q,
  output logic signed [19:0] real_i_high,
  output logic signed [19:0] real_i_low,
  output logic signed [19:0] real_q_high,
  output logic signed [19:0] real_q_low,
  output logic signed [19:0] imag_i_high,
  output logic signed [19:0] imag_i_low,
  output logic signed [19:0] imag_q_high,
  output logic signed [19:0] imag_q_low
);

  // each sample is split into a signed high byte and an unsigned low byte, so every
  // product here is 12 x 8 bits, and the next stage weights and sums them.
  logic signed [7:0] i_high;
  logic signed [8:0] i_low;
  logic signed [7:0] q_high;
  logic signed [8:0] q_low;

  assign i_high = sample_i[15:8];
  assign i_low  = {1'b0, sample_i[7:0]};
  assign q_high = sample_q[15:8];
  assign q_low  = {1'b0, sample_q[7:0]};

  always_ff @(posedge clk) begin
    real_i_high <= 20'(gain_re * i_high);
    real_i_low  <= 20'(gain_re * i_low);
    real_q_high <= 20'(gain_re * q_high);
    real_q_low  <= 20'(gain_re * q_low);
    imag_i_high <= 20'(gain_im * i_high);
    imag_i_low  <= 20'(gain_im * i_low);
    imag_q_high <= 20'(gain_im * q_high);
    imag_q_low  <= 20'(gain_im * q_low);
  end

endmodule
