module dpd_capture (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic [15:0]       tx_i,
  input  logic [15:0]       tx_q,
  input  logic [15:0]       obs_i,
  input  logic [15:0]       obs_q,
  input  logic [9:0]        cfg_obs_delay,
  input  logic              cap_start,
  output logic              cap_done,
  input  logic              cap_rd_req,
  input  logic              cap_rd_select,
  input  logic [9:0]        cap_rd_sample,
  output logic              cap_rd_done,
  output logic [31:0]       cap_rd_data,
  input  logic              basis_ren,
  input  logic [7:0]        basis_raddr,
  output logic [1:0]        ram_ce,
  output logic [1:0]        ram_we,
  output logic [1:0][7:0]   ram_addr,
  output logic [1:0][127:0] ram_wdata,
  input  logic [1:0][127:0] ram_rdata
);

  // stream 0 is the transmit capture, stream 1 the observation capture
  logic [1:0][31:0] sample;
  logic [1:0]       waiting;
  logic [9:0]       obs_wait;
  logic [1:0]       active;
  logic [1:0][9:0]  count;
  logic [1:0]       finished;
  logic [1:0][95:0] pack;
  logic [1:0]       take;
  logic [1:0]       write;
  logic [1:0]       finishing;

  // input registers
  always_ff @(posedge clk) begin
    sample[0] <= {tx_q, tx_i};
    sample[1] <= {obs_q, obs_i};
  end

  // the transmit stream starts with the start pulse, the observation stream OBS_DELAY samples later
  // the fourth sample of a word goes straight from its input register to the RAM
  always_comb begin
    take[0] = active[0] || waiting[0];
    take[1] = active[1] || (waiting[1] && obs_wait == 10'd0);
    for (int s = 0; s < 2; s++) begin
      write[s]     = active[s] && count[s][1:0] == 2'd3 && !cap_rd_req;
      finishing[s] = take[s] && count[s] == 10'd1023;
    end
  end

  // stream control
  // a host read can only follow an abandoned capture, so it stops the capture
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst || cap_rd_req) begin
        waiting[s]  <= 1'b0;
        active[s]   <= 1'b0;
        finished[s] <= 1'b0;
      end else if (cap_start) begin
        waiting[s]  <= 1'b1;
        active[s]   <= 1'b0;
        finished[s] <= 1'b0;
      end else if (take[s]) begin
        waiting[s]  <= 1'b0;
        active[s]   <= !finishing[s];
        finished[s] <= finishing[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_done <= 1'b0;
    end else begin
      cap_done <= !cap_start && !cap_rd_req && &(finished | finishing) && !(&finished);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (cap_start) begin
      obs_wait <= cfg_obs_delay;
    end else if (waiting[1] && obs_wait != 10'd0) begin
      obs_wait <= obs_wait - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (cap_start) begin
        count[s] <= 10'd0;
      end else if (take[s]) begin
        count[s] <= count[s] + 10'd1;
      end
    end
  end

  // packing words, the first three samples of each RAM word
  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar word = 0; word < 3; word++) begin : g_word
      logic        pack_clk;
      logic [31:0] value;

      dpd_clock_gate u_pack_gate (
        .clk     (clk),
        .en      (!cap_start && take[s] && count[s][1:0] == 2'(word)),
        .test_en (test_en),
        .gclk    (pack_clk)
      );

      always_ff @(posedge pack_clk) begin
        value <= sample[s];
      end

      assign pack[s][32*word +: 32] = value;
    end
  end

  // host readback
  logic       read_issue;
  logic       read_land;
  logic       read_accept;
  logic       read_select;
  logic [9:0] read_sample;

  // the request is still high in the cycle after the answer, so it is ignored there
  assign read_accept = cap_rd_req && !read_issue && !read_land && !cap_rd_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue  <= 1'b0;
      read_land   <= 1'b0;
      cap_rd_done <= 1'b0;
      cap_rd_data <= 32'd0;
    end else begin
      read_issue  <= read_accept;
      read_land   <= read_issue;
      cap_rd_done <= read_land;
      if (read_land) begin
        cap_rd_data <= ram_rdata[read_select][32*read_sample[1:0] +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_select <= cap_rd_select;
      read_sample <= cap_rd_sample;
    end
  end

  // RAM ports
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      ram_ce[s]    = write[s] || basis_ren || (read_issue && read_select == 1'(s));
      ram_we[s]    = write[s];
      ram_wdata[s] = {sample[s], pack[s]};
      if (write[s]) begin
        ram_addr[s] = count[s][9:2];
      end else if (basis_ren) begin
        ram_addr[s] = basis_raddr;
      end else begin
        ram_addr[s] = read_sample[9:2];
      end
    end
  end

endmodule
