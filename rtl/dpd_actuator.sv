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
  output logic             out_valid
);

  localparam int BRANCHES = 5;

  // per-sample control, indexed by stage
  logic [10:1] valid;
  logic [4:1]  bypassed;
  logic [4:0]  table_read;
  logic [4:0]  gain_load;

  // sample data, indexed by stage
  logic [15:0] sample_i [1:7];
  logic [15:0] sample_q [1:7];

  // reset refuses samples too, so the input register never holds data with valid low.
  logic accept;

  assign accept = in_valid && in_accept && !rst;

  // control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= '0;
      bypassed   <= '0;
      table_read <= '0;
      gain_load  <= '0;
      out_valid  <= 1'b0;
    end else begin
      valid     <= {valid[9:1], accept};
      bypassed  <= {bypassed[3:1], bypass};
      gain_load <= table_read;
      out_valid <= valid[10];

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

  logic signed [20:0] product_re_high [BRANCHES];
  logic signed [20:0] product_re_low  [BRANCHES];
  logic signed [20:0] product_im_high [BRANCHES];
  logic signed [20:0] product_im_low  [BRANCHES];

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    dpd_act_cmul u_cmul (
      .clk      (clk),
      .gain_re  (gain_re[b]),
      .gain_im  (gain_im[b]),
      .sample_i (branch_i[b]),
      .sample_q (branch_q[b]),
      .re_high  (product_re_high[b]),
      .re_low   (product_re_low[b]),
      .im_high  (product_im_high[b]),
      .im_low   (product_im_low[b])
    );
  end

  // five-term sum of each half
  logic signed [23:0] re_high;
  logic signed [23:0] re_low;
  logic signed [23:0] im_high;
  logic signed [23:0] im_low;

  always_comb begin
    re_high = '0;
    re_low  = '0;
    im_high = '0;
    im_low  = '0;
    for (int b = 0; b < BRANCHES; b++) begin
      re_high = re_high + 24'(product_re_high[b]);
      re_low  = re_low + 24'(product_re_low[b]);
      im_high = im_high + 24'(product_im_high[b]);
      im_low  = im_low + 24'(product_im_low[b]);
    end
  end

  logic signed [23:0] sum_re_high;
  logic signed [23:0] sum_re_low;
  logic signed [23:0] sum_im_high;
  logic signed [23:0] sum_im_low;

  always_ff @(posedge clk) begin
    sum_re_high <= re_high;
    sum_re_low  <= re_low;
    sum_im_high <= im_high;
    sum_im_low  <= im_low;
  end

  // halves joined and rounded
  logic signed [21:0] rounded_re;
  logic signed [21:0] rounded_im;

  always_ff @(posedge clk) begin
    rounded_re <= 22'(((32'(sum_re_high) <<< 8) + 32'(sum_re_low) + 32'sd512) >>> 10);
    rounded_im <= 22'(((32'(sum_im_high) <<< 8) + 32'(sum_im_low) + 32'sd512) >>> 10);
  end

  // saturate
  logic [15:0] result_i;
  logic [15:0] result_q;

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
