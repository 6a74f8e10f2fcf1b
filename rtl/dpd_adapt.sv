module dpd_adapt #(
  parameter int LANES = 2
) (
  input  logic             clk_cap,
  input  logic             clk_acc,
  input  logic             rst,
  input  logic             test_en,
  input  logic [15:0]      tx_i,
  input  logic [15:0]      tx_q,
  input  logic             tx_valid,
  input  logic [15:0]      obs_i,
  input  logic [15:0]      obs_q,
  input  logic [9:0]       cfg_obs_delay,
  input  logic [31:0]      cfg_obs_gain,
  input  logic [2:0]       cfg_shift3,
  input  logic [2:0]       cfg_shift5,
  input  logic             cap_start,
  output logic             cap_done,
  input  logic             cap_rd_req,
  input  logic             cap_rd_select,
  input  logic [9:0]       cap_rd_sample,
  output logic             cap_rd_done,
  output logic [31:0]      cap_rd_data,
  input  logic             acc_start,
  input  logic             acc_first,
  output logic             acc_done,
  input  logic             solve_active,
  input  logic [1:0]       slv_ren,
  input  logic [1:0][6:0]  slv_raddr,
  output logic [1:0][63:0] slv_rdata,
  input  logic [1:0]       slv_wen,
  input  logic [1:0][6:0]  slv_waddr,
  input  logic [1:0][63:0] slv_wdata
);

  // capture RAMs, index 0 transmit and 1 observation
  logic [1:0]        cap_ce;
  logic [1:0]        cap_we;
  logic [1:0][7:0]   cap_addr;
  logic [1:0][127:0] cap_wdata;
  logic [1:0][127:0] cap_rdata;
  logic              basis_cap_ren;
  logic [7:0]        basis_cap_raddr;

  dpd_capture u_capture (
    .clk           (clk_cap),
    .rst           (rst),
    .test_en       (test_en),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .obs_i         (obs_i),
    .obs_q         (obs_q),
    .cfg_obs_delay (cfg_obs_delay),
    .cap_start     (cap_start),
    .cap_done      (cap_done),
    .cap_rd_req    (cap_rd_req),
    .cap_rd_select (cap_rd_select),
    .cap_rd_sample (cap_rd_sample),
    .cap_rd_done   (cap_rd_done),
    .cap_rd_data   (cap_rd_data),
    .basis_ren     (basis_cap_ren),
    .basis_raddr   (basis_cap_raddr),
    .ram_ce        (cap_ce),
    .ram_we        (cap_we),
    .ram_addr      (cap_addr),
    .ram_wdata     (cap_wdata),
    .ram_rdata     (cap_rdata)
  );

  dpd_ram_256x128 u_cap_tx (
    .clk   (clk_cap),
    .ce    (cap_ce[0]),
    .we    (cap_we[0]),
    .addr  (cap_addr[0]),
    .wdata (cap_wdata[0]),
    .rdata (cap_rdata[0]),
    .test_en (test_en)
  );

  dpd_ram_256x128 u_cap_obs (
    .clk   (clk_cap),
    .ce    (cap_ce[1]),
    .we    (cap_we[1]),
    .addr  (cap_addr[1]),
    .wdata (cap_wdata[1]),
    .rdata (cap_rdata[1]),
    .test_en (test_en)
  );

  // basis generator and its double buffer
  logic              feed_ren;
  logic              feed_rbuffer;
  logic [5:0]        feed_raddr;
  logic [9:0]        vectors_read;
  logic [9:0]        vectors_written;
  logic [1:0]        buffer_ce;
  logic [1:0]        buffer_we;
  logic [1:0][5:0]   buffer_addr;
  logic [1:0][255:0] buffer_wdata;
  logic [1:0][255:0] buffer_rdata;

  dpd_basis u_basis (
    .clk             (clk_acc),
    .rst             (rst),
    .test_en         (test_en),
    .acc_start       (acc_start),
    .cfg_obs_gain    (cfg_obs_gain),
    .cfg_shift3      (cfg_shift3),
    .cfg_shift5      (cfg_shift5),
    .cap_ren         (basis_cap_ren),
    .cap_raddr       (basis_cap_raddr),
    .cap_tx_rdata    (cap_rdata[0]),
    .cap_obs_rdata   (cap_rdata[1]),
    .feed_ren        (feed_ren),
    .feed_rbuffer    (feed_rbuffer),
    .feed_raddr      (feed_raddr),
    .vectors_read    (vectors_read),
    .vectors_written (vectors_written),
    .buffer_ce       (buffer_ce),
    .buffer_we       (buffer_we),
    .buffer_addr     (buffer_addr),
    .buffer_wdata    (buffer_wdata)
  );

  dpd_ram_64x256 u_basis0 (
    .clk   (clk_acc),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_addr[0]),
    .wdata (buffer_wdata[0]),
    .rdata (buffer_rdata[0]),
    .test_en (test_en)
  );

  dpd_ram_64x256 u_basis1 (
    .clk   (clk_acc),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_addr[1]),
    .wdata (buffer_wdata[1]),
    .rdata (buffer_rdata[1]),
    .test_en (test_en)
  );

  // vector pairs for the lanes
  localparam int STAGES    = LANES == 3 ? 7 : 6;
  localparam int SLOT_BITS = LANES == 1 ? 7 : 6;

  logic                   lane_run;
  logic                   lane_vector;
  logic                   lane_last;
  logic [447:0]           lane_values;
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_vector;
  logic [STAGES-2:0]      stage_clear;
  logic [STAGES-1:0][SLOT_BITS-1:0] stage_slot;
  logic                   lanes_busy;
  logic                   feed_finished;

  dpd_adapt_feed #(
    .LANES     (LANES),
    .STAGES    (STAGES),
    .SLOT_BITS (SLOT_BITS)
  ) u_feed (
    .clk             (clk_acc),
    .rst             (rst),
    .test_en         (test_en),
    .acc_start       (acc_start),
    .acc_first       (acc_first),
    .vectors_written (vectors_written),
    .vectors_read    (vectors_read),
    .feed_ren        (feed_ren),
    .feed_rbuffer    (feed_rbuffer),
    .feed_raddr      (feed_raddr),
    .buffer_rdata    (buffer_rdata),
    .lane_run        (lane_run),
    .lane_vector     (lane_vector),
    .lane_last       (lane_last),
    .lane_values     (lane_values),
    .stage_valid     (stage_valid),
    .stage_vector    (stage_vector),
    .stage_clear     (stage_clear),
    .stage_slot      (stage_slot),
    .busy            (lanes_busy),
    .finished        (feed_finished)
  );

  // multiply-accumulate lanes
  logic [LANES-1:0]       lane_rd_en;
  logic [LANES-1:0]       lane_rd_bank;
  logic [LANES-1:0][5:0]  lane_rd_word;
  logic [LANES-1:0]       lane_wr_en;
  logic [LANES-1:0]       lane_wr_bank;
  logic [LANES-1:0][5:0]  lane_wr_word;
  logic [LANES-1:0][63:0] lane_wr_data;
  logic [1:0][63:0]       lane_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dpd_mac_lane #(
      .LANES     (LANES),
      .LANE      (lane),
      .STAGES    (STAGES),
      .SLOT_BITS (SLOT_BITS)
    ) u_lane (
      .clk          (clk_acc),
      .rst          (rst),
      .run          (lane_run),
      .vector       (lane_vector),
      .last         (lane_last),
      .values       (lane_values),
      .stage_valid  (stage_valid),
      .stage_vector (stage_vector),
      .stage_clear  (stage_clear),
      .stage_slot   (stage_slot),
      .bank_rdata   (lane_rdata),
      .rd_en        (lane_rd_en[lane]),
      .rd_bank      (lane_rd_bank[lane]),
      .rd_word      (lane_rd_word[lane]),
      .wr_en        (lane_wr_en[lane]),
      .wr_bank      (lane_wr_bank[lane]),
      .wr_word      (lane_wr_word[lane]),
      .wr_data      (lane_wr_data[lane])
    );
  end

  // Gram banks
  logic [1:0]       bank_ren;
  logic [1:0][6:0]  bank_raddr;
  logic [1:0][63:0] bank_rdata;
  logic [1:0]       bank_wen;
  logic [1:0][6:0]  bank_waddr;
  logic [1:0][63:0] bank_wdata;

  dpd_gram #(.LANES(LANES)) u_gram (
    .clk          (clk_acc),
    .rst          (rst),
    .lane_rd_en   (lane_rd_en),
    .lane_rd_bank (lane_rd_bank),
    .lane_rd_word (lane_rd_word),
    .lane_wr_en   (lane_wr_en),
    .lane_wr_bank (lane_wr_bank),
    .lane_wr_word (lane_wr_word),
    .lane_wr_data (lane_wr_data),
    .lane_rdata   (lane_rdata),
    .solve_active (solve_active),
    .slv_ren      (slv_ren),
    .slv_raddr    (slv_raddr),
    .slv_rdata    (slv_rdata),
    .slv_wen      (slv_wen),
    .slv_waddr    (slv_waddr),
    .slv_wdata    (slv_wdata),
    .bank_ren     (bank_ren),
    .bank_raddr   (bank_raddr),
    .bank_rdata   (bank_rdata),
    .bank_wen     (bank_wen),
    .bank_waddr   (bank_waddr),
    .bank_wdata   (bank_wdata)
  );

  dpd_rf_128x64 u_gram0 (
    .rclk  (clk_acc),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[0]),
    .rdata (bank_rdata[0]),
    .wclk  (clk_acc),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr[0]),
    .wdata (bank_wdata[0]),
    .test_en (test_en)
  );

  dpd_rf_128x64 u_gram1 (
    .rclk  (clk_acc),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[1]),
    .rdata (bank_rdata[1]),
    .wclk  (clk_acc),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr[1]),
    .wdata (bank_wdata[1]),
    .test_en (test_en)
  );

  // pass completion
  logic done_sent;

  always_ff @(posedge clk_acc) begin
    if (rst || acc_start) begin
      acc_done  <= 1'b0;
      done_sent <= 1'b0;
    end else begin
      acc_done  <= feed_finished && !lanes_busy && !done_sent;
      done_sent <= done_sent || (feed_finished && !lanes_busy);
    end
  end

  // a capture is aborted by the sequencer, so output valid needs no check here
  logic unused_valid;
  assign unused_valid = tx_valid;

endmodule
