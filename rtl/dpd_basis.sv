module dpd_basis (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              acc_start,
  input  logic [31:0]       cfg_obs_gain,
  input  logic [2:0]        cfg_shift3,
  input  logic [2:0]        cfg_shift5,
  output logic              cap_ren,
  output logic [7:0]        cap_raddr,
  input  logic [127:0]      cap_tx_rdata,
  input  logic [127:0]      cap_obs_rdata,
  input  logic              feed_ren,
  input  logic              feed_rbuffer,
  input  logic [5:0]        feed_raddr,
  input  logic [9:0]        vectors_read,
  output logic [9:0]        vectors_written,
  output logic [1:0]        buffer_ce,
  output logic [1:0]        buffer_we,
  output logic [1:0][5:0]   buffer_addr,
  output logic [1:0][255:0] buffer_wdata
);

  // multiplier depth, issue to readable result: operand, piece, product and result registers
  localparam int LATENCY = 4;

  // capture RAM, read enable to data
  localparam int READ_LATENCY = 1;

  // steps of one sample, 11 + 3 LATENCY in all
  // The e2 terms fill the steps in which e4 is computed, so the e4 terms start no earlier than four steps after it.
  localparam logic [4:0] STEP_READ   = 5'd0;
  localparam logic [4:0] STEP_LATCH  = STEP_READ + 5'(READ_LATENCY);
  localparam logic [4:0] STEP_U_RE   = STEP_LATCH + 5'd1;
  localparam logic [4:0] STEP_U_IM   = STEP_U_RE + 5'd1;
  localparam logic [4:0] STEP_E2     = STEP_U_IM + 5'(LATENCY);
  localparam logic [4:0] STEP_E4     = STEP_E2 + 5'(LATENCY);
  localparam logic [4:0] STEP_T1     = STEP_E4 + 5'd1;
  localparam logic [4:0] STEP_T9     = STEP_E4 + 5'd2;
  localparam logic [4:0] STEP_T11    = STEP_E4 + 5'd3;
  localparam logic [4:0] STEP_T2     = STEP_E4 + 5'(LATENCY > 4 ? LATENCY : 4);
  localparam logic [4:0] STEP_T10    = STEP_T2 + 5'd1;
  localparam logic [4:0] STEP_T12    = STEP_T2 + 5'd2;
  localparam logic [4:0] STEP_WRITE0 = STEP_T12 + 5'(LATENCY);
  localparam logic [4:0] STEP_WRITE1 = STEP_WRITE0 + 5'd1;

  // multiplier operations, and the capture read and latch as sources of operands
  localparam logic [3:0] OP_NONE  = 4'd0;
  localparam logic [3:0] OP_U_RE  = 4'd1;
  localparam logic [3:0] OP_U_IM  = 4'd2;
  localparam logic [3:0] OP_E2    = 4'd3;
  localparam logic [3:0] OP_E4    = 4'd4;
  localparam logic [3:0] OP_T1    = 4'd5;
  localparam logic [3:0] OP_T2    = 4'd6;
  localparam logic [3:0] OP_T9    = 4'd7;
  localparam logic [3:0] OP_T10   = 4'd8;
  localparam logic [3:0] OP_T11   = 4'd9;
  localparam logic [3:0] OP_T12   = 4'd10;
  localparam logic [3:0] OP_READ  = 4'd11;
  localparam logic [3:0] OP_LATCH = 4'd12;

  function automatic logic [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -36'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [16:0] signed_operand(input logic [15:0] value);
    return {value[15], value};
  endfunction

  function automatic logic signed [16:0] unsigned_operand(input logic [15:0] value);
    return {1'b0, value};
  endfunction

  // configuration, held for the pass
  logic [15:0] gain_re;
  logic [15:0] gain_im;
  logic [2:0]  shift3;
  logic [2:0]  shift5;
  logic        config_clk;

  dpd_clock_gate u_config_gate (
    .clk     (clk),
    .en      (acc_start),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    gain_re <= cfg_obs_gain[15:0];
    gain_im <= cfg_obs_gain[31:16];
    shift3  <= cfg_shift3;
    shift5  <= cfg_shift5;
  end

  // sample sequence
  logic       running;
  logic [9:0] sample_index;
  logic [4:0] step;
  logic [9:0] vector_index;
  logic       write_word;
  logic       write_buffer;
  logic       write_request;
  logic       room;
  logic       write_grant;
  logic       finish;

  assign vector_index  = sample_index - 10'd2;
  assign write_word    = step == STEP_WRITE1;
  assign write_buffer  = vector_index[5];
  assign write_request = running && (step == STEP_WRITE0 || step == STEP_WRITE1) && sample_index >= 10'd2;
  assign room          = {1'b0, vector_index} < {1'b0, vectors_read} + 11'd64;
  assign write_grant   = write_request && room && !(feed_ren && feed_rbuffer == write_buffer);
  assign finish        = running && ((step == STEP_WRITE0 && sample_index < 10'd2) || (step == STEP_WRITE1 && write_grant));

  always_ff @(posedge clk) begin
    if (rst) begin
      running         <= 1'b0;
      sample_index    <= 10'd0;
      step            <= STEP_READ;
      vectors_written <= 10'd0;
    end else if (acc_start) begin
      running         <= 1'b1;
      sample_index    <= 10'd0;
      step            <= STEP_READ;
      vectors_written <= 10'd0;
    end else if (running) begin
      if (finish) begin
        running      <= sample_index != 10'd1023;
        sample_index <= sample_index + 10'd1;
        step         <= STEP_READ;
        if (sample_index >= 10'd2) begin
          vectors_written <= vectors_written + 10'd1;
        end
      end else if (step == STEP_WRITE0) begin
        if (write_grant) begin
          step <= STEP_WRITE1;
        end
      end else if (step != STEP_WRITE1) begin
        step <= step + 5'd1;
      end
    end
  end

  // capture RAM read
  logic [31:0] obs_sample;
  logic [31:0] target;

  assign cap_ren   = running && step == STEP_READ;
  assign cap_raddr = sample_index[9:2];

  logic        samples_clk;

  dpd_clock_gate u_samples_gate (
    .clk     (clk),
    .en      (running && step == STEP_LATCH),
    .test_en (test_en),
    .gclk    (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    obs_sample <= cap_obs_rdata[32*sample_index[1:0] +: 32];
    target     <= cap_tx_rdata[32*sample_index[1:0] +: 32];
  end

  // results of the sample and its history, complex values are {im, re}
  logic [31:0] u_value;
  logic [15:0] e2;
  logic [15:0] e4;
  logic [31:0] term1;
  logic [31:0] term2;
  logic [31:0] term9;
  logic [31:0] term10;
  logic [31:0] term11;
  logic [31:0] term12;
  logic [31:0] u_prev1;
  logic [31:0] term1_prev1;
  logic [31:0] term2_prev1;
  logic [31:0] u_prev2;
  logic [31:0] term1_prev2;
  logic [31:0] term2_prev2;

  // operand selection
  logic [3:0]         issue_code;
  logic signed [16:0] issue_a0;
  logic signed [16:0] issue_b0;
  logic signed [15:0] issue_a1;
  logic signed [16:0] issue_b1;

  always_comb begin
    issue_code = OP_NONE;
    issue_a0   = signed_operand(u_value[15:0]);
    issue_a1   = u_value[31:16];
    issue_b0   = unsigned_operand(e2);
    issue_b1   = unsigned_operand(e2);
    case (step)
      STEP_U_RE: begin
        issue_code = OP_U_RE;
        issue_a0   = signed_operand(obs_sample[15:0]);
        issue_b0   = signed_operand(gain_re);
        issue_a1   = obs_sample[31:16];
        issue_b1   = signed_operand(gain_im);
      end
      STEP_U_IM: begin
        issue_code = OP_U_IM;
        issue_a0   = signed_operand(obs_sample[15:0]);
        issue_b0   = signed_operand(gain_im);
        issue_a1   = obs_sample[31:16];
        issue_b1   = signed_operand(gain_re);
      end
      STEP_E2: begin
        issue_code = OP_E2;
        issue_b0   = signed_operand(u_value[15:0]);
        issue_b1   = signed_operand(u_value[31:16]);
      end
      STEP_E4: begin
        issue_code = OP_E4;
        issue_a0   = unsigned_operand(e2);
      end
      STEP_T1: begin
        issue_code = OP_T1;
      end
      STEP_T9: begin
        issue_code = OP_T9;
        issue_a0   = signed_operand(u_prev1[15:0]);
        issue_a1   = u_prev1[31:16];
      end
      STEP_T2: begin
        issue_code = OP_T2;
        issue_b0   = unsigned_operand(e4);
        issue_b1   = unsigned_operand(e4);
      end
      STEP_T11: begin
        issue_code = OP_T11;
        issue_a0   = signed_operand(u_prev2[15:0]);
        issue_a1   = u_prev2[31:16];
      end
      STEP_T10: begin
        issue_code = OP_T10;
        issue_a0   = signed_operand(u_prev1[15:0]);
        issue_a1   = u_prev1[31:16];
        issue_b0   = unsigned_operand(e4);
        issue_b1   = unsigned_operand(e4);
      end
      STEP_T12: begin
        issue_code = OP_T12;
        issue_a0   = signed_operand(u_prev2[15:0]);
        issue_a1   = u_prev2[31:16];
        issue_b0   = unsigned_operand(e4);
        issue_b1   = unsigned_operand(e4);
      end
      default: begin
      end
    endcase
  end

  // two multipliers, each product split by three slices of its second operand, then summed
  logic [3:0]         operand_code;
  logic signed [16:0] operand_a0;
  logic signed [16:0] operand_b0;
  logic signed [15:0] operand_a1;
  logic signed [16:0] operand_b1;
  logic [3:0]         piece_code;
  logic signed [23:0] product0_low;
  logic signed [23:0] product0_middle;
  logic signed [21:0] product0_high;
  logic signed [22:0] product1_low;
  logic signed [22:0] product1_middle;
  logic signed [20:0] product1_high;
  logic [3:0]         product_code;
  logic signed [33:0] product0;
  logic signed [32:0] product1;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_code <= OP_NONE;
      piece_code   <= OP_NONE;
      product_code <= OP_NONE;
    end else begin
      operand_code <= running ? issue_code : OP_NONE;
      piece_code   <= operand_code;
      product_code <= piece_code;
    end
  end

  logic signed [6:0] b0_low;
  logic signed [6:0] b0_middle;
  logic signed [4:0] b0_high;
  logic signed [6:0] b1_low;
  logic signed [6:0] b1_middle;
  logic signed [4:0] b1_high;

  assign b0_low    = {1'b0, operand_b0[5:0]};
  assign b0_middle = {1'b0, operand_b0[11:6]};
  assign b0_high   = operand_b0[16:12];
  assign b1_low    = {1'b0, operand_b1[5:0]};
  assign b1_middle = {1'b0, operand_b1[11:6]};
  assign b1_high   = operand_b1[16:12];

  always_ff @(posedge clk) begin
    operand_a0      <= issue_a0;
    operand_b0      <= issue_b0;
    operand_a1      <= issue_a1;
    operand_b1      <= issue_b1;
    product0_low    <= operand_a0 * b0_low;
    product0_middle <= operand_a0 * b0_middle;
    product0_high   <= operand_a0 * b0_high;
    product1_low    <= operand_a1 * b1_low;
    product1_middle <= operand_a1 * b1_middle;
    product1_high   <= operand_a1 * b1_high;
    product0        <= 34'(product0_low) + (34'(product0_middle) <<< 6) + (34'(product0_high) <<< 12);
    product1        <= 33'(product1_low) + (33'(product1_middle) <<< 6) + (33'(product1_high) <<< 12);
  end

  // result scaling
  logic signed [34:0] combined;
  logic [15:0]        u_part;
  logic [15:0]        e2_next;
  logic [15:0]        e4_next;
  logic [2:0]         term_shift;
  logic [4:0]         term_drop;
  logic [31:0]        term_next;

  always_comb begin
    if (product_code == OP_U_RE) begin
      combined = 35'(product0) - 35'(product1);
    end else begin
      combined = 35'(product0) + 35'(product1);
    end
    u_part  = sat16(36'(combined >>> 14));
    e2_next = |combined[34:31] ? 16'hFFFF : combined[30:15];
    e4_next = |product0[33:31] ? 16'hFFFF : product0[30:15];
    if (product_code == OP_T1 || product_code == OP_T9 || product_code == OP_T11) begin
      term_shift = shift3;
    end else begin
      term_shift = shift5;
    end
    term_drop = 5'd15 - {2'd0, term_shift};
    term_next = {sat16(36'(product1 >>> term_drop)), sat16(36'(product0 >>> term_drop))};
  end

  always_ff @(posedge clk) begin
    case (product_code)
      OP_U_RE: u_value[15:0]  <= u_part;
      OP_U_IM: u_value[31:16] <= u_part;
      OP_E2:   e2             <= e2_next;
      OP_E4:   e4             <= e4_next;
      default: begin
      end
    endcase
  end

  // term registers, each on its own gate
  logic term1_clk;
  logic term2_clk;
  logic term9_clk;
  logic term10_clk;
  logic term11_clk;
  logic term12_clk;

  dpd_clock_gate u_term1_gate (
    .clk     (clk),
    .en      (product_code == OP_T1),
    .test_en (test_en),
    .gclk    (term1_clk)
  );

  dpd_clock_gate u_term2_gate (
    .clk     (clk),
    .en      (product_code == OP_T2),
    .test_en (test_en),
    .gclk    (term2_clk)
  );

  dpd_clock_gate u_term9_gate (
    .clk     (clk),
    .en      (product_code == OP_T9),
    .test_en (test_en),
    .gclk    (term9_clk)
  );

  dpd_clock_gate u_term10_gate (
    .clk     (clk),
    .en      (product_code == OP_T10),
    .test_en (test_en),
    .gclk    (term10_clk)
  );

  dpd_clock_gate u_term11_gate (
    .clk     (clk),
    .en      (product_code == OP_T11),
    .test_en (test_en),
    .gclk    (term11_clk)
  );

  dpd_clock_gate u_term12_gate (
    .clk     (clk),
    .en      (product_code == OP_T12),
    .test_en (test_en),
    .gclk    (term12_clk)
  );

  always_ff @(posedge term1_clk) begin
    term1 <= term_next;
  end

  always_ff @(posedge term2_clk) begin
    term2 <= term_next;
  end

  always_ff @(posedge term9_clk) begin
    term9 <= term_next;
  end

  always_ff @(posedge term10_clk) begin
    term10 <= term_next;
  end

  always_ff @(posedge term11_clk) begin
    term11 <= term_next;
  end

  always_ff @(posedge term12_clk) begin
    term12 <= term_next;
  end

  // lags shift once the vector is written
  logic lags_clk;

  dpd_clock_gate u_lags_gate (
    .clk     (clk),
    .en      (finish),
    .test_en (test_en),
    .gclk    (lags_clk)
  );

  always_ff @(posedge lags_clk) begin
    u_prev2     <= u_prev1;
    term1_prev2 <= term1_prev1;
    term2_prev2 <= term2_prev1;
    u_prev1     <= u_value;
    term1_prev1 <= term1;
    term2_prev1 <= term2;
  end

  // basis buffer ports, reads of the feed side win
  logic [255:0] word0;
  logic [255:0] word1;
  logic [1:0]   feed_here;
  logic [1:0]   write_here;

  assign word0 = {term1_prev2, u_prev2, term2_prev1, term1_prev1, u_prev1, term2, term1, u_value};
  assign word1 = {64'd0, target, term12, term11, term10, term9, term2_prev2};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      feed_here[b]    = feed_ren && feed_rbuffer == 1'(b);
      write_here[b]   = write_grant && write_buffer == 1'(b);
      buffer_ce[b]    = feed_here[b] || write_here[b];
      buffer_we[b]    = write_here[b];
      buffer_addr[b]  = feed_here[b] ? feed_raddr : {vector_index[4:0], write_word};
      buffer_wdata[b] = write_word ? word1 : word0;
    end
  end

  // operand hazards
  // An operation is issued, and a buffer word written, only when every result that it reads can be read: none may
  // still be in the multiplier, and by the step constants each was issued at least its latency before.
  function automatic logic [15:0] code_bit(input logic [3:0] code);
    return 16'd1 << code;
  endfunction

  function automatic logic [15:0] sources(input logic [3:0] code, input logic [4:0] at);
    logic [15:0] read;
    case (code)
      OP_U_RE, OP_U_IM:      read = code_bit(OP_LATCH);
      OP_E2:                 read = code_bit(OP_U_RE) | code_bit(OP_U_IM);
      OP_E4, OP_T9, OP_T11:  read = code_bit(OP_E2);
      OP_T1:                 read = code_bit(OP_U_RE) | code_bit(OP_U_IM) | code_bit(OP_E2);
      OP_T2:                 read = code_bit(OP_U_RE) | code_bit(OP_U_IM) | code_bit(OP_E4);
      OP_T10, OP_T12:        read = code_bit(OP_E4);
      default:               read = 16'd0;
    endcase
    if (at == STEP_LATCH) begin
      read = read | code_bit(OP_READ);
    end
    if (at == STEP_WRITE0) begin
      read = read | code_bit(OP_U_RE) | code_bit(OP_U_IM) | code_bit(OP_T1) | code_bit(OP_T2);
    end
    if (at == STEP_WRITE1) begin
      read = read | code_bit(OP_LATCH) | code_bit(OP_T9) | code_bit(OP_T10) | code_bit(OP_T11) | code_bit(OP_T12);
    end
    return read;
  endfunction

  function automatic logic [4:0] readable_step(input logic [3:0] code);
    case (code)
      OP_READ:  return STEP_READ + 5'(READ_LATENCY);
      OP_LATCH: return STEP_LATCH + 5'd1;
      OP_U_RE:  return STEP_U_RE + 5'(LATENCY);
      OP_U_IM:  return STEP_U_IM + 5'(LATENCY);
      OP_E2:    return STEP_E2 + 5'(LATENCY);
      OP_E4:    return STEP_E4 + 5'(LATENCY);
      OP_T1:    return STEP_T1 + 5'(LATENCY);
      OP_T2:    return STEP_T2 + 5'(LATENCY);
      OP_T9:    return STEP_T9 + 5'(LATENCY);
      OP_T10:   return STEP_T10 + 5'(LATENCY);
      OP_T11:   return STEP_T11 + 5'(LATENCY);
      OP_T12:   return STEP_T12 + 5'(LATENCY);
      default:  return 5'd0;
    endcase
  endfunction

  function automatic logic in_time(input logic [15:0] read, input logic [4:0] at);
    for (int code = 0; code < 16; code++) begin
      if (read[code] && at < readable_step(4'(code))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] in_flight(input logic [3:0] operand, input logic [3:0] piece, input logic [3:0] product);
    return (code_bit(operand) | code_bit(piece) | code_bit(product)) & ~code_bit(OP_NONE);
  endfunction

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    running |-> (sources(issue_code, step) & in_flight(operand_code, piece_code, product_code)) == 16'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) running |-> in_time(sources(issue_code, step), step));

endmodule
