module dpd_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       tx_in_valid,
  input  logic       tx_uplink,
  input  logic       tx_out_valid,
  output logic       tx_accept,
  input  logic       obs_sample_valid,
  input  logic       obs_running,
  input  logic       obs_lost,
  input  logic       cfg_auto_swap,
  input  logic       cfg_capture_only,
  input  logic [1:0] cfg_accum_count,
  input  logic [9:0] cfg_obs_delay,
  input  logic       cmd_start,
  input  logic       swap_req,
  output logic       swap_done,
  input  logic       host_wr_req,
  input  logic       cap_rd_req,
  output logic       cap_start,
  input  logic       cap_done,
  output logic       acc_start,
  output logic       acc_first,
  input  logic       acc_done,
  output logic       solve_start,
  input  logic       solve_done,
  input  logic       solve_fail,
  output logic       fill_start,
  input  logic       fill_done,
  output logic       gate_en_act,
  output logic       gate_en_cap,
  output logic       gate_en_acc,
  output logic       gate_en_slv,
  output logic       busy,
  output logic [2:0] phase,
  output logic       active_page,
  output logic       evt_done,
  output logic       evt_capture_abort,
  output logic       evt_solve_fail,
  output logic       evt_obs_lost,
  output logic       evt_swapped,
  output logic       evt_drop
);

  localparam logic [2:0] PHASE_IDLE       = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE    = 3'd1;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd2;
  localparam logic [2:0] PHASE_SOLVE      = 3'd3;
  localparam logic [2:0] PHASE_FILL       = 3'd4;

  // uplink
  logic [3:0] uplink_history;
  logic [4:0] uplink_count;
  logic [4:0] uplink_count_next;
  logic       uplink_q;

  assign uplink_q = uplink_history[0];
  assign tx_accept = !rst && !tx_uplink && uplink_history == 4'd0;

  always_comb begin
    if (!tx_uplink) begin
      uplink_count_next = 5'd0;
    end else if (uplink_count == 5'd16) begin
      uplink_count_next = uplink_count;
    end else begin
      uplink_count_next = uplink_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uplink_history <= 4'd0;
      uplink_count   <= 5'd0;
      evt_drop       <= 1'b0;
    end else begin
      uplink_history <= {uplink_history[2:0], tx_uplink};
      uplink_count   <= uplink_count_next;
      evt_drop       <= tx_in_valid && !tx_accept;
    end
  end

  // page and swaps
  logic       swap_pending;
  logic       fill_end;
  logic       page_change;
  logic [2:0] settle_count;
  logic [2:0] settle_count_next;
  logic [1:0] swap_age;
  logic       filling;

  // a request level seen in the cycle after its answer is the old request
  assign swap_pending = swap_req && !swap_done;
  assign fill_end = phase == PHASE_FILL && filling && fill_done;
  assign page_change = (swap_pending && phase != PHASE_FILL) || (fill_end && (swap_pending || cfg_auto_swap));

  always_comb begin
    if (page_change) begin
      settle_count_next = 3'd4;
    end else if (settle_count != 3'd0) begin
      settle_count_next = settle_count - 3'd1;
    end else begin
      settle_count_next = settle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_page  <= 1'b0;
      swap_done    <= 1'b0;
      evt_swapped  <= 1'b0;
      settle_count <= 3'd0;
      swap_age     <= 2'd3;
    end else begin
      active_page  <= active_page ^ page_change;
      swap_done    <= swap_pending && (phase != PHASE_FILL || fill_end);
      evt_swapped  <= page_change;
      settle_count <= settle_count_next;
      if (page_change) begin
        swap_age <= 2'd1;
      end else if (swap_age != 2'd3) begin
        swap_age <= swap_age + 2'd1;
      end
    end
  end

  // capture conditions
  logic start_ok;
  logic fifo_fault;

  assign fifo_fault = !obs_running || obs_lost;
  assign start_ok = tx_out_valid && !uplink_q && obs_sample_valid && !fifo_fault;

  // phase sequence
  logic [2:0]  phase_next;
  logic        window_active;
  logic        window_active_next;
  logic [10:0] window_count;
  logic [10:0] window_count_next;
  logic        captured;
  logic        captured_next;
  logic        capture_only_run;
  logic        capture_only_run_next;
  logic [1:0]  passes_left;
  logic [1:0]  passes_left_next;
  logic        filling_next;
  logic        acc_first_next;
  logic        begin_capture;
  logic        abort;
  logic        start_accumulate;
  logic        start_solve;
  logic        start_fill;
  logic        finish;
  logic        failed;

  always_comb begin
    phase_next            = phase;
    window_active_next    = window_active;
    window_count_next     = window_count;
    captured_next         = captured;
    capture_only_run_next = capture_only_run;
    passes_left_next      = passes_left;
    filling_next          = filling;
    acc_first_next        = acc_first;
    begin_capture         = 1'b0;
    abort                 = 1'b0;
    start_accumulate      = 1'b0;
    start_solve           = 1'b0;
    start_fill            = 1'b0;
    finish                = 1'b0;
    failed                = 1'b0;

    case (phase)
      PHASE_IDLE: begin
        if (cmd_start) begin
          capture_only_run_next = cfg_capture_only;
          passes_left_next      = cfg_accum_count;
          acc_first_next        = 1'b1;
          begin_capture         = start_ok;
          abort                 = !start_ok;
        end
      end

      PHASE_CAPTURE: begin
        if (window_active && !start_ok) begin
          abort = 1'b1;
        end else begin
          if (window_active) begin
            window_active_next = window_count != 11'd0;
            window_count_next  = window_count - 11'd1;
          end
          if (cap_done) begin
            captured_next = 1'b1;
          end
          if ((captured || cap_done) && !window_active_next) begin
            if (capture_only_run) begin
              finish = 1'b1;
            end else begin
              start_accumulate = 1'b1;
            end
          end
        end
      end

      PHASE_ACCUMULATE: begin
        if (acc_done) begin
          acc_first_next = 1'b0;
          if (passes_left != 2'd0) begin
            passes_left_next = passes_left - 2'd1;
            begin_capture    = start_ok;
            abort            = !start_ok;
          end else begin
            start_solve = 1'b1;
          end
        end
      end

      PHASE_SOLVE: begin
        if (solve_fail) begin
          failed = 1'b1;
        end else if (solve_done) begin
          phase_next   = PHASE_FILL;
          filling_next = 1'b0;
        end
      end

      PHASE_FILL: begin
        if (!filling) begin
          if (swap_age == 2'd3) begin
            start_fill   = 1'b1;
            filling_next = 1'b1;
          end
        end else if (fill_done) begin
          finish       = 1'b1;
          filling_next = 1'b0;
        end
      end

      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase

    if (begin_capture) begin
      phase_next         = PHASE_CAPTURE;
      window_active_next = 1'b1;
      window_count_next  = {1'b0, cfg_obs_delay} + 11'd1023;
      captured_next      = 1'b0;
    end
    if (start_accumulate) begin
      phase_next = PHASE_ACCUMULATE;
    end
    if (start_solve) begin
      phase_next = PHASE_SOLVE;
    end
    if (abort || finish || failed) begin
      phase_next = PHASE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase             <= PHASE_IDLE;
      busy              <= 1'b0;
      window_active     <= 1'b0;
      window_count      <= 11'd0;
      captured          <= 1'b0;
      capture_only_run  <= 1'b0;
      passes_left       <= 2'd0;
      filling           <= 1'b0;
      acc_first         <= 1'b0;
      cap_start         <= 1'b0;
      acc_start         <= 1'b0;
      solve_start       <= 1'b0;
      fill_start        <= 1'b0;
      evt_done          <= 1'b0;
      evt_capture_abort <= 1'b0;
      evt_solve_fail    <= 1'b0;
      evt_obs_lost      <= 1'b0;
    end else begin
      phase             <= phase_next;
      busy              <= phase_next != PHASE_IDLE;
      window_active     <= window_active_next;
      window_count      <= window_count_next;
      captured          <= captured_next;
      capture_only_run  <= capture_only_run_next;
      passes_left       <= passes_left_next;
      filling           <= filling_next;
      acc_first         <= acc_first_next;
      cap_start         <= begin_capture;
      acc_start         <= start_accumulate;
      solve_start       <= start_solve;
      fill_start        <= start_fill;
      evt_done          <= finish;
      evt_capture_abort <= abort;
      evt_solve_fail    <= failed;
      evt_obs_lost      <= obs_lost || (abort && !obs_running);
    end
  end

  // gate enables
  logic capture_region_next;
  logic accumulate_region_next;
  logic solve_region_next;

  assign capture_region_next = phase_next == PHASE_CAPTURE || phase_next == PHASE_ACCUMULATE;
  assign accumulate_region_next = phase_next == PHASE_ACCUMULATE || phase_next == PHASE_SOLVE || phase_next == PHASE_FILL;
  assign solve_region_next = phase_next == PHASE_SOLVE || phase_next == PHASE_FILL;

  always_ff @(posedge clk) begin
    if (rst) begin
      gate_en_act <= 1'b1;
      gate_en_cap <= 1'b1;
      gate_en_acc <= 1'b1;
      gate_en_slv <= 1'b1;
    end else begin
      gate_en_act <= uplink_count_next != 5'd16 || settle_count_next != 3'd0;
      gate_en_cap <= capture_region_next || cap_rd_req;
      gate_en_acc <= accumulate_region_next;
      gate_en_slv <= solve_region_next || host_wr_req;
    end
  end

endmodule
