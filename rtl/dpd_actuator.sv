module dpd_actuator (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic             in_valid,
  input  logic             in_accept,
  input  logic             bypass,
  input  logic             page,
  output logic [4:0]       gt_ren,
  output logic [4:0][6:0]  gt_raddr,
  input  logic [4:0][63:0] gt_rdata,
  output logic [15:0]      out_i,
  output logic [15:0]      out_q,
  output logic             out_valid,
  output logic             evt_saturated
);

  localparam int BRANCHES = 5;

  // per-sample control, indexed by stage
  logic [10:1] valid;
  logic [4:1]  bypassed;
  logic [4:0]  table_read;
  logic [4:0]  gain_load;
  logic        clip_re;
  logic        clip_im;

  // sample data, indexed by stage
  logic [15:0] sample_i [1:7];
  logic [15:0] sample_q [1:7];

  // reset refuses samples too, so the input register never holds data with valid low.
  logic accept;

  assign accept = in_valid && in_accept && !rst;

  // control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid         <= '0;
      bypassed      <= '0;
      table_read    <= '0;
      gain_load     <= '0;
      out_valid     <= 1'b0;
      evt_saturated <= 1'b0;
    end else begin
      valid         <= {valid[9:1], accept};
      bypassed      <= {bypassed[3:1], bypass};
      gain_load     <= table_read;
      out_valid     <= valid[10];
      evt_saturated <= valid[9] && (clip_re || clip_im);

      // a lag table is read only when its own sample was valid, so a gap leaves
      // that gain at zero instead of multiplying an unused word by zero.
      table_read[0] <= valid[2] && !bypassed[2];
      table_read[1] <= valid[2] && !bypassed[2] && valid[3];
      table_read[2] <= valid[2] && !bypassed[2] && valid[4];
      table_read[3] <= valid[2] && !bypassed[2] && valid[3];
      table_read[4] <= valid[2] && !bypassed[2] && valid[4];
    end
  end

  // input register
  always_ff @(posedge clk) begin
    sample_i[1] <= accept ? in_i : '0;
    sample_q[1] <= accept ? in_q : '0;
    for (int stage = 2; stage <= 7; stage++) begin
      sample_i[stage] <= sample_i[stage - 1];
      sample_q[stage] <= sample_q[stage - 1];
    end
  end

  // squares
  logic [30:0] square_i;
  logic [30:0] square_q;

  always_ff @(posedge clk) begin
    square_i <= 31'($signed(sample_i[1]) * $signed(sample_i[1]));
    square_q <= 31'($signed(sample_q[1]) * $signed(sample_q[1]));
  end

  // index and table address
  // GT1 and GT2 take the index of the previous sample and of the one before, so
  // all five tables of one output are read at the same edge with the same page bit.
  logic [7:0] magnitude;
  logic [5:0] index;
  logic [6:0] table_address [BRANCHES];

  assign magnitude = 8'(({1'b0, square_i} + {1'b0, square_q}) >> 24);
  assign index     = (magnitude[7:6] != 2'b00) ? 6'd63 : magnitude[5:0];

  always_ff @(posedge clk) begin
    table_address[0] <= {page, index};
    table_address[1] <= {page, table_address[0][5:0]};
    table_address[2] <= {page, table_address[1][5:0]};
    table_address[3] <= {page, index};
    table_address[4] <= {page, index};
  end

  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      gt_raddr[b] = table_address[b];
    end
  end

  assign gt_ren = table_read;

  // gain transport
  // bypass samples go through branch 0 with a unity gain (1024 in Q2.10), which
  // reproduces the input exactly after the rounding shift.
  logic signed [11:0] gain_re [BRANCHES];
  logic signed [11:0] gain_im [BRANCHES];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BRANCHES; b++) begin
      gain_re[b] <= gain_load[b] ? gt_rdata[b][11:0] : 12'sd0;
      gain_im[b] <= gain_load[b] ? gt_rdata[b][23:12] : 12'sd0;
    end
    if (valid[4] && bypassed[4]) begin
      gain_re[0] <= 12'sd1024;
    end
  end

  // complex multiply
  logic [15:0] branch_i [BRANCHES];
  logic [15:0] branch_q [BRANCHES];

  assign branch_i[0] = sample_i[5];
  assign branch_q[0] = sample_q[5];
  assign branch_i[1] = sample_i[6];
  assign branch_q[1] = sample_q[6];
  assign branch_i[2] = sample_i[7];
  assign branch_q[2] = sample_q[7];
  assign branch_i[3] = sample_i[6];
  assign branch_q[3] = sample_q[6];
  assign branch_i[4] = sample_i[7];
  assign branch_q[4] = sample_q[7];

  // half 0 and 1 are the high and low halves of the real part, 2 and 3 those of the imaginary part
  localparam int HALVES = 4;

  logic [3:0][19:0] branch_rows [HALVES][BRANCHES];

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    dpd_act_cmul u_cmul (
      .clk      (clk),
      .gain_re  (gain_re[b]),
      .gain_im  (gain_im[b]),
      .sample_i (branch_i[b]),
      .sample_q (branch_q[b]),
      .re_high  (branch_rows[0][b]),
      .re_low   (branch_rows[1][b]),
      .im_high  (branch_rows[2][b]),
      .im_low   (branch_rows[3][b])
    );
  end

  // partial sums
  // the twenty rows of each half are compressed to four vectors, registered without the bits that are always zero
  logic [3:0][24:0] compressed [HALVES];

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic [19:0][24:0] rows;
    logic [13:0][24:0] level_1;
    logic [9:0][24:0]  level_2;
    logic [6:0][24:0]  level_3;
    logic [4:0][24:0]  level_4;

    for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
      for (genvar r = 0; r < 4; r++) begin : g_row
        assign rows[4 * b + r] = 25'(branch_rows[h][b][r]);
      end
    end

    dpd_act_compress #(.ROWS(20), .WIDTH(25)) u_level_1 (.rows(rows), .vectors(level_1));
    dpd_act_compress #(.ROWS(14), .WIDTH(25)) u_level_2 (.rows(level_1), .vectors(level_2));
    dpd_act_compress #(.ROWS(10), .WIDTH(25)) u_level_3 (.rows(level_2), .vectors(level_3));
    dpd_act_compress #(.ROWS(7), .WIDTH(25)) u_level_4 (.rows(level_3), .vectors(level_4));
    dpd_act_compress #(.ROWS(5), .WIDTH(25)) u_level_5 (.rows(level_4), .vectors(compressed[h]));
  end

  // The vectors are held from bit 0, without their low bits that are always zero. A reading of the RTL that maps
  // unpacked arrays as memories numbers each word from 0, while synthesis names the flops by the declared index,
  // so a vector declared from bit 1 or above pairs every flop with its neighbour's RTL register.
  logic [21:0] partial_0 [HALVES];
  logic [21:0] partial_1 [HALVES];
  logic [20:0] partial_2 [HALVES];
  logic [14:0] partial_3 [HALVES];

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      partial_0[h] <= compressed[h][0][21:0];
      partial_1[h] <= compressed[h][1][22:1];
      partial_2[h] <= compressed[h][2][22:2];
      partial_3[h] <= compressed[h][3][19:5];
    end
  end

  // five-term sums
  // Each branch's rows lie above its half by a fixed amount: 2^19 - 1 + 2^20 - 2^5 for a real half (the two
  // inverted vectors), and twice what dpd_act_product adds to each product for an imaginary half. The constant row
  // subtracts this for all five branches, 2^8 times over for the high halves, and adds the rounding half (512), so
  // the sum is exact modulo 2^32.
  localparam longint REAL_EXCESS      = 2 ** 19 - 1 + 2 ** 20 - 2 ** 5;
  localparam longint IMAG_EXCESS_HIGH = 2 ** 20 - 2 ** 12 - 2 ** 8;
  localparam longint IMAG_EXCESS_LOW  = 2 ** 20 - 2 ** 12;
  localparam logic [31:0] REAL_CONSTANT = 32'(512 - BRANCHES * (256 * REAL_EXCESS + REAL_EXCESS));
  localparam logic [31:0] IMAG_CONSTANT = 32'(512 - BRANCHES * (256 * IMAG_EXCESS_HIGH + IMAG_EXCESS_LOW));

  logic [3:0][24:0] partial [HALVES];
  logic [1:0][31:0] total [2];

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      partial[h][0] = 25'(partial_0[h]);
      partial[h][1] = 25'({partial_1[h], 1'b0});
      partial[h][2] = 25'({partial_2[h], 2'b0});
      partial[h][3] = 25'({partial_3[h], 5'b0});
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [8:0][31:0] rows;
    logic [5:0][31:0] level_1;
    logic [3:0][31:0] level_2;
    logic [2:0][31:0] level_3;

    assign rows[0] = (c == 0) ? REAL_CONSTANT : IMAG_CONSTANT;

    for (genvar j = 0; j < 4; j++) begin : g_vector
      assign rows[1 + j] = 32'(partial[2 * c][j]) << 8;
      assign rows[5 + j] = 32'(partial[2 * c + 1][j]);
    end

    dpd_act_compress #(.ROWS(9), .WIDTH(32)) u_level_1 (.rows(rows), .vectors(level_1));
    dpd_act_compress #(.ROWS(6), .WIDTH(32)) u_level_2 (.rows(level_1), .vectors(level_2));
    dpd_act_compress #(.ROWS(4), .WIDTH(32)) u_level_3 (.rows(level_2), .vectors(level_3));
    dpd_act_compress #(.ROWS(3), .WIDTH(32)) u_level_4 (.rows(level_3), .vectors(total[c]));
  end

  // bits 2:0 of the carry vector are always zero, so those of the sum never reach the rounded result
  logic [31:3] sum_re;
  logic [31:3] carry_re;
  logic [31:3] sum_im;
  logic [31:3] carry_im;

  always_ff @(posedge clk) begin
    sum_re   <= total[0][0][31:3];
    carry_re <= total[0][1][31:3];
    sum_im   <= total[1][0][31:3];
    carry_im <= total[1][1][31:3];
  end

  // carry-propagate addition and rounding
  logic [31:3] value_re;
  logic [31:3] value_im;
  logic signed [21:0] rounded_re;
  logic signed [21:0] rounded_im;

  assign value_re = sum_re + carry_re;
  assign value_im = sum_im + carry_im;

  always_ff @(posedge clk) begin
    rounded_re <= value_re[31:10];
    rounded_im <= value_im[31:10];
  end

  // saturate
  logic [15:0] result_i;
  logic [15:0] result_q;

  assign clip_re = rounded_re > 22'sd32767 || rounded_re < -22'sd32768;
  assign clip_im = rounded_im > 22'sd32767 || rounded_im < -22'sd32768;

  always_ff @(posedge clk) begin
    if (rounded_re > 22'sd32767) begin
      result_i <= 16'h7fff;
    end else if (rounded_re < -22'sd32768) begin
      result_i <= 16'h8000;
    end else begin
      result_i <= rounded_re[15:0];
    end

    if (rounded_im > 22'sd32767) begin
      result_q <= 16'h7fff;
    end else if (rounded_im < -22'sd32768) begin
      result_q <= 16'h8000;
    end else begin
      result_q <= rounded_im[15:0];
    end
  end

  // output register
  // data is held at zero whenever out_valid is low, reset included.
  logic result_valid;

  assign result_valid = valid[10] && !rst;

  always_ff @(posedge clk) begin
    out_i <= result_valid ? result_i : '0;
    out_q <= result_valid ? result_q : '0;
  end

endmodule
