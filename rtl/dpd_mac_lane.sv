module dpd_mac_lane #(
  parameter int LANES     = 2,
  parameter int LANE      = 0,
  parameter int STAGES    = LANES == 3 ? 7 : 6,
  parameter int SLOT_BITS = LANES == 1 ? 7 : 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   run,
  input  logic                   vector,
  input  logic                   last,
  input  logic [447:0]           values,
  input  logic [STAGES-1:0]      stage_valid,
  input  logic [STAGES-1:0]      stage_vector,
  input  logic [STAGES-2:0]      stage_clear,
  input  logic [STAGES-1:0][SLOT_BITS-1:0] stage_slot,
  input  logic [1:0][63:0]       bank_rdata,
  output logic                   rd_en,
  output logic                   rd_bank,
  output logic [5:0]             rd_word,
  output logic                   wr_en,
  output logic                   wr_bank,
  output logic [5:0]             wr_word,
  output logic [63:0]            wr_data
);

  // entry share of this lane
  // at three lanes, lanes 0 and 2 own the first 35 entries of bank 0 and bank 1, and lane 1 takes the rest of both
  localparam int SLOTS = (104 + LANES - 1) / LANES;
  localparam bit SPLIT = LANES == 3 && LANE == 1;
  localparam int FIRST = SPLIT ? 2 * SLOTS : (LANES == 3 && LANE == 2 ? 1 : LANE);
  localparam int STEP  = LANES == 1 || SPLIT ? 1 : 2;
  localparam int COUNT = SPLIT ? 104 - 2 * SLOTS : SLOTS;
  localparam bit FIRST_BANK = FIRST % 2 == 1;

  // the split lane runs one stage late, so its bank ports alternate with those of the other lanes
  localparam int LAG = SPLIT ? 1 : 0;
  localparam int REQUEST    = 2 + LAG;
  localparam int ACCUMULATE = 4 + LAG;
  localparam int WRITE      = 5 + LAG;

  // position of an entry: row i and column j, column 13 for the target
  function automatic logic [7:0] entry_position(input int entry);
    int remaining;
    remaining = entry;
    for (int row = 0; row < 13; row++) begin
      if (remaining < 13 - row) begin
        return {4'(row), 4'(row + remaining)};
      end
      remaining = remaining - (13 - row);
    end
    return {4'(remaining), 4'd13};
  endfunction

  function automatic logic [7:0] next_position(input logic [7:0] position);
    logic [3:0] row;
    logic [3:0] column;
    row    = position[7:4];
    column = position[3:0];
    if (column == 4'd13) begin
      return {row + 4'd1, 4'd13};
    end
    if (column != 4'd12) begin
      return {row, column + 4'd1};
    end
    if (row != 4'd12) begin
      return {row + 4'd1, row + 4'd1};
    end
    return {4'd0, 4'd13};
  endfunction

  function automatic logic [6:0] entry_of(input logic [SLOT_BITS-1:0] slot);
    if (STEP == 1) begin
      return 7'(FIRST) + 7'(slot);
    end
    return 7'(FIRST) + {slot[5:0], 1'b0};
  endfunction

  function automatic logic bank_of(input logic slot_lsb);
    if (STEP == 1) begin
      return slot_lsb ^ FIRST_BANK;
    end
    return FIRST_BANK;
  endfunction

  function automatic logic slot_used(input logic [SLOT_BITS-1:0] slot);
    if (SPLIT) begin
      return slot < SLOT_BITS'(COUNT);
    end
    return 1'b1;
  endfunction

  localparam logic [7:0] FIRST_POSITION = entry_position(FIRST);

  // entry walk, restarted after the last cycle of each vector pair
  logic [7:0] position;
  logic [7:0] position_after;

  assign position_after = STEP == 1 ? next_position(position) : next_position(next_position(position));

  always_ff @(posedge clk) begin
    if (rst || (run && last)) begin
      position <= FIRST_POSITION;
    end else if (run && vector) begin
      position <= position_after;
    end
  end

  // operand selection
  logic [15:0][31:0] value_table;
  logic [31:0]       op_a;
  logic [31:0]       op_b;

  assign value_table = {64'd0, values};

  always_ff @(posedge clk) begin
    op_a <= value_table[position[7:4]];
    op_b <= value_table[position[3:0]];
  end

  logic [31:0] issue_a;
  logic [31:0] issue_b;

  if (SPLIT) begin : g_lag
    always_ff @(posedge clk) begin
      issue_a <= op_a;
      issue_b <= op_b;
    end
  end else begin : g_direct
    assign issue_a = op_a;
    assign issue_b = op_b;
  end

  // the accumulator is read once, with the first vector of the pair
  logic [6:0] request_entry;

  assign request_entry = entry_of(stage_slot[REQUEST]);
  assign rd_en         = stage_valid[REQUEST] && !stage_vector[REQUEST] && !stage_clear[REQUEST] && slot_used(stage_slot[REQUEST]);
  assign rd_bank       = request_entry[0];
  assign rd_word       = request_entry[6:1];

  // products conj(a) * b, each split into partial products by three slices of b, then summed
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [6:0]  b_re_low;
  logic signed [5:0]  b_re_middle;
  logic signed [4:0]  b_re_high;
  logic signed [6:0]  b_im_low;
  logic signed [5:0]  b_im_middle;
  logic signed [4:0]  b_im_high;
  logic signed [22:0] rr_low;
  logic signed [21:0] rr_middle;
  logic signed [20:0] rr_high;
  logic signed [22:0] ii_low;
  logic signed [21:0] ii_middle;
  logic signed [20:0] ii_high;
  logic signed [22:0] ri_low;
  logic signed [21:0] ri_middle;
  logic signed [20:0] ri_high;
  logic signed [22:0] ir_low;
  logic signed [21:0] ir_middle;
  logic signed [20:0] ir_high;
  logic signed [31:0] rr_product;
  logic signed [31:0] ii_product;
  logic signed [31:0] ri_product;
  logic signed [31:0] ir_product;

  assign a_re        = issue_a[15:0];
  assign a_im        = issue_a[31:16];
  assign b_re_low    = {1'b0, issue_b[5:0]};
  assign b_re_middle = {1'b0, issue_b[10:6]};
  assign b_re_high   = issue_b[15:11];
  assign b_im_low    = {1'b0, issue_b[21:16]};
  assign b_im_middle = {1'b0, issue_b[26:22]};
  assign b_im_high   = issue_b[31:27];

  always_ff @(posedge clk) begin
    rr_low     <= a_re * b_re_low;
    rr_middle  <= a_re * b_re_middle;
    rr_high    <= a_re * b_re_high;
    ii_low     <= a_im * b_im_low;
    ii_middle  <= a_im * b_im_middle;
    ii_high    <= a_im * b_im_high;
    ri_low     <= a_re * b_im_low;
    ri_middle  <= a_re * b_im_middle;
    ri_high    <= a_re * b_im_high;
    ir_low     <= a_im * b_re_low;
    ir_middle  <= a_im * b_re_middle;
    ir_high    <= a_im * b_re_high;
    rr_product <= 32'(rr_low) + (32'(rr_middle) <<< 6) + (32'(rr_high) <<< 11);
    ii_product <= 32'(ii_low) + (32'(ii_middle) <<< 6) + (32'(ii_high) <<< 11);
    ri_product <= 32'(ri_low) + (32'(ri_middle) <<< 6) + (32'(ri_high) <<< 11);
    ir_product <= 32'(ir_low) + (32'(ir_middle) <<< 6) + (32'(ir_high) <<< 11);
  end

  // scaled products
  logic signed [19:0] pair_re;
  logic signed [19:0] pair_im;

  always_ff @(posedge clk) begin
    pair_re <= 20'((33'(rr_product) + 33'(ii_product)) >>> 13);
    pair_im <= 20'((33'(ri_product) - 33'(ir_product)) >>> 13);
  end

  // accumulate
  // The first vector of the pair adds its product to the accumulator that it read, and the second adds its own to
  // that sum in the next cycle. Each pair adds at most 2^19 and a sequence makes at most 2,044 updates, so an
  // accumulator stays below 2^30 and needs no saturation.
  logic        accumulate_bank;
  logic [63:0] base;
  logic [63:0] start;
  logic [31:0] sum_re;
  logic [31:0] sum_im;

  assign accumulate_bank = bank_of(stage_slot[ACCUMULATE][0]);
  assign base            = stage_clear[ACCUMULATE] ? 64'd0 : bank_rdata[accumulate_bank];
  assign start           = stage_vector[ACCUMULATE] ? wr_data : base;
  assign sum_re          = start[31:0] + 32'(pair_re);
  assign sum_im          = start[63:32] + 32'(pair_im);

  always_ff @(posedge clk) begin
    wr_data <= {sum_im, sum_re};
  end

  logic [6:0] write_entry;

  assign write_entry = entry_of(stage_slot[WRITE]);
  assign wr_en       = stage_valid[WRITE] && stage_vector[WRITE] && slot_used(stage_slot[WRITE]);
  assign wr_bank     = write_entry[0];
  assign wr_word     = write_entry[6:1];

endmodule
