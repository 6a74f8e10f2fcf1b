module dpd_obs_fifo (
  input  logic        wclk,
  input  logic        wrst,
  input  logic        test_en,
  input  logic [15:0] obs_in_i0,
  input  logic [15:0] obs_in_q0,
  input  logic [15:0] obs_in_i1,
  input  logic [15:0] obs_in_q1,
  input  logic        obs_in_valid,
  input  logic        rclk,
  input  logic        rrst,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_valid,
  output logic        running,
  output logic        lost
);

  logic [64:0] entries [8];

  // write side
  logic [64:0] obs_word;
  logic [2:0]  write_bin;
  logic [2:0]  write_bin_next;
  logic [2:0]  write_gray;
  logic        write_req;
  logic        write_wait;
  logic        write_ack;
  logic        read_ack_seen;
  logic        write_clear;

  // read side
  logic [2:0]  write_gray_seen;
  logic [2:0]  write_bin_seen;
  logic [2:0]  read_bin;
  logic [2:0]  read_index;
  logic [2:0]  occupancy;
  logic        read_req;
  logic        read_wait;
  logic        read_ack;
  logic        write_ack_seen;
  logic        read_clear;
  logic        first_half;
  logic        pop;
  logic        slip;
  logic [64:0] pop_word;
  logic [31:0] second_sample;

  // port register
  always_ff @(posedge wclk) begin
    obs_word <= {obs_in_valid, obs_in_q1, obs_in_i1, obs_in_q0, obs_in_i0};
  end

  // write side handshake
  always_ff @(posedge wclk) begin
    if (wrst) begin
      write_req  <= 1'b1;
      write_wait <= 1'b1;
    end else if (write_req) begin
      if (read_ack_seen) begin
        write_req <= 1'b0;
      end
    end else if (!read_ack_seen) begin
      write_wait <= 1'b0;
    end
  end

  assign write_clear = wrst || write_req || write_wait || write_ack;

  // write pointer
  assign write_bin_next = write_bin + 3'd1;

  always_ff @(posedge wclk) begin
    if (write_clear) begin
      write_bin  <= 3'd0;
      write_gray <= 3'd0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // words, each on its own gate
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        word_clk;
    logic [64:0] word;

    dpd_clock_gate u_word_gate (
      .clk     (wclk),
      .en      (!write_clear && write_bin == 3'(entry)),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= obs_word;
    end

    assign entries[entry] = word;
  end

  // crossings
  // Each side's synchronizers are cleared by its own reset, so a side that leaves reset sees no request, no
  // acknowledge and a zero pointer from the other side until they arrive, whatever the stages held at power-up.
  // Left as they were, a side that leaves reset first can take a stale acknowledge and end its request early.
  dpd_sync_clear #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (rclk),
    .clear (rrst),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  dpd_sync_clear #(.WIDTH(1)) u_write_req_sync (
    .clk   (rclk),
    .clear (rrst),
    .d     (write_req),
    .q     (read_ack)
  );

  dpd_sync_clear #(.WIDTH(1)) u_write_ack_sync (
    .clk   (rclk),
    .clear (rrst),
    .d     (write_ack),
    .q     (write_ack_seen)
  );

  dpd_sync_clear #(.WIDTH(1)) u_read_req_sync (
    .clk   (wclk),
    .clear (wrst),
    .d     (read_req),
    .q     (write_ack)
  );

  dpd_sync_clear #(.WIDTH(1)) u_read_ack_sync (
    .clk   (wclk),
    .clear (wrst),
    .d     (read_ack),
    .q     (read_ack_seen)
  );

  // read side handshake
  always_ff @(posedge rclk) begin
    if (rrst) begin
      read_req  <= 1'b1;
      read_wait <= 1'b1;
    end else if (read_req) begin
      if (write_ack_seen) begin
        read_req <= 1'b0;
      end
    end else if (!write_ack_seen) begin
      read_wait <= 1'b0;
    end
  end

  assign read_clear = rrst || read_req || read_wait || read_ack;

  // occupancy seen by the read side
  assign write_bin_seen[2] = write_gray_seen[2];
  assign write_bin_seen[1] = write_gray_seen[2] ^ write_gray_seen[1];
  assign write_bin_seen[0] = write_gray_seen[2] ^ write_gray_seen[1] ^ write_gray_seen[0];
  assign occupancy = write_bin_seen - read_bin;

  // pop cadence and realign
  assign slip = running && (occupancy < 3'd2 || occupancy > 3'd6);
  assign pop = running ? !first_half : occupancy >= 3'd4;
  assign read_index = slip ? write_bin_seen - 3'd4 : read_bin;
  assign pop_word = entries[read_index];

  always_ff @(posedge rclk) begin
    if (read_clear) begin
      running       <= 1'b0;
      read_bin      <= 3'd0;
      first_half    <= 1'b0;
      sample_i      <= 16'd0;
      sample_q      <= 16'd0;
      sample_valid  <= 1'b0;
      second_sample <= 32'd0;
    end else if (pop) begin
      running       <= 1'b1;
      read_bin      <= read_index + 3'd1;
      first_half    <= 1'b1;
      sample_i      <= pop_word[15:0];
      sample_q      <= pop_word[31:16];
      sample_valid  <= pop_word[64];
      second_sample <= pop_word[63:32];
    end else if (running) begin
      first_half    <= 1'b0;
      sample_i      <= second_sample[15:0];
      sample_q      <= second_sample[31:16];
    end
  end

  // a running read side that is cleared by the other side's reset has lost its place too
  always_ff @(posedge rclk) begin
    if (rrst) begin
      lost <= 1'b0;
    end else begin
      lost <= (read_clear && running) || (pop && slip);
    end
  end

endmodule
