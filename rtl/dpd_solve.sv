module dpd_solve (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic [31:0]      cfg_lambda,
  input  logic [2:0]       cfg_shift3,
  input  logic [2:0]       cfg_shift5,
  input  logic             solve_start,
  output logic             solve_done,
  output logic             solve_fail,
  input  logic             fill_start,
  input  logic             fill_page,
  output logic             fill_done,
  input  logic             host_wr_req,
  input  logic [2:0]       host_wr_table,
  input  logic [5:0]       host_wr_entry,
  input  logic [23:0]      host_wr_data,
  input  logic             host_wr_page,
  output logic             host_wr_done,
  output logic             host_wr_refused,
  output logic [1:0]       gram_ren,
  output logic [1:0][6:0]  gram_raddr,
  input  logic [1:0][63:0] gram_rdata,
  output logic [1:0]       gram_wen,
  output logic [1:0][6:0]  gram_waddr,
  output logic [1:0][63:0] gram_wdata,
  output logic [4:0]       gt_wen,
  output logic [4:0][6:0]  gt_waddr,
  output logic [4:0][23:0] gt_wdata
);

  // pipeline timing, in cycles after a token is issued; X and Y arrive 5 and 6 cycles after their reads
  // MUL_LATENCY is the depth of u_mul, from its operands to its result
  localparam int MUL_LATENCY  = 5;
  localparam int ADD_LATENCY  = 3;
  localparam int MUL_SLOT     = 6;
  localparam int ADD_SLOT     = MUL_SLOT + MUL_LATENCY;
  localparam int RESULT_SLOT  = ADD_SLOT + 2 * ADD_LATENCY;
  localparam int CHAIN_LAST   = RESULT_SLOT + 1;
  localparam int CHAIN_PERIOD = 2 * ADD_LATENCY;
  localparam int ROW_PERIOD   = 3;

  // fill tokens every 4 cycles fill both units exactly, with products at 0, 1, 3 and 6 cycles after MUL_SLOT and sums
  // at the same offsets after ADD_SLOT
  localparam int FILL_PERIOD     = 4;
  localparam int FILL_MUL_LAST   = MUL_SLOT + 6;
  localparam int FILL_HOLD_SLOT  = ADD_SLOT + 1 + ADD_LATENCY;
  localparam int FILL_ADD_LAST   = ADD_SLOT + 6;
  localparam int FILL_IMAG_SLOT  = FILL_ADD_LAST + ADD_LATENCY;
  localparam int LAST_SLOT       = FILL_IMAG_SLOT + 1;

  // token kinds
  localparam logic [2:0] KIND_NONE    = 3'd0;
  localparam logic [2:0] KIND_CMS     = 3'd1;
  localparam logic [2:0] KIND_ROW     = 3'd2;
  localparam logic [2:0] KIND_SCALE_L = 3'd3;
  localparam logic [2:0] KIND_SCALE_S = 3'd4;
  localparam logic [2:0] KIND_FILL    = 3'd5;
  localparam logic [2:0] KIND_LAMBDA  = 3'd6;

  // read destinations
  localparam logic [2:0] DEST_NONE    = 3'd0;
  localparam logic [2:0] DEST_X       = 3'd1;
  localparam logic [2:0] DEST_Y       = 3'd2;
  localparam logic [2:0] DEST_S       = 3'd3;
  localparam logic [2:0] DEST_S_INT   = 3'd4;
  localparam logic [2:0] DEST_RECIP   = 3'd5;
  localparam logic [2:0] DEST_LAMBDA  = 3'd6;

  // scratch word a sits in bank a[0] at word 64 + a / 2; L[i][k] is word i (i - 1) / 2 + k
  localparam logic [6:0] BASE_W        = 7'd78;
  localparam logic [6:0] BASE_DR       = 7'd90;
  localparam logic [6:0] BASE_YC       = 7'd103;
  localparam logic [6:0] BASE_R_ENTRY  = 7'd91;

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_LAMBDA,
    ST_PIVOT_INIT,
    ST_CHAIN,
    ST_WAIT,
    ST_CHAIN_END,
    ST_PIVOT,
    ST_RECIP,
    ST_COLUMN_INIT,
    ST_SCALE,
    ST_COLUMN_NEXT,
    ST_FORWARD_INIT,
    ST_STORE,
    ST_BACKWARD_INIT,
    ST_BACKWARD_RECIP,
    ST_DONE,
    ST_FAIL,
    ST_FILL_INIT,
    ST_FILL_X,
    ST_FILL_Y,
    ST_FILL,
    ST_FILL_NEXT,
    ST_FILL_DONE
  } state_t;

  // chain being issued: W row, pivot, column of L, forward, backward
  typedef enum logic [2:0] {
    PH_ROW,
    PH_PIVOT,
    PH_COLUMN,
    PH_FORWARD,
    PH_BACKWARD
  } phase_t;

  function automatic logic [6:0] tri_base(input logic [3:0] row);
    case (row)
      4'd2:    tri_base = 7'd1;
      4'd3:    tri_base = 7'd3;
      4'd4:    tri_base = 7'd6;
      4'd5:    tri_base = 7'd10;
      4'd6:    tri_base = 7'd15;
      4'd7:    tri_base = 7'd21;
      4'd8:    tri_base = 7'd28;
      4'd9:    tri_base = 7'd36;
      4'd10:   tri_base = 7'd45;
      4'd11:   tri_base = 7'd55;
      4'd12:   tri_base = 7'd66;
      default: tri_base = 7'd0;
    endcase
  endfunction

  function automatic logic [6:0] gram_base(input logic [3:0] row);
    case (row)
      4'd1:    gram_base = 7'd13;
      4'd2:    gram_base = 7'd25;
      4'd3:    gram_base = 7'd36;
      4'd4:    gram_base = 7'd46;
      4'd5:    gram_base = 7'd55;
      4'd6:    gram_base = 7'd63;
      4'd7:    gram_base = 7'd70;
      4'd8:    gram_base = 7'd76;
      4'd9:    gram_base = 7'd81;
      4'd10:   gram_base = 7'd85;
      4'd11:   gram_base = 7'd88;
      4'd12:   gram_base = 7'd90;
      default: gram_base = 7'd0;
    endcase
  endfunction

  function automatic logic [31:0] negate(input logic [31:0] a);
    negate = a;
    if (a[30:23] != 8'd0) begin
      negate[31] = !a[31];
    end
  endfunction

  // exact float of a small integer, biased exponent = base + top bit position
  function automatic logic [31:0] small_float(input logic [13:0] value, input logic [7:0] base);
    logic [3:0]  top;
    logic [22:0] fraction;
    top = 4'd0;
    for (int n = 0; n < 14; n++) begin
      if (value[n]) begin
        top = 4'(n);
      end
    end
    fraction    = 23'({value, 10'd0} << (4'd13 - top));
    small_float = {1'b0, base + {4'd0, top}, fraction};
  endfunction

  state_t       state;
  state_t       resume;
  phase_t       phase;
  logic [3:0]   j;
  logic [3:0]   i;
  logic [3:0]   k;
  logic [2:0]   gap;
  logic [2:0]   table_number;
  logic [6:0]   fill_count;
  logic         filling;
  logic         page;

  // operand and state registers
  logic [63:0]  x_operand;
  logic [63:0]  y_operand;
  logic [63:0]  s_value;
  logic [31:0]  recip_value;
  logic [31:0]  lambda_value;
  logic [31:0]  hold_value;
  logic [31:0]  a_value;
  logic [31:0]  b_value;
  logic [5:0]   a_index;
  logic [5:0]   b_index;
  logic [5:0]   write_index;
  logic [31:0]  fill_hold;
  logic [31:0]  result_value;
  logic [11:0]  gain_real;
  logic [3:0]   row_write;

  // arithmetic
  logic [31:0]  mul_a;
  logic [31:0]  mul_b;
  logic [31:0]  mul_y;
  logic [31:0]  add_a;
  logic [31:0]  add_b;
  logic         add_subtract;
  logic [31:0]  add_y;
  logic [32:0]  convert_real_in;
  logic [32:0]  convert_imag_in;
  logic [31:0]  convert_real;
  logic [31:0]  convert_imag;
  logic         recip_start;
  logic         recip_done;
  logic [31:0]  recip_y;
  logic [11:0]  gain_y;

  // tokens in flight, index = cycles since issue
  logic [2:0]   token_kind;
  logic         token_first;
  logic         token_last;
  logic [6:0]   token_x;
  logic [6:0]   token_y;
  logic         token_conj;
  logic [LAST_SLOT:1][2:0] kind_at;
  logic [CHAIN_LAST:1]     first_at;
  logic [CHAIN_LAST:1]     last_at;
  logic [6:0]   y_address;
  logic         pipe_busy;

  // direct requests from the sequence
  logic         direct_read;
  logic         direct_upper;
  logic [6:0]   direct_read_address;
  logic [2:0]   direct_dest;
  logic         direct_conj;
  logic         direct_write;
  logic [6:0]   direct_write_address;
  logic [63:0]  direct_write_data;

  // read port
  logic         read_enable;
  logic         read_upper;
  logic [6:0]   read_address;
  logic [2:0]   read_dest;
  logic         read_conj;
  logic         request_enable;
  logic         request_upper;
  logic [6:0]   request_address;
  logic [2:0]   dest_1;
  logic [2:0]   dest_2;
  logic [2:0]   dest_3;
  logic [2:0]   dest_4;
  logic [2:0]   dest_5;
  logic         conj_1;
  logic         conj_2;
  logic         conj_3;
  logic         conj_4;
  logic         conj_5;
  logic         bank_3;
  logic [63:0]  read_data;

  // write port
  logic         write_enable;
  logic [6:0]   write_address;
  logic [63:0]  write_data;

  // coefficients of the table being filled
  logic [3:0]   fill_constant;
  logic [3:0]   fill_linear;
  logic [3:0]   fill_square;

  always_comb begin
    fill_constant = {table_number[1:0], 1'b0} + {2'd0, table_number[1:0]};
    fill_linear   = fill_constant + 4'd1;
    if (table_number >= 3'd3) begin
      fill_linear = {table_number, 1'b0} + 4'd3;
    end
    fill_square = fill_linear + 4'd1;
  end

  // chain bounds and addresses
  logic [3:0]   k_first;
  logic [3:0]   k_end;
  logic [3:0]   x_row;
  logic [3:0]   x_column;
  logic [6:0]   y_base;

  always_comb begin
    k_first  = 4'd0;
    k_end    = i;
    x_row    = i;
    x_column = k;
    y_base   = BASE_YC;
    case (phase)
      PH_ROW: begin
        k_end  = j;
        x_row  = j;
        y_base = BASE_DR;
      end
      PH_PIVOT: begin
        k_end  = j;
        x_row  = j;
        y_base = BASE_W;
      end
      PH_COLUMN: begin
        k_end  = j;
        y_base = BASE_W;
      end
      PH_BACKWARD: begin
        k_first  = i + 4'd1;
        k_end    = 4'd13;
        x_row    = k;
        x_column = i;
      end
      default: begin
      end
    endcase
  end

  // sequence requests
  always_comb begin
    token_kind           = KIND_NONE;
    token_first          = k == k_first;
    token_last           = k == k_end - 4'd1;
    token_x              = tri_base(x_row) + {3'd0, x_column};
    token_y              = y_base + {3'd0, k};
    token_conj           = phase == PH_BACKWARD;
    direct_read          = 1'b0;
    direct_upper         = 1'b1;
    direct_read_address  = 7'd0;
    direct_dest          = DEST_NONE;
    direct_conj          = 1'b0;
    direct_write         = 1'b0;
    direct_write_address = BASE_YC + {3'd0, i};
    direct_write_data    = s_value;
    recip_start          = 1'b0;
    case (state)
      ST_LAMBDA: begin
        direct_dest = DEST_LAMBDA;
      end
      ST_PIVOT_INIT: begin
        direct_read         = 1'b1;
        direct_upper        = 1'b0;
        direct_read_address = gram_base(j);
        direct_dest         = DEST_S_INT;
        token_kind          = KIND_LAMBDA;
      end
      ST_CHAIN: begin
        if ((k != k_end) && (gap == 3'd0)) begin
          token_kind = (phase == PH_ROW) ? KIND_ROW : KIND_CMS;
        end
      end
      ST_PIVOT: begin
        recip_start = !s_value[31] && (s_value[30:23] != 8'd0);
      end
      ST_RECIP: begin
        direct_write         = recip_done;
        direct_write_address = BASE_DR + {3'd0, j};
        direct_write_data    = {recip_y, s_value[31:0]};
      end
      ST_COLUMN_INIT: begin
        direct_read         = 1'b1;
        direct_upper        = 1'b0;
        direct_read_address = gram_base(j) + {3'd0, i - j};
        direct_dest         = DEST_S_INT;
        direct_conj         = 1'b1;
      end
      ST_SCALE: begin
        token_kind = KIND_SCALE_L;
      end
      ST_FORWARD_INIT: begin
        direct_read         = 1'b1;
        direct_upper        = 1'b0;
        direct_read_address = BASE_R_ENTRY + {3'd0, i};
        direct_dest         = DEST_S_INT;
      end
      ST_STORE: begin
        direct_write = 1'b1;
      end
      ST_BACKWARD_INIT: begin
        direct_read         = 1'b1;
        direct_read_address = BASE_YC + {3'd0, i};
        direct_dest         = DEST_S;
      end
      ST_BACKWARD_RECIP: begin
        direct_read         = 1'b1;
        direct_read_address = BASE_DR + {3'd0, i};
        direct_dest         = DEST_RECIP;
        token_kind          = KIND_SCALE_S;
      end
      ST_FILL_INIT: begin
        direct_read         = table_number < 3'd3;
        direct_read_address = BASE_YC + {3'd0, fill_constant};
        direct_dest         = direct_read ? DEST_S : DEST_NONE;
      end
      ST_FILL_X: begin
        direct_read         = 1'b1;
        direct_read_address = BASE_YC + {3'd0, fill_linear};
        direct_dest         = DEST_X;
      end
      ST_FILL_Y: begin
        direct_read         = 1'b1;
        direct_read_address = BASE_YC + {3'd0, fill_square};
        direct_dest         = DEST_Y;
      end
      ST_FILL: begin
        if ((fill_count != 7'd64) && (gap == 3'd0)) begin
          token_kind = KIND_FILL;
        end
      end
      default: begin
      end
    endcase
  end

  // token delay line
  always_ff @(posedge clk) begin
    if (rst) begin
      kind_at <= '0;
    end else begin
      kind_at <= {kind_at[LAST_SLOT-1:1], token_kind};
    end
    first_at <= {first_at[CHAIN_LAST-1:1], token_first};
    last_at  <= {last_at[CHAIN_LAST-1:1], token_last};
  end

  always_ff @(posedge clk) begin
    if (token_kind != KIND_NONE) begin
      y_address <= token_y;
    end
  end

  // read port: the token reads X in its issue cycle and Y in the next
  always_comb begin
    read_enable  = 1'b0;
    read_upper   = 1'b1;
    read_address = token_x;
    read_dest    = DEST_NONE;
    read_conj    = token_conj;
    if ((token_kind == KIND_CMS) || (token_kind == KIND_ROW)) begin
      read_enable = 1'b1;
      read_dest   = DEST_X;
    end else if ((kind_at[1] == KIND_CMS) || (kind_at[1] == KIND_ROW)) begin
      read_enable  = 1'b1;
      read_address = y_address;
      read_dest    = DEST_Y;
      read_conj    = 1'b0;
    end else begin
      read_enable  = direct_read;
      read_upper   = direct_upper;
      read_address = direct_read_address;
      read_dest    = direct_dest;
      read_conj    = direct_conj;
    end
  end

  // the request is registered once so that the macro address flops see no address arithmetic
  always_ff @(posedge clk) begin
    if (rst) begin
      request_enable <= 1'b0;
      gram_ren       <= 2'b00;
      gram_raddr     <= '0;
      dest_1         <= DEST_NONE;
      dest_2         <= DEST_NONE;
      dest_3         <= DEST_NONE;
      dest_4         <= DEST_NONE;
      dest_5         <= DEST_NONE;
    end else begin
      request_enable <= read_enable;
      gram_ren[0]    <= request_enable && !request_address[0];
      gram_ren[1]    <= request_enable && request_address[0];
      dest_1         <= read_dest;
      dest_2         <= dest_1;
      dest_3         <= dest_2;
      dest_4         <= dest_3;
      dest_5         <= dest_4;
      if (request_enable) begin
        gram_raddr[0] <= {request_upper, request_address[6:1]};
        gram_raddr[1] <= {request_upper, request_address[6:1]};
      end
    end
    if (read_enable) begin
      request_upper   <= read_upper;
      request_address <= read_address;
    end
    conj_1 <= read_conj;
    conj_2 <= conj_1;
    conj_3 <= conj_2;
    conj_4 <= conj_3;
    conj_5 <= conj_4;
    bank_3 <= gram_ren[1];
  end

  // macro output registered before any logic
  logic read_data_clk;

  dpd_clock_gate u_read_data_gate (
    .clk     (clk),
    .en      (dest_3 != DEST_NONE),
    .test_en (test_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= bank_3 ? gram_rdata[1] : gram_rdata[0];
  end

  // integer to float for Gram words and lambda
  assign convert_real_in = (dest_4 == DEST_LAMBDA) ? {1'b0, cfg_lambda} : {read_data[31], read_data[31:0]};
  assign convert_imag_in = {read_data[63], read_data[63:32]};

  dpd_fp_from_int u_convert_real (
    .clk   (clk),
    .value (convert_real_in),
    .y     (convert_real)
  );

  dpd_fp_from_int u_convert_imag (
    .clk   (clk),
    .value (convert_imag_in),
    .y     (convert_imag)
  );

  // multiplier operands
  // The operand selects are decoded from the token line one cycle ahead and registered, because the decode of five
  // token slots fans out to 64 multiplexers.
  localparam int A_X_RE = 0;
  localparam int A_X_IM = 1;
  localparam int A_Y_RE = 2;
  localparam int A_Y_IM = 3;
  localparam int A_S_RE = 4;
  localparam int A_S_IM = 5;
  localparam int B_Y_RE = 0;
  localparam int B_Y_IM = 1;
  localparam int B_A    = 2;
  localparam int B_B    = 3;
  localparam int B_R    = 4;

  logic [5:0] mul_a_next;
  logic [4:0] mul_b_next;
  logic [5:0] mul_a_select;
  logic [4:0] mul_b_select;

  always_comb begin
    mul_a_next = 6'd0;
    mul_b_next = 5'd0;
    case (kind_at[MUL_SLOT-1])
      KIND_CMS, KIND_ROW: begin
        mul_a_next[A_X_RE] = 1'b1;
        mul_b_next[B_Y_RE] = 1'b1;
      end
      KIND_FILL: begin
        mul_a_next[A_X_RE] = 1'b1;
        mul_b_next[B_A]    = 1'b1;
      end
      KIND_SCALE_L, KIND_SCALE_S: begin
        mul_a_next[A_S_RE] = 1'b1;
        mul_b_next[B_R]    = 1'b1;
      end
      default: begin
      end
    endcase
    case (kind_at[MUL_SLOT])
      KIND_CMS: begin
        mul_a_next = 6'd0;
        mul_b_next = 5'd0;
        mul_a_next[A_X_RE] = 1'b1;
        mul_b_next[B_Y_IM] = 1'b1;
      end
      KIND_ROW: begin
        mul_a_next = 6'd0;
        mul_b_next = 5'd0;
        mul_a_next[A_X_IM] = 1'b1;
        mul_b_next[B_Y_RE] = 1'b1;
      end
      KIND_FILL: begin
        mul_a_next = 6'd0;
        mul_b_next = 5'd0;
        mul_a_next[A_X_IM] = 1'b1;
        mul_b_next[B_A]    = 1'b1;
      end
      KIND_SCALE_L, KIND_SCALE_S: begin
        mul_a_next = 6'd0;
        mul_b_next = 5'd0;
        mul_a_next[A_S_IM] = 1'b1;
        mul_b_next[B_R]    = 1'b1;
      end
      default: begin
      end
    endcase
    case (kind_at[MUL_SLOT+ADD_LATENCY-1])
      KIND_CMS: begin
        mul_a_next = 6'd0;
        mul_b_next = 5'd0;
        mul_a_next[A_X_IM] = 1'b1;
        mul_b_next[B_Y_IM] = 1'b1;
      end
      KIND_FILL: begin
        mul_a_next = 6'd0;
        mul_b_next = 5'd0;
        mul_a_next[A_Y_RE] = 1'b1;
        mul_b_next[B_B]    = 1'b1;
      end
      default: begin
      end
    endcase
    if (kind_at[MUL_SLOT+ADD_LATENCY] == KIND_CMS) begin
      mul_a_next = 6'd0;
      mul_b_next = 5'd0;
      mul_a_next[A_X_IM] = 1'b1;
      mul_b_next[B_Y_RE] = 1'b1;
    end
    if (kind_at[FILL_MUL_LAST-1] == KIND_FILL) begin
      mul_a_next = 6'd0;
      mul_b_next = 5'd0;
      mul_a_next[A_Y_IM] = 1'b1;
      mul_b_next[B_B]    = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_a_select <= 6'd0;
      mul_b_select <= 5'd0;
    end else begin
      mul_a_select <= mul_a_next;
      mul_b_select <= mul_b_next;
    end
  end

  always_comb begin
    mul_a = ({32{mul_a_select[A_X_RE]}} & x_operand[31:0]) | ({32{mul_a_select[A_X_IM]}} & x_operand[63:32])
          | ({32{mul_a_select[A_Y_RE]}} & y_operand[31:0]) | ({32{mul_a_select[A_Y_IM]}} & y_operand[63:32])
          | ({32{mul_a_select[A_S_RE]}} & s_value[31:0]) | ({32{mul_a_select[A_S_IM]}} & s_value[63:32]);
    mul_b = ({32{mul_b_select[B_Y_RE]}} & y_operand[31:0]) | ({32{mul_b_select[B_Y_IM]}} & y_operand[63:32])
          | ({32{mul_b_select[B_A]}} & a_value) | ({32{mul_b_select[B_B]}} & b_value)
          | ({32{mul_b_select[B_R]}} & recip_value);
  end

  dpd_fp_mul u_mul (
    .clk (clk),
    .a   (mul_a),
    .b   (mul_b),
    .y   (mul_y)
  );

  // adder operands: s - p1 + p2 for the real part, s - p3 - p4 for the imaginary part
  always_comb begin
    add_a        = add_y;
    add_b        = mul_y;
    add_subtract = 1'b0;
    case (kind_at[ADD_SLOT])
      KIND_CMS: begin
        add_a        = first_at[ADD_SLOT] ? s_value[31:0] : add_y;
        add_subtract = 1'b1;
      end
      KIND_FILL: begin
        add_a = s_value[31:0];
      end
      KIND_LAMBDA: begin
        add_a = s_value[31:0];
        add_b = lambda_value;
      end
      default: begin
      end
    endcase
    case (kind_at[ADD_SLOT+1])
      KIND_CMS: begin
        add_a        = first_at[ADD_SLOT+1] ? s_value[63:32] : add_y;
        add_subtract = 1'b1;
      end
      KIND_FILL: begin
        add_a = s_value[63:32];
      end
      default: begin
      end
    endcase
    if (kind_at[ADD_SLOT+ADD_LATENCY+1] == KIND_CMS) begin
      add_subtract = 1'b1;
    end
    if (kind_at[FILL_ADD_LAST] == KIND_FILL) begin
      add_a = fill_hold;
    end
  end

  dpd_fp_add u_add (
    .clk      (clk),
    .a        (add_a),
    .b        (add_b),
    .subtract (add_subtract),
    .y        (add_y)
  );

  dpd_fp_recip u_recip (
    .clk   (clk),
    .rst   (rst),
    .start (recip_start),
    .d     (s_value[30:0]),
    .done  (recip_done),
    .y     (recip_y)
  );

  dpd_fp_to_gain u_to_gain (
    .a    (result_value),
    .gain (gain_y)
  );

  // operand registers
  logic x_operand_clk;
  logic y_operand_clk;

  dpd_clock_gate u_x_operand_gate (
    .clk     (clk),
    .en      (dest_4 == DEST_X),
    .test_en (test_en),
    .gclk    (x_operand_clk)
  );

  dpd_clock_gate u_y_operand_gate (
    .clk     (clk),
    .en      (dest_4 == DEST_Y),
    .test_en (test_en),
    .gclk    (y_operand_clk)
  );

  always_ff @(posedge x_operand_clk) begin
    x_operand[31:0]  <= read_data[31:0];
    x_operand[63:32] <= conj_4 ? negate(read_data[63:32]) : read_data[63:32];
  end

  always_ff @(posedge y_operand_clk) begin
    y_operand <= read_data;
  end

  always_ff @(posedge clk) begin
    if (dest_4 == DEST_RECIP) begin
      recip_value <= read_data[63:32];
    end else if ((state == ST_RECIP) && recip_done) begin
      recip_value <= recip_y;
    end
    if (dest_5 == DEST_LAMBDA) begin
      lambda_value <= convert_real;
    end

    // chain state
    if (dest_4 == DEST_S) begin
      s_value <= read_data;
    end else if (dest_5 == DEST_S_INT) begin
      s_value[31:0]  <= convert_real;
      s_value[63:32] <= conj_5 ? negate(convert_imag) : convert_imag;
    end else if ((state == ST_FILL_INIT) && (table_number >= 3'd3)) begin
      s_value <= 64'd0;
    end
    if ((kind_at[RESULT_SLOT] == KIND_CMS) && last_at[RESULT_SLOT]) begin
      s_value[31:0] <= add_y;
    end
    if ((kind_at[CHAIN_LAST] == KIND_CMS) && last_at[CHAIN_LAST]) begin
      s_value[63:32] <= add_y;
    end
    if (kind_at[ADD_SLOT+ADD_LATENCY] == KIND_LAMBDA) begin
      s_value[31:0] <= add_y;
    end
    if (kind_at[ADD_SLOT] == KIND_SCALE_S) begin
      s_value[31:0] <= mul_y;
    end
    if (kind_at[ADD_SLOT+1] == KIND_SCALE_S) begin
      s_value[63:32] <= mul_y;
    end

    // real half of a product pair waits for the imaginary half
    if (kind_at[ADD_SLOT] != KIND_NONE) begin
      hold_value <= mul_y;
    end

    // fill results are registered before conversion to gains
    if (kind_at[FILL_HOLD_SLOT] == KIND_FILL) begin
      fill_hold <= add_y;
    end
    if ((kind_at[RESULT_SLOT] == KIND_FILL) || (kind_at[FILL_IMAG_SLOT] == KIND_FILL)) begin
      result_value <= add_y;
    end
    if (kind_at[RESULT_SLOT+1] == KIND_FILL) begin
      gain_real <= gain_y;
    end
  end

  // fill gains: a = (2 idx + 1) 2^(s3 - 7), b = (2 idx + 1)^2 2^(s5 - 14)
  logic [6:0]  a_odd;
  logic [6:0]  b_odd;
  logic [13:0] b_square;

  assign a_odd = {a_index, 1'b1};
  assign b_odd = {b_index, 1'b1};

  always_ff @(posedge clk) begin
    if (state == ST_FILL_INIT) begin
      a_index <= 6'd0;
      b_index <= 6'd0;
    end else begin
      if (kind_at[MUL_SLOT-1] == KIND_FILL) begin
        a_value <= small_float({7'd0, a_odd}, 8'd121 + {5'd0, cfg_shift3});
        a_index <= a_index + 6'd1;
      end
      if (kind_at[MUL_SLOT+ADD_LATENCY-2] == KIND_FILL) begin
        b_square <= b_odd * b_odd;
        b_index  <= b_index + 6'd1;
      end
      if (kind_at[MUL_SLOT+ADD_LATENCY-1] == KIND_FILL) begin
        b_value <= small_float(b_square, 8'd114 + {5'd0, cfg_shift5});
      end
    end
  end

  // scratch writes
  always_comb begin
    write_enable  = direct_write;
    write_address = direct_write_address;
    write_data    = direct_write_data;
    if (kind_at[ADD_SLOT+1] == KIND_ROW) begin
      write_enable  = 1'b1;
      write_address = BASE_W + {3'd0, row_write};
      write_data    = {negate(mul_y), hold_value};
    end else if (kind_at[ADD_SLOT+1] == KIND_SCALE_L) begin
      write_enable  = 1'b1;
      write_address = tri_base(i) + {3'd0, j};
      write_data    = {mul_y, hold_value};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_wen <= 2'b00;
    end else begin
      gram_wen[0] <= write_enable && !write_address[0];
      gram_wen[1] <= write_enable && write_address[0];
    end
  end

  // write address and data, the gate open in reset too
  logic gram_write_clk;

  dpd_clock_gate u_gram_write_gate (
    .clk     (clk),
    .en      (rst || write_enable),
    .test_en (test_en),
    .gclk    (gram_write_clk)
  );

  always_ff @(posedge gram_write_clk) begin
    if (rst) begin
      gram_waddr <= '0;
      gram_wdata <= '0;
    end else begin
      gram_waddr[0] <= {1'b1, write_address[6:1]};
      gram_waddr[1] <= {1'b1, write_address[6:1]};
      gram_wdata[0] <= write_data;
      gram_wdata[1] <= write_data;
    end
  end

  // only fill tokens act beyond the chain result slots
  always_comb begin
    pipe_busy = (dest_1 != DEST_NONE) || (dest_2 != DEST_NONE) || (dest_3 != DEST_NONE) || (dest_4 != DEST_NONE) || (dest_5 != DEST_NONE);
    for (int s = 1; s <= LAST_SLOT; s++) begin
      if ((kind_at[s] == KIND_FILL) || ((s <= CHAIN_LAST) && (kind_at[s] != KIND_NONE))) begin
        pipe_busy = 1'b1;
      end
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= ST_IDLE;
      resume     <= ST_IDLE;
      phase      <= PH_ROW;
      solve_done <= 1'b0;
      solve_fail <= 1'b0;
      fill_done  <= 1'b0;
      filling    <= 1'b0;
      j          <= 4'd0;
      i          <= 4'd0;
      k          <= 4'd0;
      gap        <= 3'd0;
      row_write  <= 4'd0;
    end else begin
      solve_done <= 1'b0;
      solve_fail <= 1'b0;
      fill_done  <= 1'b0;
      if (kind_at[ADD_SLOT+1] == KIND_ROW) begin
        row_write <= row_write + 4'd1;
      end
      case (state)
        ST_IDLE: begin
          if (solve_start) begin
            state <= ST_LAMBDA;
          end else if (fill_start) begin
            state        <= ST_FILL_INIT;
            filling      <= 1'b1;
            page         <= fill_page;
            table_number <= 3'd0;
          end
        end
        ST_LAMBDA: begin
          j      <= 4'd0;
          state  <= ST_WAIT;
          resume <= ST_PIVOT_INIT;
        end
        ST_PIVOT_INIT: begin
          phase     <= PH_ROW;
          k         <= 4'd0;
          gap       <= 3'd0;
          row_write <= 4'd0;
          state     <= ST_WAIT;
          resume    <= (j == 4'd0) ? ST_PIVOT : ST_CHAIN;
        end
        ST_CHAIN: begin
          if (k == k_end) begin
            state  <= ST_WAIT;
            resume <= ST_CHAIN_END;
          end else if (gap == 3'd0) begin
            k   <= k + 4'd1;
            gap <= (phase == PH_ROW) ? 3'(ROW_PERIOD - 1) : 3'(CHAIN_PERIOD - 1);
          end else begin
            gap <= gap - 3'd1;
          end
        end
        ST_WAIT: begin
          if (!pipe_busy) begin
            state <= resume;
          end
        end
        ST_CHAIN_END: begin
          case (phase)
            PH_ROW: begin
              phase <= PH_PIVOT;
              k     <= 4'd0;
              gap   <= 3'd0;
              state <= ST_CHAIN;
            end
            PH_PIVOT: begin
              state <= ST_PIVOT;
            end
            PH_COLUMN: begin
              state <= ST_SCALE;
            end
            default: begin
              state <= ST_STORE;
            end
          endcase
        end
        ST_PIVOT: begin
          if (s_value[31] || (s_value[30:23] == 8'd0)) begin
            state <= ST_FAIL;
          end else begin
            state <= ST_RECIP;
          end
        end
        ST_RECIP: begin
          if (recip_done) begin
            if (j == 4'd12) begin
              i     <= 4'd0;
              state <= ST_FORWARD_INIT;
            end else begin
              i     <= j + 4'd1;
              state <= ST_COLUMN_INIT;
            end
          end
        end
        ST_COLUMN_INIT: begin
          phase <= PH_COLUMN;
          k     <= 4'd0;
          gap   <= 3'd0;
          state <= ST_CHAIN;
        end
        ST_SCALE: begin
          state  <= ST_WAIT;
          resume <= ST_COLUMN_NEXT;
        end
        ST_COLUMN_NEXT: begin
          if (i == 4'd12) begin
            j     <= j + 4'd1;
            state <= ST_PIVOT_INIT;
          end else begin
            i     <= i + 4'd1;
            state <= ST_COLUMN_INIT;
          end
        end
        ST_FORWARD_INIT: begin
          phase <= PH_FORWARD;
          k     <= 4'd0;
          gap   <= 3'd0;
          state <= ST_CHAIN;
        end
        ST_STORE: begin
          if (phase == PH_FORWARD) begin
            if (i == 4'd12) begin
              state <= ST_BACKWARD_INIT;
            end else begin
              i     <= i + 4'd1;
              state <= ST_FORWARD_INIT;
            end
          end else if (i == 4'd0) begin
            state <= ST_DONE;
          end else begin
            i     <= i - 4'd1;
            state <= ST_BACKWARD_INIT;
          end
        end
        ST_BACKWARD_INIT: begin
          state <= ST_BACKWARD_RECIP;
        end
        ST_BACKWARD_RECIP: begin
          phase  <= PH_BACKWARD;
          k      <= i + 4'd1;
          gap    <= 3'd0;
          state  <= ST_WAIT;
          resume <= ST_CHAIN;
        end
        ST_DONE: begin
          solve_done <= 1'b1;
          state      <= ST_IDLE;
        end
        ST_FAIL: begin
          solve_fail <= 1'b1;
          state      <= ST_IDLE;
        end
        ST_FILL_INIT: begin
          state <= ST_FILL_X;
        end
        ST_FILL_X: begin
          state <= ST_FILL_Y;
        end
        ST_FILL_Y: begin
          fill_count <= 7'd0;
          gap        <= 3'd0;
          state      <= ST_WAIT;
          resume     <= ST_FILL;
        end
        ST_FILL: begin
          if (fill_count == 7'd64) begin
            state  <= ST_WAIT;
            resume <= ST_FILL_NEXT;
          end else if (gap == 3'd0) begin
            fill_count <= fill_count + 7'd1;
            gap        <= 3'(FILL_PERIOD - 1);
          end else begin
            gap <= gap - 3'd1;
          end
        end
        ST_FILL_NEXT: begin
          if (table_number == 3'd4) begin
            state <= ST_FILL_DONE;
          end else begin
            table_number <= table_number + 3'd1;
            state        <= ST_FILL_INIT;
          end
        end
        ST_FILL_DONE: begin
          fill_done <= 1'b1;
          filling   <= 1'b0;
          state     <= ST_IDLE;
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // table write port, shared by the fill and host writes
  logic [6:0]  table_address;
  logic [23:0] table_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      gt_wen          <= 5'd0;
      table_address   <= 7'd0;
      table_data      <= 24'd0;
      host_wr_done    <= 1'b0;
      host_wr_refused <= 1'b0;
      write_index     <= 6'd0;
    end else begin
      gt_wen          <= 5'd0;
      host_wr_done    <= 1'b0;
      host_wr_refused <= 1'b0;
      if (state == ST_FILL_INIT) begin
        write_index <= 6'd0;
      end
      if (kind_at[LAST_SLOT] == KIND_FILL) begin
        gt_wen[table_number] <= 1'b1;
        table_address        <= {page, write_index};
        table_data           <= {gain_y, gain_real};
        write_index          <= write_index + 6'd1;
      end else if (host_wr_req && !host_wr_done) begin
        host_wr_done <= 1'b1;
        if (filling || fill_start) begin
          host_wr_refused <= 1'b1;
        end else begin
          gt_wen[host_wr_table] <= 1'b1;
          table_address         <= {host_wr_page, host_wr_entry};
          table_data            <= host_wr_data;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      gt_waddr[t] = table_address;
      gt_wdata[t] = table_data;
    end
  end

endmodule
