module dpd_adapt_feed #(
  parameter int LANES     = 2,
  parameter int STAGES    = LANES == 3 ? 7 : 6,
  parameter int SLOT_BITS = LANES == 1 ? 7 : 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              acc_start,
  input  logic              acc_first,
  input  logic [9:0]        vectors_written,
  output logic [9:0]        vectors_read,
  output logic              feed_ren,
  output logic              feed_rbuffer,
  output logic [5:0]        feed_raddr,
  input  logic [1:0][255:0] buffer_rdata,
  output logic              lane_run,
  output logic              lane_vector,
  output logic              lane_last,
  output logic [447:0]      lane_values,
  output logic [STAGES-1:0] stage_valid,
  output logic [STAGES-1:0] stage_vector,
  output logic [STAGES-2:0] stage_clear,
  output logic [STAGES-1:0][SLOT_BITS-1:0] stage_slot,
  output logic              busy,
  output logic              finished
);

  localparam int SLOTS = (104 + LANES - 1) / LANES;
  localparam logic [SLOT_BITS:0] LAST_CYCLE = (SLOT_BITS + 1)'(2 * SLOTS - 1);
  localparam logic [8:0] PAIRS = 9'd511;

  // basis buffer reads, four words a vector pair
  logic       reading;
  logic [1:0] read_word;
  logic [8:0] pairs_read;
  logic       staging_busy;
  logic       staged;
  logic       land_valid;
  logic [1:0] land_word;
  logic       land_buffer;
  logic       read_start;
  logic       take;
  logic       run;
  logic [SLOT_BITS:0] cycle;
  logic [8:0] pairs_taken;
  logic       first;
  logic       clear;

  assign vectors_read = {pairs_read, 1'b0};
  assign read_start   = !staging_busy && pairs_read != PAIRS && vectors_written >= {pairs_read, 1'b0} + 10'd2;
  assign feed_ren     = reading;
  assign feed_rbuffer = pairs_read[4];
  assign feed_raddr   = {pairs_read[3:0], read_word};

  always_ff @(posedge clk) begin
    if (rst || acc_start) begin
      reading      <= 1'b0;
      read_word    <= 2'd0;
      pairs_read   <= 9'd0;
      staging_busy <= 1'b0;
      staged       <= 1'b0;
      land_valid   <= 1'b0;
    end else begin
      if (read_start) begin
        reading      <= 1'b1;
        staging_busy <= 1'b1;
      end else if (take) begin
        staging_busy <= 1'b0;
      end
      if (reading) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          reading    <= 1'b0;
          pairs_read <= pairs_read + 9'd1;
        end
      end
      land_valid <= reading;
      if (land_valid && land_word == 2'd3) begin
        staged <= 1'b1;
      end else if (take) begin
        staged <= 1'b0;
      end
    end
  end

  // staging and working registers, one vector is 14 values of 32 bits
  logic [1:0][447:0] staging;
  logic [1:0][447:0] working;
  logic              working_clk;

  always_ff @(posedge clk) begin
    land_word   <= read_word;
    land_buffer <= pairs_read[4];
  end

  // staging words, 256 and 192 bits of each vector
  for (genvar vector = 0; vector < 2; vector++) begin : g_staging
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low;
    logic [191:0] high;

    dpd_clock_gate u_low_gate (
      .clk     (clk),
      .en      (land_valid && land_word == 2'(2 * vector)),
      .test_en (test_en),
      .gclk    (low_clk)
    );

    dpd_clock_gate u_high_gate (
      .clk     (clk),
      .en      (land_valid && land_word == 2'(2 * vector + 1)),
      .test_en (test_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= buffer_rdata[land_buffer];
    end

    always_ff @(posedge high_clk) begin
      high <= buffer_rdata[land_buffer][191:0];
    end

    assign staging[vector] = {high, low};
  end

  dpd_clock_gate u_working_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (working_clk)
  );

  always_ff @(posedge working_clk) begin
    working <= staging;
  end

  // pair timing, the next pair is taken in the last cycle of the current one
  assign take = staged && (!run || cycle == LAST_CYCLE);

  always_ff @(posedge clk) begin
    if (rst || acc_start) begin
      run         <= 1'b0;
      cycle       <= '0;
      pairs_taken <= 9'd0;
      clear       <= 1'b0;
      finished    <= 1'b0;
    end else if (take) begin
      run         <= 1'b1;
      cycle       <= '0;
      pairs_taken <= pairs_taken + 9'd1;
      clear       <= first && pairs_taken == 9'd0;
    end else if (run) begin
      if (cycle == LAST_CYCLE) begin
        run      <= 1'b0;
        finished <= pairs_taken == PAIRS;
      end else begin
        cycle <= cycle + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_start) begin
      first <= acc_first;
    end
  end

  // copies of the vector bit, one for each value, so that no single flop selects all 448 bits
  logic [13:0] value_select;

  always_ff @(posedge clk) begin
    if (rst || acc_start || take) begin
      value_select <= 14'd0;
    end else if (run && cycle != LAST_CYCLE) begin
      value_select <= {14{!cycle[0]}};
    end
  end

  assign lane_run    = run;
  assign lane_vector = cycle[0];
  assign lane_last   = cycle == LAST_CYCLE;

  for (genvar value = 0; value < 14; value++) begin : g_value
    assign lane_values[32*value +: 32] = value_select[value] ? working[1][32*value +: 32] : working[0][32*value +: 32];
  end

  // lane pipeline tags, stage 0 is the operand selection
  logic [STAGES-1:1]                valid_pipe;
  logic [STAGES-1:1]                vector_pipe;
  logic [STAGES-2:1]                clear_pipe;
  logic [STAGES-1:1][SLOT_BITS-1:0] slot_pipe;

  assign stage_valid  = {valid_pipe, run};
  assign stage_vector = {vector_pipe, cycle[0]};
  assign stage_clear  = {clear_pipe, clear};
  assign stage_slot   = {slot_pipe, cycle[SLOT_BITS:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= stage_valid[STAGES-2:0];
    end
  end

  always_ff @(posedge clk) begin
    vector_pipe <= stage_vector[STAGES-2:0];
    clear_pipe  <= stage_clear[STAGES-3:0];
    slot_pipe   <= stage_slot[STAGES-2:0];
  end

  assign busy = |valid_pipe;

  logic unused_rdata;
  assign unused_rdata = ^{buffer_rdata[0][255:192], buffer_rdata[1][255:192]};

endmodule
