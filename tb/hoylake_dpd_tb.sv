`timescale 1ns/1ps

module hoylake_dpd_tb;

  localparam int LATENCY = 11;
  localparam int HIST = 16384;
  localparam int ENTRIES = 64;
  localparam int PAGE_WORDS = 5 * ENTRIES;
  localparam int SEQ_MAX = 4096;
  localparam int SWEEP_LENGTH = 3 + 15 * ENTRIES;
  localparam int MAX_ERRORS = 20;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CAPABILITY = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_OBS_DELAY = 12'h018;
  localparam logic [11:0] REG_OBS_GAIN = 12'h01C;
  localparam logic [11:0] REG_SHIFT = 12'h020;
  localparam logic [11:0] REG_LAMBDA = 12'h024;
  localparam logic [11:0] REG_DROP_COUNT = 12'h028;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h030;
  localparam logic [11:0] REG_TABLE_DATA = 12'h034;
  localparam logic [11:0] REG_CAPTURE_ADDR = 12'h038;
  localparam logic [11:0] REG_CAPTURE_DATA = 12'h03C;

  localparam logic [31:0] CTRL_BYPASS = 32'h1;
  localparam logic [31:0] CTRL_AUTO_SWAP = 32'h2;
  localparam logic [31:0] CTRL_CAPTURE_ONLY = 32'h4;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_SWAP = 32'h2;

  localparam logic [31:0] ST_PAGE = 32'h0002;
  localparam logic [31:0] ST_OBS_RUNNING = 32'h0020;
  localparam logic [31:0] ST_DONE = 32'h0100;
  localparam logic [31:0] ST_ABORT = 32'h0200;
  localparam logic [31:0] ST_SOLVE_FAIL = 32'h0400;
  localparam logic [31:0] ST_DROPPED = 32'h0800;
  localparam logic [31:0] ST_OBS_LOST = 32'h1000;
  localparam logic [31:0] ST_SWAPPED = 32'h2000;
  localparam logic [31:0] ST_SATURATED = 32'h4000;
  localparam logic [31:0] ST_STICKY = 32'h7F00;

  localparam int PH_IDLE = 0;
  localparam int PH_CAPTURE = 1;
  localparam int PH_ACCUMULATE = 2;
  localparam int PH_SOLVE = 3;
  localparam int PH_FILL = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int TX_IDLE = 0;
  localparam int TX_SEQ = 1;
  localparam int TX_RANDOM = 2;
  localparam int TX_SCRIPT = 3;

  localparam int OBS_SEQ = 1;
  localparam int OBS_RANDOM = 2;
  localparam int OBS_ZERO = 3;

  // fields of the *_params.hex files
  localparam int PAR_OBS_GAIN = 0;
  localparam int PAR_SHIFT = 1;
  localparam int PAR_LAMBDA = 2;
  localparam int PAR_ACCUM_COUNT = 3;
  localparam int PAR_STATUS = 4;
  localparam int PAR_PERIOD = 5;
  localparam int PAR_WINDOW = 6;
  localparam int PAR_SATURATED = 7;

  // ports
  logic        clk_core;
  logic        clk_fabric;
  logic        clk_obs;
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic        rst_obs_n;
  logic [15:0] tx_in_i;
  logic [15:0] tx_in_q;
  logic        tx_in_valid;
  logic        tx_uplink;
  logic [15:0] tx_out_i;
  logic [15:0] tx_out_q;
  logic        tx_out_valid;
  logic [15:0] obs_in_i0;
  logic [15:0] obs_in_q0;
  logic [15:0] obs_in_i1;
  logic [15:0] obs_in_q1;
  logic        obs_in_valid;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hoylake_dpd dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .clk_obs       (clk_obs),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .rst_obs_n     (rst_obs_n),
    .tx_in_i       (tx_in_i),
    .tx_in_q       (tx_in_q),
    .tx_in_valid   (tx_in_valid),
    .tx_uplink     (tx_uplink),
    .tx_out_i      (tx_out_i),
    .tx_out_q      (tx_out_q),
    .tx_out_valid  (tx_out_valid),
    .obs_in_i0     (obs_in_i0),
    .obs_in_q0     (obs_in_q0),
    .obs_in_i1     (obs_in_i1),
    .obs_in_q1     (obs_in_q1),
    .obs_in_valid  (obs_in_valid),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string  test_name = "workload";
  real    period_ns = 0.8138;
  real    obs_scale = 1.0;
  real    obs_phase_ns = 0.0;
  bit     clocks_ready = 0;
  longint cyc = 0;
  longint watchdog_limit = 400000;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("[%0d] ERROR: %s", cyc, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cyc, message);
  endfunction

  longint samples_checked;
  longint samples_through_tables;

  task automatic finish_run();
    $display("%0d output samples compared, %0d of them through the gain tables", samples_checked,
             samples_through_tables);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in +test=%s", errors, test_name);
    $finish;
  endtask

  // clocks
  // Edges are placed on an ideal time line and rounded to the time precision one by one, so the mean periods are
  // exact and an offset of a few ppm on the observation clock is not lost to rounding.
  initial begin : core_clock
    real edge_time;
    clk_core = 0;
    clk_fabric = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8138;
    clocks_ready = 1;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
      if (clk_core)
        clk_fabric = ~clk_fabric;
    end
  end

  initial begin : observation_clock
    real edge_time;
    int seed;
    clk_obs = 0;
    wait (clocks_ready);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    obs_phase_ns = period_ns * 2.0 * real'($urandom_range(999)) / 1000.0 + 0.0013;
    edge_time = obs_phase_ns;
    #(edge_time);
    forever begin
      edge_time = edge_time + period_ns * obs_scale;
      #(edge_time - $realtime);
      clk_obs = ~clk_obs;
    end
  end

  always @(posedge clk_core)
    cyc <= cyc + 1;

  always @(posedge clk_core)
    if (cyc > watchdog_limit) begin
      fail($sformatf("watchdog: +test=%s still running after %0d core cycles", test_name, cyc));
      finish_run();
    end else if (errors >= MAX_ERRORS) begin
      finish_run();
    end

  // vectors
  logic [31:0] workload_params [0:7];
  logic [31:0] workload_tx [0:2046];
  logic [31:0] workload_obs [0:2046];
  logic [31:0] workload_old [0:PAGE_WORDS-1];
  logic [31:0] workload_tables [0:PAGE_WORDS-1];
  logic [32:0] workload_sweep_in [0:SWEEP_LENGTH-1];
  logic [32:0] workload_sweep [0:SWEEP_LENGTH-1];
  logic [31:0] fullscale_params [0:7];
  logic [31:0] fullscale_tx [0:1];
  logic [31:0] fullscale_obs [0:1];
  logic [31:0] fullscale_tables [0:PAGE_WORDS-1];
  logic [32:0] fullscale_sweep_in [0:SWEEP_LENGTH-1];
  logic [32:0] fullscale_sweep [0:SWEEP_LENGTH-1];
  logic [31:0] conflicts_params [0:7];
  logic [31:0] conflicts_tx [0:1];
  logic [31:0] conflicts_obs [0:1];
  logic [31:0] conflicts_tables [0:PAGE_WORDS-1];
  logic [32:0] conflicts_sweep_in [0:SWEEP_LENGTH-1];
  logic [32:0] conflicts_sweep [0:SWEEP_LENGTH-1];
  logic [31:0] solvefail_params [0:7];
  logic [31:0] narrowband_tx [0:2046];
  logic [31:0] narrowband_obs [0:2046];
  logic [31:0] narrowband1_params [0:7];
  logic [31:0] narrowband1_tables [0:PAGE_WORDS-1];
  logic [32:0] narrowband1_sweep_in [0:SWEEP_LENGTH-1];
  logic [32:0] narrowband1_sweep [0:SWEEP_LENGTH-1];
  logic [31:0] narrowband2_params [0:7];
  logic [31:0] narrowband2_tables [0:PAGE_WORDS-1];
  logic [32:0] narrowband2_sweep_in [0:SWEEP_LENGTH-1];
  logic [32:0] narrowband2_sweep [0:SWEEP_LENGTH-1];
  logic [32:0] sweep_in [0:SWEEP_LENGTH-1];
  logic [31:0] act_check [0:1023];

  task automatic load_vectors();
    $readmemh("tests/cases/workload_params.hex", workload_params);
    $readmemh("tests/cases/workload_tx.hex", workload_tx);
    $readmemh("tests/cases/workload_obs.hex", workload_obs);
    $readmemh("tests/cases/workload_old.hex", workload_old);
    $readmemh("tests/cases/workload_tables.hex", workload_tables);
    $readmemh("tests/cases/workload_sweep_in.hex", workload_sweep_in);
    $readmemh("tests/cases/workload_sweep.hex", workload_sweep);
    $readmemh("tests/cases/fullscale_params.hex", fullscale_params);
    $readmemh("tests/cases/fullscale_tx.hex", fullscale_tx);
    $readmemh("tests/cases/fullscale_obs.hex", fullscale_obs);
    $readmemh("tests/cases/fullscale_tables.hex", fullscale_tables);
    $readmemh("tests/cases/fullscale_sweep_in.hex", fullscale_sweep_in);
    $readmemh("tests/cases/fullscale_sweep.hex", fullscale_sweep);
    $readmemh("tests/cases/conflicts_params.hex", conflicts_params);
    $readmemh("tests/cases/conflicts_tx.hex", conflicts_tx);
    $readmemh("tests/cases/conflicts_obs.hex", conflicts_obs);
    $readmemh("tests/cases/conflicts_tables.hex", conflicts_tables);
    $readmemh("tests/cases/conflicts_sweep_in.hex", conflicts_sweep_in);
    $readmemh("tests/cases/conflicts_sweep.hex", conflicts_sweep);
    $readmemh("tests/cases/solvefail_params.hex", solvefail_params);
    $readmemh("tests/cases/narrowband_tx.hex", narrowband_tx);
    $readmemh("tests/cases/narrowband_obs.hex", narrowband_obs);
    $readmemh("tests/cases/narrowband1_params.hex", narrowband1_params);
    $readmemh("tests/cases/narrowband1_tables.hex", narrowband1_tables);
    $readmemh("tests/cases/narrowband1_sweep_in.hex", narrowband1_sweep_in);
    $readmemh("tests/cases/narrowband1_sweep.hex", narrowband1_sweep);
    $readmemh("tests/cases/narrowband2_params.hex", narrowband2_params);
    $readmemh("tests/cases/narrowband2_tables.hex", narrowband2_tables);
    $readmemh("tests/cases/narrowband2_sweep_in.hex", narrowband2_sweep_in);
    $readmemh("tests/cases/narrowband2_sweep.hex", narrowband2_sweep);
    $readmemh("tests/cases/sweep_in.hex", sweep_in);
    $readmemh("tests/cases/act_check.hex", act_check);
    if (workload_params[PAR_PERIOD] !== 32'd2047 || fullscale_params[PAR_PERIOD] !== 32'd2
        || conflicts_params[PAR_PERIOD] !== 32'd2 || solvefail_params[PAR_STATUS] !== ST_SOLVE_FAIL
        || narrowband1_params[PAR_PERIOD] !== 32'd2047 || narrowband1_params[PAR_STATUS] !== ST_DONE
        || narrowband2_params[PAR_PERIOD] !== 32'd2047 || narrowband2_params[PAR_STATUS] !== ST_DONE)
      fail("vectors in tests/cases are missing or stale: run tests/gen_cases.py");
  endtask

  // arithmetic of the actuator
  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int table_index(logic [31:0] sample);
    longint i;
    longint q;
    longint power;
    i = longint'($signed(sample[15:0]));
    q = longint'($signed(sample[31:16]));
    power = (i * i + q * q) >>> 24;
    return (power > 63) ? 63 : int'(power);
  endfunction

  function automatic int positive_mod(longint value, longint modulus);
    longint result;
    result = value % modulus;
    if (result < 0)
      result += modulus;
    return int'(result);
  endfunction

  // table snapshots, -1 where unknown
  int snap_mem[$];
  int page_snap[2];

  function automatic int snap_new(int from);
    int id;
    id = snap_mem.size() / PAGE_WORDS;
    for (int k = 0; k < PAGE_WORDS; k++)
      snap_mem.push_back((from < 0) ? -1 : snap_mem[from * PAGE_WORDS + k]);
    return id;
  endfunction

  function automatic int snap_get(int snap, int table_number, int entry);
    if (snap < 0)
      return -1;
    return snap_mem[snap * PAGE_WORDS + table_number * ENTRIES + entry];
  endfunction

  function automatic void snap_set(int snap, int table_number, int entry, int value);
    snap_mem[snap * PAGE_WORDS + table_number * ENTRIES + entry] = value & 32'hFFFFFF;
  endfunction

  function automatic int snap_from_words(logic [31:0] words [0:PAGE_WORDS-1]);
    int id;
    id = snap_new(-1);
    for (int k = 0; k < PAGE_WORDS; k++)
      snap_mem[id * PAGE_WORDS + k] = int'(words[k] & 32'hFFFFFF);
    return id;
  endfunction

  function automatic void add_branch(int gain_word, logic [31:0] sample, inout longint real_sum, inout longint imag_sum);
    longint gain_real;
    longint gain_imag;
    longint i;
    longint q;
    gain_real = longint'($signed(gain_word[11:0]));
    gain_imag = longint'($signed(gain_word[23:12]));
    i = longint'($signed(sample[15:0]));
    q = longint'($signed(sample[31:16]));
    real_sum += gain_real * i - gain_imag * q;
    imag_sum += gain_real * q + gain_imag * i;
  endfunction

  // rounded components before saturation
  function automatic void act_rounded(int snap, logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
                                      output longint real_part, output longint imag_part, output bit known);
    int words [5];
    longint real_sum;
    longint imag_sum;
    words[0] = snap_get(snap, 0, table_index(x0));
    words[1] = snap_get(snap, 1, table_index(x1));
    words[2] = snap_get(snap, 2, table_index(x2));
    words[3] = snap_get(snap, 3, table_index(x0));
    words[4] = snap_get(snap, 4, table_index(x0));
    known = 1;
    for (int b = 0; b < 5; b++)
      if (words[b] < 0)
        known = 0;
    real_sum = 0;
    imag_sum = 0;
    add_branch(words[0], x0, real_sum, imag_sum);
    add_branch(words[1], x1, real_sum, imag_sum);
    add_branch(words[2], x2, real_sum, imag_sum);
    add_branch(words[3], x1, real_sum, imag_sum);
    add_branch(words[4], x2, real_sum, imag_sum);
    real_part = (real_sum + 512) >>> 10;
    imag_part = (imag_sum + 512) >>> 10;
  endfunction

  function automatic logic [31:0] act_ref(int snap, logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
                                          output bit known);
    longint real_part;
    longint imag_part;
    act_rounded(snap, x0, x1, x2, real_part, imag_part, known);
    return {16'(sat16(imag_part)), 16'(sat16(real_part))};
  endfunction

  function automatic bit clipped(longint value);
    return value > 32767 || value < -32768;
  endfunction

  // bench arithmetic against the model
  task automatic check_reference();
    int snap;
    int mismatches;
    bit known;
    logic [31:0] result;
    snap = snap_from_words(workload_tables);
    mismatches = 0;
    for (int c = 0; c < 256; c++) begin
      result = act_ref(snap, act_check[4 * c + 2], act_check[4 * c + 1], act_check[4 * c], known);
      if (result !== act_check[4 * c + 3] || !known)
        mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("bench actuator reference disagrees with the model in %0d of 256 cases", mismatches));
  endtask

  // expected output views: the output moves to the next view once, not before its from edge and by its by edge
  int     view_bypass[$];
  int     view_snap[$];
  int     view_alt[$];
  longint view_from[$];
  longint view_by[$];
  longint view_seen[$];
  int     view_used_alt[$];
  int     view_now;

  function automatic void views_clear(bit bypass, int snap);
    view_bypass.delete();
    view_snap.delete();
    view_alt.delete();
    view_from.delete();
    view_by.delete();
    view_seen.delete();
    view_used_alt.delete();
    view_bypass.push_back(bypass);
    view_snap.push_back(snap);
    view_alt.push_back(-1);
    view_from.push_back(0);
    view_by.push_back(0);
    view_seen.push_back(0);
    view_used_alt.push_back(0);
    view_now = 0;
  endfunction

  function automatic int view_push(bit bypass, int snap, int alt = -1);
    view_bypass.push_back(bypass);
    view_snap.push_back(snap);
    view_alt.push_back(alt);
    view_from.push_back(cyc);
    view_by.push_back(NEVER);
    view_seen.push_back(-1);
    view_used_alt.push_back(0);
    return view_bypass.size() - 1;
  endfunction

  function automatic void view_drop(int view);
    view_bypass.delete(view);
    view_snap.delete(view);
    view_alt.delete(view);
    view_from.delete(view);
    view_by.delete(view);
    view_seen.delete(view);
    view_used_alt.delete(view);
  endfunction

  function automatic void view_settle(int view, longint edge_number);
    if (view >= 0 && view < view_by.size())
      view_by[view] = edge_number;
  endfunction

  // 0 no match, 1 match, 2 match on the alternative snapshot
  function automatic int view_match(int view, logic [31:0] out, logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
                                    output bit known);
    logic [31:0] expected;
    bit alt_known;
    known = 1;
    if (view_bypass[view] != 0)
      return (out == x0) ? 1 : 0;
    expected = act_ref(view_snap[view], x0, x1, x2, known);
    if (known && out == expected)
      return 1;
    if (view_alt[view] >= 0) begin
      expected = act_ref(view_alt[view], x0, x1, x2, alt_known);
      if (alt_known && out == expected) begin
        known = 1;
        return 2;
      end
    end
    return 0;
  endfunction

  // transmit stimulus
  int          tx_mode;
  longint      tx_base;
  int          tx_period;
  logic [31:0] tx_seq [0:SEQ_MAX-1];
  int          tx_amplitude;
  int          tx_gap_percent;
  logic [32:0] tx_script[$];
  bit          uplink_level;

  initial begin
    tx_mode = TX_IDLE;
    tx_base = 0;
    tx_period = 1;
    tx_amplitude = 32767;
    tx_gap_percent = 0;
    uplink_level = 0;
    tx_in_i = 0;
    tx_in_q = 0;
    tx_in_valid = 0;
    tx_uplink = 0;
    scan_en = 0;
    scan_in = 0;
    for (int k = 0; k < SEQ_MAX; k++)
      tx_seq[k] = 0;
  end

  function automatic logic [15:0] random_part(int amplitude);
    int value;
    value = int'($urandom_range(2 * amplitude + 1)) - amplitude - 1;
    if (value > 32767)
      value = 32767;
    return 16'(value);
  endfunction

  always @(posedge clk_core) begin : transmit_driver
    logic [31:0] data;
    logic        valid;
    logic [32:0] entry;
    data = 0;
    valid = 0;
    case (tx_mode)
      TX_SEQ: begin
        valid = 1;
        data = tx_seq[positive_mod(cyc + 1 - tx_base, tx_period)];
      end
      TX_RANDOM: begin
        valid = (int'($urandom_range(99)) >= tx_gap_percent);
        data = {random_part(tx_amplitude), random_part(tx_amplitude)};
      end
      TX_SCRIPT: begin
        if (tx_script.size() > 0) begin
          entry = tx_script.pop_front();
          valid = entry[32];
          data = entry[31:0];
        end
      end
      default: ;
    endcase
    tx_in_valid <= valid;
    tx_in_i <= data[15:0];
    tx_in_q <= data[31:16];
    tx_uplink <= uplink_level;
  end

  // observation stimulus
  int          obs_mode;
  bit          obs_valid_level;
  int          obs_period;
  int          obs_lag;
  logic [31:0] obs_seq [0:SEQ_MAX-1];
  longint      obs_next;
  logic [31:0] obs_hist [0:HIST-1];

  initial begin
    obs_mode = OBS_RANDOM;
    obs_valid_level = 1;
    obs_period = 1;
    obs_lag = 0;
    obs_next = 0;
    obs_in_i0 = 0;
    obs_in_q0 = 0;
    obs_in_i1 = 0;
    obs_in_q1 = 0;
    obs_in_valid = 0;
    for (int k = 0; k < SEQ_MAX; k++)
      obs_seq[k] = 0;
    for (int k = 0; k < HIST; k++)
      obs_hist[k] = 0;
  end

  function automatic logic [31:0] obs_sample(longint index);
    case (obs_mode)
      OBS_SEQ: return obs_seq[positive_mod(index - obs_lag, obs_period)];
      OBS_ZERO: return 32'h0;
      default: return {random_part(30000), random_part(30000)};
    endcase
  endfunction

  always @(posedge clk_obs) begin : observation_driver
    logic [31:0] first;
    logic [31:0] second;
    first = obs_sample(obs_next);
    second = obs_sample(obs_next + 1);
    obs_hist[positive_mod(obs_next, HIST)] = first;
    obs_hist[positive_mod(obs_next + 1, HIST)] = second;
    obs_next = obs_next + 2;
    obs_in_i0 <= first[15:0];
    obs_in_q0 <= first[31:16];
    obs_in_i1 <= second[15:0];
    obs_in_q1 <= second[31:16];
    obs_in_valid <= obs_valid_level;
  end

  // transmit monitor and output checker
  logic        in_valid_h [0:HIST-1];
  logic        uplink_h [0:HIST-1];
  logic        rstn_h [0:HIST-1];
  int          reset_h [0:HIST-1];
  int          taken_valid_h [0:HIST-1];
  logic [31:0] taken_h [0:HIST-1];
  logic        out_valid_h [0:HIST-1];
  logic [31:0] out_data_h [0:HIST-1];
  longint      obs_index_h [0:HIST-1];
  int          clip_h [0:HIST-1];
  longint      clip_count_h [0:HIST-1];
  longint      unknown_count_h [0:HIST-1];
  longint      clip_count;
  longint      unknown_count;
  bit          check_on;
  longint      drops_expected;
  bit          drops_uncertain;
  longint      outputs_valid;

  initial begin
    check_on = 0;
    drops_expected = 0;
    drops_uncertain = 0;
    outputs_valid = 0;
    for (int k = 0; k < HIST; k++) begin
      in_valid_h[k] = 0;
      uplink_h[k] = 0;
      rstn_h[k] = 0;
      reset_h[k] = 1;
      taken_valid_h[k] = 0;
      taken_h[k] = 0;
      out_valid_h[k] = 0;
      out_data_h[k] = 0;
      obs_index_h[k] = 0;
      clip_h[k] = 0;
      clip_count_h[k] = 0;
      unknown_count_h[k] = 0;
    end
    clip_count = 0;
    unknown_count = 0;
  end

  function automatic int slot(longint edge_number);
    return positive_mod(edge_number, HIST);
  endfunction

  function automatic string sample_text(logic [31:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[15:0]), $signed(sample[31:16]));
  endfunction

  // The internal core reset follows the port through a synchronizer of two or three flops, so an edge within four
  // edges of a port change is taken as uncertain (2); 1 is surely in reset.
  always @(posedge clk_core) begin : transmit_monitor
    int     e;
    bit     all_high;
    bit     all_low;
    bit     dropped;
    int     reset_state;
    int     taken;
    e = slot(cyc);
    in_valid_h[e] = tx_in_valid;
    uplink_h[e] = tx_uplink;
    rstn_h[e] = rst_core_n;
    all_high = 1;
    all_low = 1;
    for (int k = 1; k <= 4; k++) begin
      all_high &= rstn_h[slot(cyc - k)];
      all_low &= !rstn_h[slot(cyc - k)];
    end
    reset_state = all_high ? 0 : (all_low ? 1 : 2);
    reset_h[e] = reset_state;
    dropped = 0;
    for (int k = 0; k <= 4; k++)
      dropped |= uplink_h[slot(cyc - k)];
    taken = 0;
    if (reset_state != 1 && tx_in_valid && !dropped)
      taken = (reset_state == 0) ? 1 : 2;
    taken_valid_h[e] = taken;
    taken_h[e] = (taken != 0) ? {tx_in_q, tx_in_i} : 32'h0;
    if (tx_in_valid && dropped && reset_state == 0)
      drops_expected++;
    if (tx_in_valid && dropped && reset_state != 0)
      drops_uncertain = 1;
    out_valid_h[e] = tx_out_valid;
    out_data_h[e] = {tx_out_q, tx_out_i};
    obs_index_h[e] = obs_next;
    if (tx_out_valid)
      outputs_valid++;
    clip_h[e] = 0;
    if (check_on)
      check_output(cyc);
    clip_count += (clip_h[e] == 1);
    unknown_count += (clip_h[e] == 2);
    clip_count_h[e] = clip_count;
    unknown_count_h[e] = unknown_count;
  end

  initial begin
    samples_checked = 0;
    samples_through_tables = 0;
  end

  function automatic void count_checked();
    samples_checked++;
    if (view_bypass[view_now] == 0)
      samples_through_tables++;
  endfunction

  // whether the matched output was clipped: 1 clipped, 0 not, 2 not known
  function automatic void note_clip(longint now, int view, int match, logic [31:0] x0, logic [31:0] x1,
                                    logic [31:0] x2);
    longint real_part;
    longint imag_part;
    bit known;
    if (view_bypass[view] != 0) begin
      clip_h[slot(now)] = 0;
      return;
    end
    act_rounded((match == 2) ? view_alt[view] : view_snap[view], x0, x1, x2, real_part, imag_part, known);
    clip_h[slot(now)] = !known ? 2 : (clipped(real_part) || clipped(imag_part)) ? 1 : 0;
  endfunction

  function automatic void check_output(longint now);
    longint      source;
    int          s;
    bit          dead;
    bit          uncertain;
    bit          lag_uncertain;
    logic [31:0] out;
    logic [31:0] x0;
    logic [31:0] x1;
    logic [31:0] x2;
    int          match_now;
    int          match_next;
    bit          known_now;
    bit          known_next;
    bit          next_allowed;
    string       kind;
    logic [31:0] expected;

    source = now - LATENCY;
    s = slot(source);
    out = out_data_h[slot(now)];
    x0 = taken_h[s];
    x1 = taken_h[slot(source - 1)];
    x2 = taken_h[slot(source - 2)];

    // a core reset on the way kills the sample
    dead = 0;
    uncertain = (taken_valid_h[s] == 2);
    for (longint k = source + 1; k < now; k++) begin
      if (reset_h[slot(k)] == 1)
        dead = 1;
      else if (reset_h[slot(k)] == 2)
        uncertain = 1;
    end
    if (dead) begin
      if (tx_out_valid)
        fail($sformatf("tx_out_valid high during core reset, data %s", sample_text(out)));
      return;
    end

    while (view_now + 1 < view_by.size() && now >= view_by[view_now + 1])
      view_now++;
    next_allowed = (view_now + 1 < view_from.size()) && (now >= view_from[view_now + 1]);

    if (uncertain) begin
      if (tx_out_valid)
        clip_h[slot(now)] = 2;
      if (tx_out_valid && out != x0 && view_bypass[view_now] != 0
          && !(next_allowed && view_bypass[view_now + 1] == 0))
        fail($sformatf("output %s next to a core reset is neither bypass of %s nor table output",
                       sample_text(out), sample_text(x0)));
      return;
    end

    if (tx_out_valid != (taken_valid_h[s] != 0)) begin
      fail($sformatf("tx_out_valid %0d, expected %0d for the sample taken at edge %0d (valid %0d, uplink %0d)",
                     tx_out_valid, taken_valid_h[s] != 0, source, in_valid_h[s], uplink_h[s]));
      return;
    end
    if (!tx_out_valid)
      return;

    lag_uncertain = (taken_valid_h[slot(source - 1)] == 2) || (taken_valid_h[slot(source - 2)] == 2);
    match_now = view_match(view_now, out, x0, x1, x2, known_now);
    if (!known_now) begin
      fail($sformatf("bench: table entry not known for input %s", sample_text(x0)));
      return;
    end
    if (match_now != 0) begin
      if (match_now == 2)
        view_used_alt[view_now] = 1;
      note_clip(now, view_now, match_now, x0, x1, x2);
      count_checked();
      return;
    end
    if (next_allowed) begin
      match_next = view_match(view_now + 1, out, x0, x1, x2, known_next);
      if (match_next != 0) begin
        view_now++;
        view_seen[view_now] = now;
        if (match_next == 2)
          view_used_alt[view_now] = 1;
        note_clip(now, view_now, match_next, x0, x1, x2);
        count_checked();
        return;
      end
    end
    if (lag_uncertain && view_bypass[view_now] == 0) begin
      clip_h[slot(now)] = 2;
      return;
    end
    kind = (view_bypass[view_now] != 0) ? "bypass" : "table";
    expected = (view_bypass[view_now] != 0) ? x0 : act_ref(view_snap[view_now], x0, x1, x2, known_now);
    fail($sformatf("tx_out %s at edge %0d for input %s, lags %s %s: %s view %0d expects %s", sample_text(out), now,
                   sample_text(x0), sample_text(x1), sample_text(x2), kind, view_now, sample_text(expected)));
  endfunction

  // AXI4-Lite master, one engine per direction
  logic [1:0]  axi_resp;
  logic [31:0] axi_rdata;
  longint      axi_issue_edge;
  longint      axi_done_edge;
  bit          axi_dropped;
  bit          write_accepted;
  bit          write_outstanding;
  bit          read_outstanding;
  longint      response_tolerated_until;
  int          axi_timeout;

  bit          write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  longint      write_at;
  logic [1:0]  write_expect;
  bit          write_check;
  logic [1:0]  write_resp;
  longint      write_issue_edge;
  longint      write_done_edge;
  bit          write_dropped;

  bit          read_request;
  logic [11:0] read_address;
  longint      read_at;
  logic [1:0]  read_expect;
  bit          read_check;
  bit          read_compare;
  logic [31:0] read_value_expected;
  logic [31:0] read_mask;
  logic [1:0]  read_resp;
  logic [31:0] read_data;
  longint      read_issue_edge;
  longint      read_done_edge;
  bit          read_dropped;

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 0;
    axi_resp = 0;
    axi_rdata = 0;
    axi_issue_edge = 0;
    axi_done_edge = 0;
    axi_dropped = 0;
    write_accepted = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    response_tolerated_until = 0;
    axi_timeout = 4000;
    write_request = 0;
    write_address = 0;
    write_data = 0;
    write_strobe = 0;
    write_at = -1;
    write_expect = OKAY;
    write_check = 0;
    write_resp = 0;
    write_issue_edge = 0;
    write_done_edge = 0;
    write_dropped = 0;
    read_request = 0;
    read_address = 0;
    read_at = -1;
    read_expect = OKAY;
    read_check = 0;
    read_compare = 0;
    read_value_expected = 0;
    read_mask = 0;
    read_resp = 0;
    read_data = 0;
    read_issue_edge = 0;
    read_done_edge = 0;
    read_dropped = 0;
  end

  bit axi_trace;

  initial axi_trace = $test$plusargs("axi_trace");

  always @(posedge clk_fabric)
    if (axi_trace && (s_axi_awvalid || s_axi_arvalid || s_axi_bvalid || s_axi_rvalid || read_outstanding || write_outstanding))
      $display("[%0d] %0t aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %0d 0x%08h", cyc, $realtime, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
               s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);

  // stray responses
  always @(posedge clk_fabric)
    if (rst_fabric_n && cyc > response_tolerated_until) begin
      if (s_axi_bvalid && !write_outstanding)
        fail("B response with no write outstanding");
      if (s_axi_rvalid && !read_outstanding)
        fail("R response with no read outstanding");
    end

  function automatic string reg_name(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID: return "ID";
      REG_CAPABILITY: return "CAPABILITY";
      REG_CONTROL: return "CONTROL";
      REG_COMMAND: return "COMMAND";
      REG_STATUS: return "STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_OBS_DELAY: return "OBS_DELAY";
      REG_OBS_GAIN: return "OBS_GAIN";
      REG_SHIFT: return "SHIFT";
      REG_LAMBDA: return "LAMBDA";
      REG_DROP_COUNT: return "DROP_COUNT";
      REG_TABLE_ADDR: return "TABLE_ADDR";
      REG_TABLE_DATA: return "TABLE_DATA";
      REG_CAPTURE_ADDR: return "CAPTURE_ADDR";
      REG_CAPTURE_DATA: return "CAPTURE_DATA";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  // The engines sample on the rising fabric edge and drive on the falling one. Verilator applies a non-blocking
  // assignment made by a process resumed at a clock edge before the design's flops sample that edge, so driving
  // on the rising edge would move every handshake one cycle early.
  initial begin : write_engine
    bit address_done;
    bit data_done;
    bit first;
    int waited;
    forever begin
      wait (write_request);
      @(posedge clk_fabric);
      while (write_at >= 0 && cyc + 2 < write_at)
        @(posedge clk_fabric);
      @(negedge clk_fabric);
      s_axi_awvalid = 1;
      s_axi_awaddr = write_address;
      s_axi_awprot = 3'($urandom_range(7));
      s_axi_wvalid = 1;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      s_axi_bready = 1;
      write_outstanding = 1;
      write_accepted = 0;
      write_dropped = 0;
      address_done = 0;
      data_done = 0;
      first = 1;
      waited = 0;
      while (!(address_done && data_done) && !write_dropped) begin
        @(posedge clk_fabric);
        waited++;
        if (first) begin
          write_issue_edge = cyc;
          if (write_at >= 0 && cyc != write_at)
            fail($sformatf("bench: write to %s planned for edge %0d went out at edge %0d", reg_name(write_address),
                           write_at, cyc));
          first = 0;
        end
        if (!rst_fabric_n)
          write_dropped = 1;
        else begin
          if (s_axi_awready && !address_done)
            address_done = 1;
          if (s_axi_wready && !data_done)
            data_done = 1;
          if (address_done != data_done)
            fail($sformatf("write to %s: AW and W accepted in different cycles", reg_name(write_address)));
          if (waited > axi_timeout) begin
            fail($sformatf("write to %s not accepted after %0d fabric cycles", reg_name(write_address), waited));
            finish_run();
          end
        end
        @(negedge clk_fabric);
        if (address_done || write_dropped)
          s_axi_awvalid = 0;
        if (data_done || write_dropped)
          s_axi_wvalid = 0;
        write_accepted = address_done && data_done;
      end
      while (!write_dropped) begin
        @(posedge clk_fabric);
        waited++;
        if (!rst_fabric_n)
          write_dropped = 1;
        else if (s_axi_bvalid) begin
          write_resp = s_axi_bresp;
          write_done_edge = cyc;
          break;
        end else if (waited > axi_timeout) begin
          fail($sformatf("write to %s: no response after %0d fabric cycles", reg_name(write_address), waited));
          finish_run();
        end
      end
      if (write_dropped) begin
        write_resp = 2'b11;
        write_done_edge = cyc;
      end else if (write_check && write_resp !== write_expect)
        fail($sformatf("write %s = 0x%08h (strobes %b): %s, expected %s", reg_name(write_address), write_data,
                       write_strobe, resp_name(write_resp), resp_name(write_expect)));
      @(negedge clk_fabric);
      s_axi_bready = 0;
      write_outstanding = 0;
      write_request = 0;
    end
  end

  initial begin : read_engine
    bit address_done;
    bit first;
    int waited;
    forever begin
      wait (read_request);
      @(posedge clk_fabric);
      while (read_at >= 0 && cyc + 2 < read_at)
        @(posedge clk_fabric);
      @(negedge clk_fabric);
      s_axi_arvalid = 1;
      s_axi_araddr = read_address;
      s_axi_arprot = 3'($urandom_range(7));
      s_axi_rready = 1;
      read_outstanding = 1;
      read_dropped = 0;
      address_done = 0;
      first = 1;
      waited = 0;
      while (!address_done && !read_dropped) begin
        @(posedge clk_fabric);
        waited++;
        if (first) begin
          read_issue_edge = cyc;
          first = 0;
        end
        if (!rst_fabric_n)
          read_dropped = 1;
        else if (s_axi_arready)
          address_done = 1;
        else if (waited > axi_timeout) begin
          fail($sformatf("read of %s not accepted after %0d fabric cycles", reg_name(read_address), waited));
          finish_run();
        end
        @(negedge clk_fabric);
        if (address_done || read_dropped)
          s_axi_arvalid = 0;
      end
      while (!read_dropped) begin
        @(posedge clk_fabric);
        waited++;
        if (!rst_fabric_n)
          read_dropped = 1;
        else if (s_axi_rvalid) begin
          read_resp = s_axi_rresp;
          read_data = s_axi_rdata;
          read_done_edge = cyc;
          break;
        end else if (waited > axi_timeout) begin
          fail($sformatf("read of %s: no response after %0d fabric cycles", reg_name(read_address), waited));
          finish_run();
        end
      end
      if (read_dropped) begin
        read_resp = 2'b11;
        read_data = 0;
        read_done_edge = cyc;
      end else begin
        if (read_check && read_resp !== read_expect)
          fail($sformatf("read %s: %s, expected %s", reg_name(read_address), resp_name(read_resp),
                         resp_name(read_expect)));
        if (read_resp === SLVERR && read_data !== 0)
          fail($sformatf("read %s answered SLVERR with data 0x%08h", reg_name(read_address), read_data));
        if (read_compare && (read_data & read_mask) !== (read_value_expected & read_mask))
          fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", reg_name(read_address), read_data,
                         read_value_expected, read_mask));
      end
      @(negedge clk_fabric);
      s_axi_rready = 0;
      read_outstanding = 0;
      read_request = 0;
    end
  end

  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input longint at_edge, input bit check, input logic [1:0] expect_resp);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_at = at_edge;
    write_check = check;
    write_expect = expect_resp;
    write_request = 1;
    wait (!write_request);
    axi_resp = write_resp;
    axi_issue_edge = write_issue_edge;
    axi_done_edge = write_done_edge;
    axi_dropped = write_dropped;
  endtask

  task automatic post_read(input logic [11:0] address, input longint at_edge, input bit check,
                           input logic [1:0] expect_resp, input bit compare, input logic [31:0] expected,
                           input logic [31:0] mask);
    read_address = address;
    read_at = at_edge;
    read_check = check;
    read_expect = expect_resp;
    read_compare = compare;
    read_value_expected = expected;
    read_mask = mask;
    read_request = 1;
    wait (!read_request);
    axi_resp = read_resp;
    axi_rdata = read_data;
    axi_issue_edge = read_issue_edge;
    axi_done_edge = read_done_edge;
    axi_dropped = read_dropped;
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                               input longint at_edge = -1);
    post_write(address, data, strobe, at_edge, 0, OKAY);
  endtask

  task automatic axi_read_raw(input logic [11:0] address, input longint at_edge = -1);
    post_read(address, at_edge, 0, OKAY, 0, 0, 0);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expect_resp = OKAY,
                           input logic [3:0] strobe = 4'hF);
    post_write(address, data, strobe, -1, 1, expect_resp);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    post_read(address, -1, 1, expect_resp, 0, 0, 0);
    data = axi_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    post_read(address, -1, 1, OKAY, 1, expected, mask);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  function automatic int phase_of(logic [31:0] status);
    return int'(status[4:2]);
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  // clip counts before the hand-over and at the response of the last clear_sticky
  longint clips_before_clear;
  longint clips_after_clear;
  longint unknown_before_clear;

  task automatic clear_sticky();
    reg_write(REG_STATUS, ST_STICKY);
    clips_before_clear = clip_count_h[slot(axi_issue_edge - 1)];
    clips_after_clear = clip_count_h[slot(axi_done_edge)];
    unknown_before_clear = unknown_count_h[slot(axi_issue_edge - 1)];
  endtask

  // bench copy of the state that decides the expected output
  logic [31:0] control_value;
  int          active_page;

  task automatic set_control(input logic [31:0] value);
    int view;
    view = -1;
    if (value[0] != control_value[0])
      view = view_push(value[0], page_snap[active_page]);
    reg_write(REG_CONTROL, value);
    control_value = value;
    view_settle(view, axi_done_edge + LATENCY + 8);
  endtask

  task automatic swap_pages();
    int view;
    view = view_push(control_value[0], page_snap[1 - active_page]);
    reg_write(REG_COMMAND, CMD_SWAP);
    active_page = 1 - active_page;
    view_settle(view, axi_done_edge + LATENCY + 8);
  endtask

  // shadow page writes
  task automatic write_shadow_page(input logic [31:0] words [0:PAGE_WORDS-1], input int entries = ENTRIES);
    int snap;
    int shadow;
    shadow = 1 - active_page;
    snap = snap_new(page_snap[shadow]);
    /*verilator unroll_disable*/
    for (int t = 0; t < 5; t++) begin
      reg_write(REG_TABLE_ADDR, t << 8);
      /*verilator unroll_disable*/
      for (int k = 0; k < entries; k++) begin
        reg_write(REG_TABLE_DATA, words[t * ENTRIES + k] & 32'hFFFFFF);
        snap_set(snap, t, k, int'(words[t * ENTRIES + k]));
      end
    end
    page_snap[shadow] = snap;
  endtask

  logic [31:0] page_buffer [0:PAGE_WORDS-1];

  function automatic void random_page(int spread);
    int base;
    /*verilator unroll_disable*/
    for (int k = 0; k < PAGE_WORDS; k++) begin
      base = (k < ENTRIES) ? 1024 : 0;
      page_buffer[k] = {8'h0, 12'(int'($urandom_range(2 * spread)) - spread),
                        12'(base + int'($urandom_range(2 * spread)) - spread)};
    end
  endfunction

  // resets
  task automatic reset_all();
    check_on = 0;
    rst_core_n = 0;
    rst_fabric_n = 0;
    rst_obs_n = 0;
    wait_fabric(8);
    @(posedge clk_obs);
    rst_obs_n <= 1;
    @(posedge clk_fabric);
    rst_fabric_n <= 1;
    @(posedge clk_core);
    rst_core_n <= 1;
    wait_core(12);
    core_defaults();
  endtask

  task automatic core_defaults();
    control_value = CTRL_BYPASS;
    active_page = 0;
    drops_expected = 0;
    drops_uncertain = 0;
  endtask

  // port-to-port latency in bypass
  int measured_latency;

  task automatic measure_latency();
    longint sent;
    int waited;
    tx_mode = TX_SCRIPT;
    wait_core(20);
    tx_script.push_back({1'b1, 32'h1234_5678});
    @(posedge clk_core);
    while (!tx_in_valid)
      @(posedge clk_core);
    sent = cyc;
    waited = 0;
    measured_latency = -1;
    while (waited < 40) begin
      @(posedge clk_core);
      waited++;
      if (tx_out_valid) begin
        measured_latency = int'(cyc - sent);
        if ({tx_out_q, tx_out_i} !== 32'h1234_5678)
          fail($sformatf("bypass output %s after reset, expected the input", sample_text({tx_out_q, tx_out_i})));
        break;
      end
    end
    if (measured_latency != LATENCY)
      fail($sformatf("port-to-port latency %0d cycles, specified %0d", measured_latency, LATENCY));
    wait_core(20);
  endtask

  task automatic init_common();
    int unknown;
    reset_all();
    measure_latency();
    unknown = snap_new(-1);
    page_snap[0] = unknown;
    page_snap[1] = unknown;
    views_clear(1, unknown);
    check_on = 1;
  endtask

  // capture readback
  logic [31:0] capture_buffer[$];

  task automatic read_capture(input bit observation, input int first, input int count);
    logic [31:0] data;
    capture_buffer.delete();
    reg_write(REG_CAPTURE_ADDR, (observation << 12) | first);
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      reg_read(REG_CAPTURE_DATA, data);
      capture_buffer.push_back(data);
    end
  endtask

  // capture sample 0 in the stream histories
  function automatic longint find_tx(longint low, longint high, int first = 0);
    bit ok;
    for (longint t = low; t <= high; t++) begin
      ok = 1;
      for (int k = 0; k < capture_buffer.size() && ok; k++)
        if (!out_valid_h[slot(t + first + k)] || out_data_h[slot(t + first + k)] != capture_buffer[k])
          ok = 0;
      if (ok)
        return t;
    end
    return -1;
  endfunction

  function automatic longint find_obs(longint low, longint high, int first = 0);
    bit ok;
    for (longint j = low; j <= high; j++) begin
      ok = 1;
      for (int k = 0; k < capture_buffer.size() && ok; k++)
        if (obs_hist[slot(j + first + k)] != capture_buffer[k])
          ok = 0;
      if (ok)
        return j;
    end
    return -1;
  endfunction

  task automatic wait_idle(input int max_polls, output logic [31:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while (status[0] && polls < max_polls) begin
      read_status(status);
      polls++;
    end
    if (status[0])
      fail($sformatf("sequencer still busy (phase %0d) after %0d polls", phase_of(status), polls));
  endtask

  // capture-only probe
  longint probe_t0;
  longint probe_j0;
  longint probe_issue;

  task automatic probe_capture(input int delay);
    logic [31:0] status;
    longint obs_at_issue;
    reg_write(REG_OBS_DELAY, delay);
    set_control((control_value & ~32'h30) | CTRL_CAPTURE_ONLY);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);
    probe_issue = axi_issue_edge;
    obs_at_issue = obs_index_h[slot(probe_issue)];
    wait_idle(200, status);
    if ((status & ST_STICKY) != ST_DONE)
      fail($sformatf("capture-only START: STATUS 0x%08h, expected DONE alone", status));
    read_capture(0, 0, 16);
    probe_t0 = find_tx(probe_issue, probe_issue + 300);
    if (probe_t0 < 0)
      fail("transmit capture not found in the output stream");
    read_capture(1, 0, 16);
    probe_j0 = find_obs(obs_at_issue - 200, obs_at_issue + delay + 400);
    if (probe_j0 < 0)
      fail("observation capture not found in the observation stream");
  endtask

  // observation pairing
  longint start_latency;

  task automatic calibrate_pairing(input int delay);
    int needed;
    int transmit_index;
    probe_capture(0);
    needed = positive_mod(0 - probe_j0 + probe_t0 + obs_lag - LATENCY - tx_base, tx_period);
    obs_lag = positive_mod(obs_lag + delay - needed, tx_period);
    wait_core(64);
    probe_capture(delay);
    transmit_index = positive_mod(probe_t0 - LATENCY - tx_base, tx_period);
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      if (capture_buffer[k] != obs_seq[positive_mod(transmit_index + k, obs_period)])
        fail($sformatf("OBS_DELAY %0d: observation capture sample %0d %s is not paired with transmit sample %0d", delay,
                       k, sample_text(capture_buffer[k]), transmit_index + k));
    start_latency = probe_t0 - probe_issue;
    note($sformatf("OBS_DELAY %0d pairs the streams (START to capture %0d cycles)", delay, start_latency));
  endtask

  task automatic start_periodic(input int period);
    tx_period = period;
    obs_period = period;
    obs_lag = 0;
    obs_mode = OBS_SEQ;
    tx_base = cyc + 4;
    tx_mode = TX_SEQ;
  endtask

  task automatic wait_obs_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    read_status(status);
    while (!(status & ST_OBS_RUNNING) && polls < 100) begin
      read_status(status);
      polls++;
    end
    if (!(status & ST_OBS_RUNNING))
      fail("OBS_RUNNING did not rise with the observation stream running");
  endtask

  // table sweep over all index levels
  logic [32:0] sweep_samples [0:SWEEP_LENGTH-1];
  logic [32:0] sweep_expected [0:SWEEP_LENGTH-1];
  bit          sweep_has_file;

  task automatic table_sweep(input string label);
    longint start;
    int mismatches;
    logic [32:0] want;
    int saved_mode;
    saved_mode = tx_mode;
    tx_mode = TX_IDLE;
    wait_core(8);
    tx_script.delete();
    for (int k = 0; k < SWEEP_LENGTH; k++)
      tx_script.push_back(sweep_has_file ? sweep_samples[k] : sweep_in[k]);
    tx_mode = TX_SCRIPT;
    @(posedge clk_core);
    while (tx_script.size() == SWEEP_LENGTH)
      @(posedge clk_core);
    start = cyc;
    wait_core(SWEEP_LENGTH + LATENCY + 8);
    mismatches = 0;
    if (sweep_has_file) begin
      for (int k = 0; k < SWEEP_LENGTH; k++) begin
        want = sweep_expected[k];
        if (out_valid_h[slot(start + k + LATENCY)] != want[32]
            || (want[32] && out_data_h[slot(start + k + LATENCY)] != want[31:0]))
          mismatches++;
      end
      if (mismatches != 0)
        fail($sformatf("%s: %0d table sweep outputs differ from the model", label, mismatches));
    end
    note($sformatf("%s: table sweep over 64 index levels done", label));
    tx_mode = saved_mode;
  endtask

  task automatic load_sweep(input logic [32:0] samples [0:SWEEP_LENGTH-1], input logic [32:0] expected [0:SWEEP_LENGTH-1]);
    for (int k = 0; k < SWEEP_LENGTH; k++) begin
      sweep_samples[k] = samples[k];
      sweep_expected[k] = expected[k];
    end
    sweep_has_file = 1;
  endtask

  // watchdog from the lane count
  int lanes;

  task automatic set_watchdog(input int passes, input int extra);
    logic [31:0] value;
    reg_read(REG_CAPABILITY, value);
    lanes = (value[1:0] == 0) ? 1 : int'(value[1:0]);
    watchdog_limit = cyc + extra + 40000 + passes * (1022 * ((104 + lanes - 1) / lanes) + 4000);
  endtask

  task automatic check_drop_count(input string label);
    logic [31:0] value;
    reg_read(REG_DROP_COUNT, value);
    if (drops_uncertain)
      note($sformatf("%s: DROP_COUNT %0d not judged (drops next to a core reset)", label, value));
    else if (value != ((drops_expected > 65535) ? 65535 : drops_expected))
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d", label, value, drops_expected));
  endtask

  task automatic clear_drop_count();
    reg_write(REG_DROP_COUNT, 0);
    drops_expected = 0;
    drops_uncertain = 0;
  endtask

  task automatic expect_status(input string label, input logic [31:0] status, input logic [31:0] expected,
                               input logic [31:0] mask);
    if ((status & mask) != (expected & mask))
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h in mask 0x%08h", label, status, expected, mask));
  endtask

  // clipped outputs seen by the monitor at edges first to last, -1 if any of them is not known
  function automatic int clips_between(longint first, longint last);
    if (unknown_count_h[slot(last)] != unknown_count_h[slot(first - 1)])
      return -1;
    return int'(clip_count_h[slot(last)] - clip_count_h[slot(first - 1)]);
  endfunction

  // SATURATED in a status just read, against the clips seen at tx_out since the last clear_sticky. It is not
  // judged when a clip came while the clear or the read was under way, because the core takes each at an edge
  // inside its access.
  task automatic check_saturated(input string label, input logic [31:0] status);
    longint between;
    longint overlapping;
    if (unknown_count_h[slot(axi_done_edge - 1)] != unknown_before_clear)
      return;
    between = clip_count_h[slot(axi_issue_edge)] - clips_after_clear;
    overlapping = clip_count_h[slot(axi_done_edge - 1)] - clips_before_clear;
    if (between > 0 || overlapping == 0)
      expect_status(label, status, (between > 0) ? ST_SATURATED : 0, ST_SATURATED);
  endtask

  // +test=workload
  task automatic run_workload();
    logic [31:0] status;
    logic [31:0] value;
    longint      window_start;
    longint      rate_from;
    longint      rate_count;
    longint      issue_edge;
    longint      target;
    longint      accumulate_first;
    longint      accumulate_end;
    longint      last_busy_poll;
    longint      done_edge;
    int          fill_view;
    int          new_snap;
    int          phase;
    int          last_phase;
    bit          pending;

    init_common();
    set_watchdog(1, 40000);
    load_sweep(workload_sweep_in, workload_sweep);

    reg_expect(REG_ID, 32'h4450_4431);
    reg_read(REG_CAPABILITY, value);
    lanes = int'(value[1:0]);
    if (value[23:8] != 16'h0D40 || lanes < 1 || lanes > 3 || value[31:24] != 0 || value[7:2] != 0)
      fail($sformatf("CAPABILITY 0x%08h", value));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE tx_latency_cycles %0d", measured_latency);

    // steady stream in bypass, observation paired through the amplifier model
    for (int k = 0; k < 2047; k++) begin
      tx_seq[k] = workload_tx[k];
      obs_seq[k] = workload_obs[k];
    end
    start_periodic(2047);
    wait_obs_running();
    wait_core(64);
    rate_from = cyc;
    rate_count = outputs_valid;
    wait_core(4096);
    $display("FIGURE tx_samples_per_cycle %0.3f", real'(outputs_valid - rate_count) / real'(cyc - rate_from));

    // old page becomes active, the fill will write page 0
    for (int k = 0; k < PAGE_WORDS; k++)
      page_buffer[k] = workload_old[k];
    write_shadow_page(page_buffer);
    swap_pages();
    reg_write(REG_OBS_GAIN, workload_params[PAR_OBS_GAIN]);
    reg_write(REG_SHIFT, workload_params[PAR_SHIFT]);
    reg_write(REG_LAMBDA, workload_params[PAR_LAMBDA]);
    reg_write(REG_IRQ_ENABLE, ST_DONE);
    calibrate_pairing(64);

    // START timed so that the capture holds stream samples W.. of the vectors
    set_control(CTRL_BYPASS | CTRL_AUTO_SWAP);
    clear_sticky();
    window_start = workload_params[PAR_WINDOW];
    target = -1;
    issue_edge = tx_base + window_start + LATENCY - start_latency;
    issue_edge += ((cyc + 200 - issue_edge) / 2047 + 1) * 2047;
    /*verilator unroll_disable*/
    for (int m = 0; m < 4 && target < 0; m++) begin
      if (positive_mod(issue_edge - probe_issue, 2) == 0)
        target = issue_edge;
      issue_edge += 2047;
    end
    axi_write_raw(REG_COMMAND, CMD_START, 4'hF, target);
    if (axi_resp !== OKAY)
      fail("adaptation START refused");

    // phases by polling; accumulate_cycles is the span from the first poll that reads accumulate to the first poll
    // that reads any later phase, so each end carries at most one poll interval (about 10 core cycles)
    accumulate_first = -1;
    accumulate_end = -1;
    last_busy_poll = -1;
    fill_view = -1;
    new_snap = snap_from_words(workload_tables);
    last_phase = PH_CAPTURE;
    pending = 1;
    while (pending) begin
      read_status(status);
      phase = phase_of(status);
      if (status[0]) begin
        last_busy_poll = axi_done_edge;
        if ((status & ST_PAGE) != ((active_page != 0) ? ST_PAGE : 0))
          fail($sformatf("ACTIVE_PAGE changed during phase %0d", phase));
      end
      if (phase == PH_ACCUMULATE && accumulate_first < 0) begin
        accumulate_first = axi_done_edge;
        set_control(CTRL_AUTO_SWAP);
      end
      if (phase > PH_ACCUMULATE && accumulate_end < 0)
        accumulate_end = axi_done_edge;
      if (phase >= PH_SOLVE && fill_view < 0)
        fill_view = view_push(0, new_snap);
      if (phase < last_phase && status[0])
        fail($sformatf("phase went back from %0d to %0d", last_phase, phase));
      last_phase = phase;
      if (!status[0]) begin
        pending = 0;
        done_edge = axi_done_edge;
      end
      if (cyc > watchdog_limit - 1000)
        pending = 0;
    end
    if (accumulate_first < 0 || accumulate_end < 0 || fill_view < 0)
      fail("adaptation phases not seen: accumulate, then solve or fill");
    else
      $display("FIGURE accumulate_cycles %0d", accumulate_end - accumulate_first);
    expect_status("adaptation end", status, ST_DONE | ST_SWAPPED | ((active_page != 0) ? 0 : ST_PAGE),
                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1F);
    check_saturated("adaptation end", status);
    active_page = 1 - active_page;
    page_snap[active_page] = new_snap;
    view_settle(fill_view, done_edge + LATENCY + 8);
    wait_fabric(4);
    if (irq !== 1'b1)
      fail("irq low with DONE set and enabled");

    // the capture held the planned window
    read_capture(0, 0, 8);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      if (capture_buffer[k] != workload_tx[positive_mod(window_start + k, 2047)])
        fail($sformatf("adaptation capture sample %0d is %s, the vectors assume stream sample %0d", k,
                       sample_text(capture_buffer[k]), window_start + k));
    read_capture(1, 0, 8);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      if (capture_buffer[k] != workload_obs[positive_mod(window_start + k, 2047)])
        fail($sformatf("adaptation observation sample %0d is %s, the vectors assume stream sample %0d", k,
                       sample_text(capture_buffer[k]), window_start + k));

    clear_sticky();
    wait_fabric(6);
    if (irq !== 1'b0)
      fail("irq still high after DONE was cleared");

    // every output on the new page, then every entry through the sweep
    wait_core(3000);
    if (view_now != fill_view)
      fail($sformatf("output still on view %0d after the swap, expected %0d", view_now, fill_view));
    else if (view_seen[fill_view] >= 0 && view_seen[fill_view] < last_busy_poll - 4)
      fail($sformatf("output switched to the new page at edge %0d, before the fill ended (poll at %0d)",
                     view_seen[fill_view], last_busy_poll));
    table_sweep("workload");
    wait_core(64);
  endtask

  // +test=fullscale
  task automatic run_fullscale();
    logic [31:0] status;
    int          phase;
    int          last_phase;
    int          captures;
    int          accumulates;
    int          fill_page;
    int          fill_snap;
    int          fill_view;
    bit          fill_seen;
    bit          pending;
    longint      swap_accepted;

    init_common();
    set_watchdog(4, 20000);
    load_sweep(fullscale_sweep_in, fullscale_sweep);
    for (int k = 0; k < 2; k++) begin
      tx_seq[k] = fullscale_tx[k];
      obs_seq[k] = fullscale_obs[k];
    end
    start_periodic(2);
    wait_obs_running();
    calibrate_pairing(2);
    reg_write(REG_OBS_GAIN, fullscale_params[PAR_OBS_GAIN]);
    reg_write(REG_SHIFT, fullscale_params[PAR_SHIFT]);
    reg_write(REG_LAMBDA, fullscale_params[PAR_LAMBDA]);
    reg_write(REG_IRQ_ENABLE, ST_DONE | ST_DROPPED);
    set_control(CTRL_BYPASS | CTRL_AUTO_SWAP | (fullscale_params[PAR_ACCUM_COUNT] << 4));
    reg_write(REG_TABLE_ADDR, 32'h005);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);

    captures = 0;
    accumulates = 0;
    last_phase = PH_IDLE;
    fill_seen = 0;
    pending = 1;
    fill_page = 1 - active_page;
    fill_snap = snap_from_words(fullscale_tables);
    fill_view = -1;
    while (pending) begin
      read_status(status);
      phase = phase_of(status);
      if (phase == PH_CAPTURE && last_phase != PH_CAPTURE)
        captures++;
      if (phase == PH_ACCUMULATE && last_phase != PH_ACCUMULATE)
        accumulates++;
      last_phase = phase;
      if ((status & ST_DROPPED) && drops_expected == 0)
        fail("DROPPED set with no sample dropped");
      if (phase == PH_FILL)
        fill_seen = 1;
      if (!status[0] || fill_seen)
        pending = 0;
    end
    if (!fill_seen)
      fail($sformatf("fill not seen by polling; adaptation ended with STATUS 0x%08h", status));
    else begin
      fill_view = view_push(1, fill_snap);

      // refused in the fill
      reg_write(REG_TABLE_DATA, 32'h7FF_7FF, SLVERR);
      reg_expect(REG_TABLE_ADDR, 32'h005);
      reg_write(REG_COMMAND, CMD_START, SLVERR);
      read_status(status);
      if (phase_of(status) != PH_FILL)
        fail($sformatf("phase %0d after the refused accesses, the fill should still run", phase_of(status)));

      // SWAP held by the fill, then the fabric reset drops it; the core still completes it
      fork
        axi_write_raw(REG_COMMAND, CMD_SWAP, 4'hF);
        begin
          wait (write_accepted);
          wait_fabric(3);
          swap_accepted = cyc;
          response_tolerated_until = cyc + 8;
          rst_fabric_n <= 0;
          wait_fabric(6);
          rst_fabric_n <= 1;
        end
      join
      if (!axi_dropped)
        fail("SWAP during the fill was answered before the fabric reset (not held)");
      wait (rst_fabric_n);
      axi_read_raw(REG_STATUS);
      status = axi_rdata;
      if (axi_resp !== OKAY)
        fail("first read after the fabric reset not OKAY");
      note($sformatf("first access after the fabric reset answered %0d cycles after the reset ended",
                     axi_done_edge - swap_accepted));
      if (phase_of(status) != PH_IDLE)
        wait_idle(50, status);
    end
    expect_status("four-pass adaptation", status,
                  ST_DONE | ST_SWAPPED | ((fill_page != 0) ? ST_PAGE : 0), ST_STICKY | ST_PAGE | 32'h1F);
    if (captures != 4 || accumulates != 4)
      fail($sformatf("%0d captures and %0d accumulate passes seen, ACCUM_COUNT asks for 4", captures, accumulates));
    active_page = fill_page;
    page_snap[fill_page] = fill_snap;
    view_settle(fill_view, cyc + LATENCY + 8);
    wait_fabric(4);
    if (irq !== 1'b1)
      fail("irq low after the fabric reset with DONE set and enabled");
    note($sformatf("model result: %0d of 640 gain parts saturated at Q2.10", fullscale_params[PAR_SATURATED]));

    set_control(CTRL_AUTO_SWAP);
    wait_core(200);
    table_sweep("fullscale");
  endtask

  // +test=conflicts
  task automatic run_conflicts();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] table_address;
    int          phase;
    int          fill_snap;
    int          fill_page;
    int          fill_view;
    int          view;
    int          snap;
    int          swaps;
    int          race_writes;
    bit          in_fill;
    bit          held;
    longint      normal_latency;
    longint      latency;
    int          race_entry;

    init_common();
    set_watchdog(1, 60000);
    load_sweep(conflicts_sweep_in, conflicts_sweep);
    for (int k = 0; k < 2; k++) begin
      tx_seq[k] = conflicts_tx[k];
      obs_seq[k] = conflicts_obs[k];
    end
    start_periodic(2);

    // both pages known: random page 1 made active, random page 0 in the shadow
    random_page(300);
    write_shadow_page(page_buffer);
    reg_write(REG_COMMAND, CMD_SWAP);
    normal_latency = axi_done_edge - axi_issue_edge;
    active_page = 1;
    random_page(300);
    write_shadow_page(page_buffer);
    wait_obs_running();
    calibrate_pairing(3);
    reg_write(REG_OBS_GAIN, conflicts_params[PAR_OBS_GAIN]);
    reg_write(REG_SHIFT, conflicts_params[PAR_SHIFT]);
    reg_write(REG_LAMBDA, conflicts_params[PAR_LAMBDA]);
    set_control(CTRL_BYPASS | CTRL_AUTO_SWAP);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);

    // capture
    read_status(status);
    if (phase_of(status) != PH_CAPTURE)
      fail($sformatf("phase %0d right after START, expected capture", phase_of(status)));
    reg_write(REG_COMMAND, CMD_START, SLVERR);
    reg_read(REG_CAPTURE_DATA, value, SLVERR);
    read_status(status);
    if (phase_of(status) != PH_CAPTURE)
      fail("capture not running around the refused START");

    // accumulate
    while (phase_of(status) == PH_CAPTURE)
      read_status(status);
    if (phase_of(status) != PH_ACCUMULATE)
      fail($sformatf("phase %0d after the capture, expected accumulate", phase_of(status)));
    reg_write(REG_COMMAND, CMD_START, SLVERR);
    reg_read(REG_CAPTURE_DATA, value, SLVERR);
    set_control(CTRL_AUTO_SWAP);
    read_status(status);
    if (phase_of(status) != PH_ACCUMULATE)
      fail("accumulate not running around the refused START");

    // solve
    while (phase_of(status) == PH_ACCUMULATE)
      read_status(status);
    if (phase_of(status) != PH_SOLVE)
      fail($sformatf("phase %0d after accumulate, expected solve", phase_of(status)));
    reg_write(REG_COMMAND, CMD_START, SLVERR);

    // swaps and shadow writes until the fill; a swap held by the fill merges with it, so each swap view also
    // accepts the filled tables
    fill_snap = snap_from_words(conflicts_tables);
    race_entry = 0;
    swaps = 0;
    race_writes = 0;
    in_fill = 0;
    held = 0;
    while (!in_fill && !held && cyc < watchdog_limit - 2000) begin
      read_status(status);
      phase = phase_of(status);
      if (phase == PH_FILL) begin
        in_fill = 1;
        break;
      end
      if (phase != PH_SOLVE) begin
        fail($sformatf("phase %0d during the solve loop", phase));
        break;
      end
      view = view_push(0, page_snap[1 - active_page], fill_snap);
      reg_write(REG_COMMAND, CMD_SWAP);
      latency = axi_done_edge - axi_issue_edge;
      swaps++;
      if (latency > normal_latency + 8) begin
        held = 1;
        fill_page = 1 - active_page;
        active_page = fill_page;
        page_snap[fill_page] = fill_snap;
        view_settle(view, axi_done_edge + LATENCY + 8);
        note($sformatf("SWAP %0d was held %0d cycles by the fill", swaps, latency - normal_latency));
        break;
      end
      active_page = 1 - active_page;
      view_settle(view, axi_done_edge + LATENCY + 8);
      wait_core(LATENCY + 10);
      view_alt[view] = -1;
      if (view_used_alt[view] != 0)
        fail($sformatf("after SWAP %0d in the solve, outputs showed filled tables before any fill", swaps));

      // table 0 entry 0 is not used by the stream and is the fill's first entry
      reg_write(REG_TABLE_ADDR, race_entry);
      axi_write_raw(REG_TABLE_DATA, 32'h00A_5A5);
      if (axi_resp === OKAY) begin
        race_writes++;
        snap = snap_new(page_snap[1 - active_page]);
        snap_set(snap, 0, race_entry, 32'h00A_5A5);
        page_snap[1 - active_page] = snap;
      end else if (axi_resp === SLVERR) begin
        in_fill = 1;
        reg_expect(REG_TABLE_ADDR, race_entry);
      end else
        fail("TABLE_DATA write during solve: no valid response");
    end
    note($sformatf("%0d swaps and %0d accepted table writes during the solve", swaps, race_writes));

    if (in_fill) begin
      fill_page = 1 - active_page;
      fill_view = view_push(0, fill_snap);
      reg_write(REG_TABLE_ADDR, race_entry);
      axi_write_raw(REG_TABLE_DATA, 32'h055_A5A);
      if (axi_resp !== SLVERR)
        fail($sformatf("TABLE_DATA write during the fill answered %s", resp_name(axi_resp)));
      reg_read(REG_TABLE_ADDR, table_address);
      if (table_address != race_entry)
        fail($sformatf("TABLE_ADDR moved to 0x%03h after a refused write", table_address));
      reg_write(REG_COMMAND, CMD_START, SLVERR);
      view = view_push(0, page_snap[1 - fill_page]);
      reg_write(REG_COMMAND, CMD_SWAP);
      latency = axi_done_edge - axi_issue_edge;
      if (latency <= normal_latency + 8) begin
        fail($sformatf("SWAP during the fill answered after %0d cycles: not held", latency));
        active_page = 1 - fill_page;
        view_settle(view, axi_done_edge + LATENCY + 8);
      end else begin
        held = 1;
        note($sformatf("fill seen: START and TABLE_DATA refused, SWAP held %0d cycles", latency - normal_latency));
        active_page = fill_page;
        if (view_now >= view)
          fail("outputs went back to the old page after the fill: the held SWAP and the fill swapped twice");
        else
          view_drop(view);
        view_settle(fill_view, axi_done_edge + LATENCY + 8);
      end
      page_snap[fill_page] = fill_snap;
    end else if (!held)
      fail("neither the fill nor a held SWAP seen");

    read_status(status);
    if (status[0])
      fail($sformatf("phase %0d after the held SWAP was answered", phase_of(status)));
    expect_status("adaptation with conflicts", status, ST_DONE | ST_SWAPPED | ((active_page != 0) ? ST_PAGE : 0),
                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1F);
    check_saturated("adaptation with conflicts", status);
    note($sformatf("model result: %0d of 640 gain parts saturated at Q2.10", conflicts_params[PAR_SATURATED]));

    // filled page, then the other page, entry by entry
    wait_core(200);
    table_sweep("conflicts filled page");
    sweep_has_file = 0;
    swap_pages();
    wait_core(200);
    table_sweep("conflicts other page");
  endtask

  // +test=solve_fail
  task automatic run_solve_fail();
    logic [31:0] status;
    logic [31:0] value;
    int          snap;

    init_common();
    set_watchdog(1, 20000);
    sweep_has_file = 0;
    obs_mode = OBS_ZERO;
    tx_amplitude = 11000;
    tx_gap_percent = 0;
    tx_mode = TX_RANDOM;
    random_page(400);
    write_shadow_page(page_buffer, 16);
    swap_pages();
    random_page(400);
    write_shadow_page(page_buffer, 16);
    set_control(CTRL_AUTO_SWAP);
    wait_obs_running();
    reg_write(REG_OBS_GAIN, solvefail_params[PAR_OBS_GAIN]);
    reg_write(REG_LAMBDA, solvefail_params[PAR_LAMBDA]);
    reg_write(REG_IRQ_ENABLE, ST_SOLVE_FAIL);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);
    read_status(status);
    while (phase_of(status) == PH_CAPTURE)
      read_status(status);
    if (phase_of(status) != PH_ACCUMULATE)
      fail($sformatf("phase %0d after the capture, expected accumulate", phase_of(status)));
    reg_write(REG_COMMAND, CMD_START, SLVERR);
    reg_read(REG_CAPTURE_DATA, value, SLVERR);

    // a host write to the shadow page while accumulating is served
    reg_write(REG_TABLE_ADDR, 32'h105);
    reg_write(REG_TABLE_DATA, 32'h0FF_123);
    snap = snap_new(page_snap[1 - active_page]);
    snap_set(snap, 1, 5, 32'h0FF_123);
    page_snap[1 - active_page] = snap;
    reg_expect(REG_TABLE_ADDR, 32'h106);

    wait_idle(20000, status);
    expect_status("zero observation", status, ST_SOLVE_FAIL | ((active_page != 0) ? ST_PAGE : 0),
                  ST_SOLVE_FAIL | ST_SWAPPED | ST_DROPPED | ST_ABORT | ST_PAGE | 32'h1F);
    wait_fabric(4);
    if (irq !== 1'b1)
      fail("irq low with SOLVE_FAIL set and enabled");
    wait_core(500);

    // both pages as they were
    swap_pages();
    wait_core(1500);
    swap_pages();
    wait_core(300);
  endtask

  // +test=narrowband
  task automatic timed_adaptation(input string label, input logic [31:0] params [0:7],
                                  input logic [31:0] tables [0:PAGE_WORDS-1]);
    logic [31:0] status;
    longint      window_start;
    longint      issue_edge;
    longint      target;
    int          fill_page;

    set_control(CTRL_BYPASS | CTRL_AUTO_SWAP);
    reg_write(REG_LAMBDA, params[PAR_LAMBDA]);
    clear_sticky();

    // START timed so that the capture holds stream samples W.. of the vectors
    window_start = params[PAR_WINDOW];
    target = -1;
    issue_edge = tx_base + window_start + LATENCY - start_latency;
    issue_edge += ((cyc + 200 - issue_edge) / tx_period + 1) * tx_period;
    /*verilator unroll_disable*/
    for (int m = 0; m < 4 && target < 0; m++) begin
      if (positive_mod(issue_edge - probe_issue, 2) == 0)
        target = issue_edge;
      issue_edge += tx_period;
    end
    axi_write_raw(REG_COMMAND, CMD_START, 4'hF, target);
    if (axi_resp !== OKAY)
      fail($sformatf("%s: START refused", label));
    wait_idle(20000, status);

    fill_page = 1 - active_page;
    expect_status(label, status, ST_DONE | ST_SWAPPED | ((fill_page != 0) ? ST_PAGE : 0),
                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1F);
    check_saturated(label, status);
    active_page = fill_page;
    page_snap[fill_page] = snap_from_words(tables);

    read_capture(0, 0, 8);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      if (capture_buffer[k] != tx_seq[positive_mod(window_start + k, tx_period)])
        fail($sformatf("%s: capture sample %0d is %s, the vectors assume stream sample %0d", label, k,
                       sample_text(capture_buffer[k]), window_start + k));
    read_capture(1, 0, 8);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      if (capture_buffer[k] != obs_seq[positive_mod(window_start + k, tx_period)])
        fail($sformatf("%s: observation sample %0d is %s, the vectors assume stream sample %0d", label, k,
                       sample_text(capture_buffer[k]), window_start + k));

    // new page through the stream, then every entry through the sweep
    set_control(CTRL_AUTO_SWAP);
    wait_core(1500);
    table_sweep(label);
  endtask

  task automatic run_narrowband();
    init_common();
    set_watchdog(2, 60000);
    for (int k = 0; k < 2047; k++) begin
      tx_seq[k] = narrowband_tx[k];
      obs_seq[k] = narrowband_obs[k];
    end
    start_periodic(2047);
    wait_obs_running();
    reg_write(REG_OBS_GAIN, narrowband1_params[PAR_OBS_GAIN]);
    reg_write(REG_SHIFT, narrowband1_params[PAR_SHIFT]);
    calibrate_pairing(64);

    load_sweep(narrowband1_sweep_in, narrowband1_sweep);
    timed_adaptation("narrowband first window", narrowband1_params, narrowband1_tables);
    load_sweep(narrowband2_sweep_in, narrowband2_sweep);
    timed_adaptation("narrowband second window", narrowband2_params, narrowband2_tables);
    wait_core(64);
  endtask

  // +test=resets
  task automatic core_reset_pulse(input int hold);
    int view;
    view = view_push(1, page_snap[0]);
    rst_core_n <= 0;
    wait_core(hold);
    rst_core_n <= 1;
    core_defaults();
    view_settle(view, cyc + LATENCY + 8);
  endtask

  task automatic check_core_defaults(input string label);
    reg_expect(REG_CONTROL, CTRL_BYPASS);
    reg_expect(REG_STATUS, 0, ~ST_OBS_RUNNING & ~ST_OBS_LOST);
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_OBS_DELAY, 0);
    reg_expect(REG_OBS_GAIN, 32'h0000_4000);
    reg_expect(REG_SHIFT, 0);
    reg_expect(REG_LAMBDA, 0);
    reg_expect(REG_DROP_COUNT, 0);
    reg_expect(REG_TABLE_ADDR, 0);
    reg_expect(REG_CAPTURE_ADDR, 0);
    note($sformatf("%s: registers at their reset values", label));
  endtask

  task automatic set_core_registers();
    reg_write(REG_OBS_DELAY, 32'h155);
    reg_write(REG_OBS_GAIN, 32'h1234_5678);
    reg_write(REG_SHIFT, 32'h52);
    reg_write(REG_LAMBDA, 32'hDEAD_BEEF);
    reg_write(REG_IRQ_ENABLE, ST_SWAPPED);
    reg_write(REG_TABLE_ADDR, 32'h20A);
    reg_write(REG_CAPTURE_ADDR, 32'h1003);
  endtask

  // first capture allowed
  task automatic first_capture(input string label);
    logic [31:0] status;
    longint t0;
    longint j0;
    longint issue;
    longint obs_at_issue;
    int attempts;
    bit started;
    set_control(CTRL_BYPASS | CTRL_CAPTURE_ONLY);
    attempts = 0;
    started = 0;
    while (!started && attempts < 40) begin
      clear_sticky();
      reg_write(REG_COMMAND, CMD_START);
      issue = axi_issue_edge;
      obs_at_issue = obs_index_h[slot(issue)];
      read_status(status);
      attempts++;
      if (!(status & ST_ABORT))
        started = 1;
    end
    if (!started) begin
      fail($sformatf("%s: every START aborted", label));
      return;
    end
    wait_idle(200, status);
    if ((status & ST_STICKY & ~ST_OBS_LOST) != ST_DONE)
      fail($sformatf("%s: capture ended with STATUS 0x%08h", label, status));
    read_capture(0, 0, 64);
    t0 = find_tx(issue, issue + 200);
    if (t0 < 0)
      fail($sformatf("%s: transmit capture samples 0..63 are not a stretch of the output", label));
    read_capture(0, 1000, 24);
    if (t0 >= 0 && find_tx(t0, t0, 1000) != t0)
      fail($sformatf("%s: transmit capture samples 1000..1023 do not follow", label));
    read_capture(1, 0, 64);
    j0 = find_obs(obs_at_issue - 100, obs_at_issue + 200);
    if (j0 < 0)
      fail($sformatf("%s: observation capture samples 0..63 are not a stretch of the stream", label));
    read_capture(1, 1000, 24);
    if (j0 >= 0 && find_obs(j0, j0, 1000) != j0)
      fail($sformatf("%s: observation capture samples 1000..1023 do not follow", label));
    note($sformatf("%s: capture after %0d START attempts matches both streams", label, attempts));
  endtask

  // core reset from a falling fabric edge, with an address phase at its rising edge address_edge (0 for none)
  int ready_last_aw;
  int ready_last_ar;
  bit address_taken;

  task automatic reset_with_address(input int address_edge, input bit read, input logic [11:0] address);
    ready_last_aw = 0;
    ready_last_ar = 0;
    address_taken = 0;
    @(negedge clk_fabric);
    fork
      core_reset_pulse(6);
      begin
        bit aw_open;
        bit ar_open;
        aw_open = 1;
        ar_open = 1;
        for (int p = 1; p <= 8; p++) begin
          if (p == address_edge) begin
            if (read) begin
              s_axi_arvalid = 1;
              s_axi_araddr = address;
            end else begin
              s_axi_awvalid = 1;
              s_axi_awaddr = address;
            end
          end
          @(posedge clk_fabric);
          aw_open &= s_axi_awready;
          ar_open &= s_axi_arready;
          if (aw_open)
            ready_last_aw = p;
          if (ar_open)
            ready_last_ar = p;
          if (p == address_edge)
            address_taken = read ? s_axi_arready : s_axi_awready;
          @(negedge clk_fabric);
          if (p == address_edge) begin
            s_axi_awvalid = 0;
            s_axi_arvalid = 0;
          end
        end
      end
    join
  endtask

  localparam int HS_AW = 0;
  localparam int HS_W = 1;
  localparam int HS_B = 2;
  localparam int HS_AR = 3;
  localparam int HS_R = 4;

  function automatic logic handshake_ready(int channel);
    case (channel)
      HS_AW: return s_axi_awready;
      HS_W: return s_axi_wready;
      HS_B: return s_axi_bvalid;
      HS_AR: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  // waits from a falling fabric edge for the handshake and returns on the next falling edge
  task automatic wait_ready(input string label, input int channel);
    int waited;
    waited = 0;
    @(posedge clk_fabric);
    while (!handshake_ready(channel) && waited < 200) begin
      @(posedge clk_fabric);
      waited++;
    end
    if (!handshake_ready(channel))
      fail($sformatf("%s: no handshake after %0d fabric cycles", label, waited));
    @(negedge clk_fabric);
  endtask

  // The ready outputs are registered, so they can still be high at the first fabric edge that sees the core reset.
  // An address taken there belongs to an access accepted in the reset and must be refused however late it completes.
  task automatic accesses_at_reset_edge();
    logic [1:0]  responses [3];
    logic [31:0] read_values [3];
    logic [31:0] value;
    int          aw_edge;
    int          ar_edge;
    int          count;
    int          waited;

    // last edges with the ready outputs high
    reset_with_address(0, 0, 0);
    aw_edge = ready_last_aw;
    ar_edge = ready_last_ar;
    wait_core(40);
    if (aw_edge == 0 || ar_edge == 0 || aw_edge == 8 || ar_edge == 8) begin
      fail($sformatf("bench: AWREADY last high at fabric edge %0d and ARREADY at %0d of a core reset", aw_edge,
                     ar_edge));
      return;
    end

    // lone AW at that edge, W after the reset
    write_outstanding = 1;
    reset_with_address(aw_edge, 0, REG_CONTROL);
    if (!address_taken)
      fail($sformatf("AW not taken at fabric edge %0d of the core reset, where AWREADY was high before", aw_edge));
    wait_fabric(8);
    @(negedge clk_fabric);
    s_axi_wvalid = 1;
    s_axi_wdata = CTRL_BYPASS | CTRL_CAPTURE_ONLY | 32'h30;
    s_axi_wstrb = 4'hF;
    wait_ready("W after the core reset", HS_W);
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    wait_ready("B of the write taken in the core reset", HS_B);
    responses[0] = s_axi_bresp;
    s_axi_bready = 0;
    write_outstanding = 0;
    if (responses[0] !== SLVERR)
      fail($sformatf("write whose AW was taken in the core reset answered %s", resp_name(responses[0])));
    reg_read(REG_CONTROL, value);
    if (value !== CTRL_BYPASS)
      fail($sformatf("write whose AW was taken in the core reset was performed: CONTROL 0x%08h", value));

    // AR at that edge, waiting behind a read whose answer is held by RREADY low
    read_outstanding = 1;
    s_axi_rready = 0;
    @(negedge clk_fabric);
    s_axi_arvalid = 1;
    s_axi_araddr = REG_ID;
    wait_ready("AR of the first read", HS_AR);
    s_axi_arvalid = 0;
    wait_ready("R of the first read", HS_R);
    s_axi_arvalid = 1;
    s_axi_araddr = REG_CONTROL;
    wait_ready("AR of the second read", HS_AR);
    s_axi_arvalid = 0;
    wait_fabric(20);
    reset_with_address(ar_edge, 1, REG_CAPTURE_DATA);
    if (!address_taken)
      fail($sformatf("AR not taken at fabric edge %0d of the core reset, where ARREADY was high before", ar_edge));
    wait_fabric(8);
    @(negedge clk_fabric);
    s_axi_rready = 1;
    count = 0;
    waited = 0;
    while (count < 3 && waited < 200) begin
      @(posedge clk_fabric);
      waited++;
      if (s_axi_rvalid) begin
        responses[count] = s_axi_rresp;
        read_values[count] = s_axi_rdata;
        count++;
      end
    end
    @(negedge clk_fabric);
    s_axi_rready = 0;
    read_outstanding = 0;
    if (count < 3)
      fail($sformatf("%0d of 3 reads answered around the core reset", count));
    else begin
      if (responses[0] !== OKAY || read_values[0] !== 32'h4450_4431)
        fail($sformatf("read of ID answered before the core reset: %s 0x%08h", resp_name(responses[0]),
                       read_values[0]));
      if (responses[1] !== SLVERR || read_values[1] !== 0)
        fail($sformatf("read still unanswered at the core reset: %s 0x%08h, expected SLVERR 0",
                       resp_name(responses[1]), read_values[1]));
      if (responses[2] !== SLVERR || read_values[2] !== 0)
        fail($sformatf("read whose AR was taken in the core reset: %s 0x%08h, expected SLVERR 0",
                       resp_name(responses[2]), read_values[2]));
    end
    reg_read(REG_CAPTURE_ADDR, value);
    if (value !== 0)
      fail($sformatf("read of CAPTURE_DATA whose AR was taken in the core reset was performed: CAPTURE_ADDR 0x%08h",
                     value));
    note($sformatf("core reset: AW taken at its fabric edge %0d and AR at edge %0d, completed after the reset", aw_edge,
                   ar_edge));
  endtask

  task automatic run_resets();
    logic [31:0] status;
    int          refused;
    int          answered;

    watchdog_limit = 160000;
    init_common();
    sweep_has_file = 0;
    obs_mode = OBS_RANDOM;
    tx_amplitude = 11000;
    tx_gap_percent = 0;
    tx_mode = TX_RANDOM;
    random_page(400);
    write_shadow_page(page_buffer, 16);
    swap_pages();
    random_page(400);
    write_shadow_page(page_buffer, 16);
    set_control(CTRL_AUTO_SWAP);
    wait_obs_running();
    wait_core(300);

    // core reset at 16 offsets from an access
    refused = 0;
    answered = 0;
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 16; offset++) begin
      set_core_registers();
      fork
        axi_read_raw(REG_CAPTURE_DATA);
        begin
          @(posedge clk_core);
          wait_core(offset);
          core_reset_pulse(6);
        end
      join
      if (axi_dropped)
        fail("access across a core reset got no response");
      else begin
        answered++;
        if (axi_resp === SLVERR) begin
          refused++;
          if (axi_rdata !== 0)
            fail($sformatf("SLVERR after a core reset with read data 0x%08h", axi_rdata));
        end else if (axi_resp !== OKAY)
          fail($sformatf("response %b across a core reset", axi_resp));
      end
      wait (rst_core_n);
      wait_core(30);
    end
    if (refused == 0)
      fail("no access was caught by a core reset at any of 16 offsets (none answered SLVERR)");
    note($sformatf("core reset: %0d of %0d accesses answered SLVERR", refused, answered));
    accesses_at_reset_edge();

    // access in the first fabric cycle after the port reset ends
    set_core_registers();
    rst_core_n <= 0;
    begin
      int view;
      view = view_push(1, page_snap[0]);
      wait_core(8);
      @(posedge clk_fabric);
      rst_core_n <= 1;
      core_defaults();
      view_settle(view, cyc + LATENCY + 8);
    end
    axi_read_raw(REG_CONTROL);
    if (axi_resp !== OKAY || axi_rdata !== CTRL_BYPASS)
      fail($sformatf("first read after the core reset: %s 0x%08h, expected OKAY 0x00000001",
                     resp_name(axi_resp), axi_rdata));
    check_core_defaults("core reset");

    // the first capture allowed after the core reset
    first_capture("after core reset");

    // tables kept through the resets, active page back to 0
    set_control(CTRL_AUTO_SWAP);
    wait_core(600);
    swap_pages();
    wait_core(600);

    // fabric reset with a write in flight: dropped, no response, core registers kept
    set_core_registers();
    reg_write(REG_CONTROL, CTRL_AUTO_SWAP | (2 << 4));
    control_value = CTRL_AUTO_SWAP | (2 << 4);
    reg_write(REG_OBS_DELAY, 32'h155);
    fork
      axi_write_raw(REG_OBS_DELAY, 32'h2AA, 4'hF);
      begin
        wait (write_accepted);
        response_tolerated_until = cyc + 8;
        rst_fabric_n <= 0;
        wait_fabric(6);
        rst_fabric_n <= 1;
      end
    join
    if (!axi_dropped)
      fail("write answered although the fabric reset came before its response");
    axi_read_raw(REG_OBS_DELAY);
    if (axi_resp !== OKAY || (axi_rdata !== 32'h155 && axi_rdata !== 32'h2AA))
      fail($sformatf("first read after the fabric reset: %s 0x%08h", resp_name(axi_resp), axi_rdata));
    reg_expect(REG_OBS_GAIN, 32'h1234_5678);
    reg_expect(REG_SHIFT, 32'h52);
    reg_expect(REG_LAMBDA, 32'hDEAD_BEEF);
    reg_expect(REG_IRQ_ENABLE, ST_SWAPPED);
    reg_expect(REG_TABLE_ADDR, 32'h20A);
    reg_expect(REG_CAPTURE_ADDR, 32'h1003);
    reg_expect(REG_CONTROL, CTRL_AUTO_SWAP | (2 << 4));
    read_status(status);
    if (irq !== ((status & ST_SWAPPED) ? 1'b1 : 1'b0))
      fail("irq after the fabric reset does not follow SWAPPED");
    swap_pages();
    wait_fabric(6);
    if (irq !== 1'b1)
      fail("irq low with SWAPPED set and enabled after the fabric reset");
    note("fabric reset: write dropped, core registers kept");

    // observation reset inside an adaptation's capture window
    reg_write(REG_OBS_DELAY, 200);
    set_control(CTRL_AUTO_SWAP);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);
    read_status(status);
    if (phase_of(status) != PH_CAPTURE)
      fail($sformatf("phase %0d after START, expected capture", phase_of(status)));
    @(posedge clk_obs);
    rst_obs_n <= 0;
    repeat (6) @(posedge clk_obs);
    rst_obs_n <= 1;
    wait_idle(40, status);
    expect_status("observation reset in the capture", status, ST_ABORT | ST_OBS_LOST,
                  (ST_STICKY & ~ST_SATURATED) | 32'h1D);
    check_saturated("observation reset in the capture", status);
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      read_status(status);
      if (status[0])
        fail($sformatf("phase %0d after an aborted capture", phase_of(status)));
    end
    expect_status("after the abort", status, (active_page != 0) ? ST_PAGE : 0, ST_SWAPPED | ST_DONE | ST_PAGE);
    first_capture("after observation reset");
    wait_core(300);
    set_control(CTRL_AUTO_SWAP);
    swap_pages();
    wait_core(600);
  endtask

  // +test=uplink
  task automatic uplink_slot(input int length, input int valid_after);
    @(posedge clk_core);
    uplink_level = 1;
    wait_core(length);
    uplink_level = 0;
    wait_core(valid_after);
  endtask

  task automatic run_uplink();
    logic [31:0] status;
    longint      latency;
    longint      normal_latency;
    int          view;
    int          phase;
    int          last_phase;
    longint      accumulate_first;
    longint      idle_edge;
    int          pass_cycles;
    longint      through_tables;
    longint      drops_before;
    longint      last_high;

    watchdog_limit = 160000;
    init_common();
    sweep_has_file = 0;
    obs_mode = OBS_RANDOM;
    tx_amplitude = 11000;
    tx_gap_percent = 0;
    tx_mode = TX_RANDOM;
    random_page(400);
    write_shadow_page(page_buffer, 16);
    reg_write(REG_COMMAND, CMD_SWAP);
    normal_latency = axi_done_edge - axi_issue_edge;
    active_page = 1;
    random_page(400);
    write_shadow_page(page_buffer, 16);
    set_control(CTRL_AUTO_SWAP);
    wait_obs_running();
    wait_core(200);

    // valid samples straight through short and long slots: dropped, counted, never output
    clear_drop_count();
    uplink_slot(8, 200);
    check_drop_count("8-cycle slot");
    uplink_slot(40, 200);
    check_drop_count("40-cycle slot");
    reg_write(REG_DROP_COUNT, 0, SLVERR, 4'h3);
    check_drop_count("clear with partial strobes");
    clear_drop_count();
    check_drop_count("after clear");

    // a source that obeys the four idle cycles after the slot
    tx_mode = TX_IDLE;
    uplink_slot(30, 4);
    tx_mode = TX_RANDOM;
    wait_core(200);
    check_drop_count("slot with an obeying source");

    // SWAP inside a long slot is prompt, and the first downlink samples use the new page
    tx_mode = TX_IDLE;
    @(posedge clk_core);
    uplink_level = 1;
    wait_core(40);
    view = view_push(0, page_snap[1 - active_page]);
    reg_write(REG_COMMAND, CMD_SWAP);
    latency = axi_done_edge - axi_issue_edge;
    if (latency > normal_latency + 4)
      fail($sformatf("SWAP in an uplink slot took %0d cycles, %0d outside", latency, normal_latency));
    active_page = 1 - active_page;
    view_settle(view, axi_done_edge + 2);
    reg_expect(REG_STATUS, (active_page != 0) ? ST_PAGE : 0, ST_PAGE);
    wait_core(30);
    uplink_level = 0;
    wait_core(5);
    tx_mode = TX_RANDOM;
    wait_core(300);
    if (view_now != view)
      fail("outputs after the slot are not on the new page");

    // START in a slot aborts at once
    tx_mode = TX_IDLE;
    @(posedge clk_core);
    uplink_level = 1;
    wait_core(20);
    set_control(CTRL_AUTO_SWAP | CTRL_CAPTURE_ONLY);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);
    read_status(status);
    expect_status("START in an uplink slot", status, ST_ABORT, (ST_STICKY & ~ST_SATURATED) | 32'h1D);
    check_saturated("START in an uplink slot", status);
    uplink_level = 0;
    wait_core(5);
    tx_mode = TX_RANDOM;
    wait_core(100);

    // uplink rising inside an adaptation's capture aborts it, tables unchanged
    set_control(CTRL_AUTO_SWAP);
    reg_write(REG_OBS_DELAY, 100);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);
    read_status(status);
    if (phase_of(status) != PH_CAPTURE)
      fail($sformatf("phase %0d after START, expected capture", phase_of(status)));
    tx_mode = TX_IDLE;
    uplink_slot(12, 4);
    tx_mode = TX_RANDOM;
    wait_idle(40, status);
    expect_status("uplink in the capture", status, ST_ABORT | ((active_page != 0) ? ST_PAGE : 0),
                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1D);
    check_saturated("uplink in the capture", status);
    /*verilator unroll_disable*/
    for (int k = 0; k < 30; k++) begin
      read_status(status);
      if (status[0])
        fail($sformatf("phase %0d after an aborted capture", phase_of(status)));
    end
    wait_core(300);
    swap_pages();
    wait_core(600);
    swap_pages();
    wait_core(300);

    // a second pass that starts in a slot aborts the adaptation, tables unchanged
    set_watchdog(1, 80000);
    pass_cycles = 1022 * ((104 + lanes - 1) / lanes);
    set_control(CTRL_AUTO_SWAP | (1 << 4));
    drops_before = drops_expected;
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);
    accumulate_first = -1;
    idle_edge = -1;
    last_phase = PH_CAPTURE;
    while (idle_edge < 0 && cyc < watchdog_limit - 1000) begin
      read_status(status);
      phase = phase_of(status);
      if ((status & ST_PAGE) != ((active_page != 0) ? ST_PAGE : 0))
        fail($sformatf("ACTIVE_PAGE changed in phase %0d of a two-pass adaptation", phase));
      if (status[0] && phase != PH_CAPTURE && phase != PH_ACCUMULATE)
        fail($sformatf("phase %0d in a two-pass adaptation whose second pass starts in a slot", phase));
      if (phase == PH_CAPTURE && last_phase == PH_ACCUMULATE)
        fail("second capture started with tx_uplink high");
      if (phase == PH_ACCUMULATE && accumulate_first < 0) begin
        accumulate_first = axi_done_edge;
        tx_mode = TX_IDLE;
        @(posedge clk_core);
        uplink_level = 1;
      end
      if (!status[0])
        idle_edge = axi_done_edge;
      last_phase = phase;
    end
    if (accumulate_first < 0)
      fail($sformatf("first pass did not reach accumulate, STATUS 0x%08h", status));
    expect_status("second pass in an uplink slot", status, ST_ABORT | ((active_page != 0) ? ST_PAGE : 0),
                  (ST_STICKY & ~ST_SATURATED) | ST_PAGE | 32'h1D);
    check_saturated("second pass in an uplink slot", status);

    // The span runs from the first poll that reads accumulate to the first that reads idle. Its lower bound shows
    // that the slot left the first accumulation whole, and the upper one that no second capture window ran.
    if (accumulate_first >= 0 && idle_edge >= 0) begin
      note($sformatf("second pass in a slot: idle %0d cycles after accumulate was seen", idle_edge - accumulate_first));
      if (idle_edge - accumulate_first < pass_cycles || idle_edge - accumulate_first > pass_cycles + 400)
        fail($sformatf("idle %0d cycles after accumulate was seen, expected the %0d of one accumulation",
                       idle_edge - accumulate_first, pass_cycles));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 30; k++) begin
      read_status(status);
      if (status[0])
        fail($sformatf("phase %0d after the second pass aborted", phase_of(status)));
    end

    // End the slot and restart the source at falling edges. The read returns at a rising edge, where the transmit
    // driver can run before or after this process, so a write made there reaches the port at that edge or the next.
    @(negedge clk_core);
    uplink_level = 0;
    last_high = cyc;
    wait_core(4);
    @(negedge clk_core);
    tx_mode = TX_RANDOM;
    through_tables = samples_through_tables;
    wait_core(300);
    if (!uplink_h[slot(last_high)] || uplink_h[slot(last_high + 1)] || in_valid_h[slot(last_high + 4)]
        || !in_valid_h[slot(last_high + 5)])
      fail($sformatf("bench: the source did not restart 5 edges after the slot that ended at edge %0d", last_high));
    if (samples_through_tables - through_tables < 200)
      fail("too few table outputs compared after the slot");
    if (drops_expected != drops_before)
      fail("bench: the transmit source presented samples in the slot over the second pass");
    check_drop_count("slot over the second pass");
    swap_pages();
    wait_core(600);
    swap_pages();
    wait_core(300);
    set_control(CTRL_AUTO_SWAP);

    // core reset with uplink high, samples still in the pipeline
    @(posedge clk_core);
    uplink_level = 1;
    wait_core(3);
    core_reset_pulse(6);
    wait_core(40);
    tx_mode = TX_IDLE;
    uplink_level = 0;
    wait_core(60);
    tx_mode = TX_RANDOM;
    wait_core(200);

    // and after the actuator clock stopped, with a quiet source
    @(posedge clk_core);
    uplink_level = 1;
    wait_core(30);
    tx_mode = TX_IDLE;
    wait_core(4);
    core_reset_pulse(6);
    wait_core(30);
    uplink_level = 0;
    wait_core(60);
    tx_mode = TX_RANDOM;
    wait_core(200);
    check_core_defaults("core reset in a slot");

    // DROP_COUNT saturates
    tx_mode = TX_RANDOM;
    @(posedge clk_core);
    uplink_level = 1;
    wait_core(65600);
    tx_mode = TX_IDLE;
    wait_core(4);
    uplink_level = 0;
    wait_core(20);
    reg_expect(REG_DROP_COUNT, 32'h0000_FFFF);
    clear_drop_count();
    reg_expect(REG_DROP_COUNT, 0);
  endtask

  // +test=obs_drift
  task automatic run_obs_drift();
    logic [31:0] status;
    longint      pairing [3];
    int          polls;

    watchdog_limit = 120000;

    // 50 ppm fast: half an observation cycle of drift over the pairing checks
    obs_scale = 1.0 - 50.0e-6;
    init_common();
    sweep_has_file = 0;
    obs_mode = OBS_RANDOM;
    tx_amplitude = 30000;
    tx_gap_percent = 0;
    tx_mode = TX_RANDOM;
    wait_obs_running();
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      probe_capture(20);
      pairing[k] = probe_j0 - probe_t0;
      read_status(status);
      expect_status($sformatf("capture %0d under drift", k), status, ST_DONE, ST_STICKY);
      if (k < 2)
        wait_core(8000);
    end
    if (pairing[1] != pairing[0] || pairing[2] != pairing[0])
      fail($sformatf("pairing moved under a slow drift: %0d %0d %0d", pairing[0], pairing[1], pairing[2]));
    else
      note($sformatf("pairing constant over three captures (%0d)", pairing[0]));

    // 1% fast slips the FIFO within a few hundred cycles
    clear_sticky();
    obs_scale = 0.99;
    polls = 0;
    read_status(status);
    while (!(status & ST_OBS_LOST) && polls < 300) begin
      read_status(status);
      polls++;
    end
    if (!(status & ST_OBS_LOST))
      fail("no OBS_LOST with the observation clock 1% fast");
    else
      note($sformatf("OBS_LOST after %0d polls at 1%% offset", polls));
    obs_scale = 1.0;
    wait_core(2000);
    clear_sticky();
    wait_core(2000);
    read_status(status);
    expect_status("nominal clock again", status, 0, ST_OBS_LOST);
    probe_capture(20);

    // START with no valid observation aborts at once, a later START is accepted
    obs_valid_level = 0;
    wait_core(100);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);
    read_status(status);
    expect_status("START without observation", status, ST_ABORT, ST_ABORT | ST_DONE | 32'h1D);
    obs_valid_level = 1;
    wait_core(100);
    probe_capture(20);

    // observation valid falling inside the window aborts
    set_control(CTRL_BYPASS | CTRL_CAPTURE_ONLY);
    reg_write(REG_OBS_DELAY, 300);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);
    wait_core(100);
    @(posedge clk_obs);
    obs_valid_level = 0;
    repeat (8) @(posedge clk_obs);
    obs_valid_level = 1;
    wait_core(40);
    read_status(status);
    expect_status("observation valid falling in the capture", status, ST_ABORT, ST_ABORT | ST_DONE | 32'h1D);
    wait_core(100);
    probe_capture(20);
  endtask

  // +test=registers
  task automatic check_rw(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] restore);
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, mask);
    reg_write(address, 32'h0);
    reg_expect(address, 32'h0);
    reg_write(address, 32'hA5C3_5A3C, OKAY, 4'b0101);
    reg_expect(address, 32'h00C3_003C & mask);
    reg_write(address, 32'h5A3C_A5C3, OKAY, 4'b1010);
    reg_expect(address, 32'h5AC3_A53C & mask);
    reg_write(address, restore);
  endtask

  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] value;
    longint      write_edge;
    longint      read_edge;
    logic [31:0] read_value;
    logic [1:0]  read_answer;
    logic [1:0]  write_answer;

    watchdog_limit = 150000;
    init_common();
    sweep_has_file = 0;
    obs_mode = OBS_RANDOM;
    tx_amplitude = 32767;
    tx_gap_percent = 15;
    tx_mode = TX_RANDOM;

    // identity and reset values
    reg_expect(REG_ID, 32'h4450_4431);
    reg_expect(REG_CAPABILITY, 32'h000D_4000, 32'hFFFF_FFFC);
    check_core_defaults("after reset");
    reg_expect(REG_ID | 12'h3, 32'h4450_4431);
    reg_expect(REG_COMMAND, 0);
    reg_expect(REG_TABLE_DATA, 0);

    // unmapped addresses
    reg_read(12'h02C, value, SLVERR);
    reg_read(12'h040, value, SLVERR);
    reg_read(12'h800, value, SLVERR);
    reg_read(12'hFFC, value, SLVERR);
    reg_write(12'h02C, 32'h1, SLVERR);
    reg_write(12'h044, 32'h1, SLVERR);
    reg_write(12'hFFF, 32'h1, SLVERR);

    // aliases of mapped registers above the map
    /*verilator unroll_disable*/
    for (int b = 6; b < 12; b++) begin
      reg_write(REG_CONTROL | 12'(1 << b), CTRL_BYPASS | CTRL_CAPTURE_ONLY | 32'h30, SLVERR);
      reg_write(REG_LAMBDA | 12'(1 << b), 32'hFFFF_FFFF, SLVERR);
      reg_write(REG_COMMAND | 12'(1 << b), CMD_SWAP, SLVERR);
      reg_read(REG_ID | 12'(1 << b), value, SLVERR);
      reg_read(REG_CONTROL | 12'(1 << b), value, SLVERR);
    end
    reg_expect(REG_CONTROL, CTRL_BYPASS);
    reg_expect(REG_LAMBDA, 0);
    reg_expect(REG_STATUS, 0, ST_SWAPPED | ST_PAGE);

    // read-write fields and byte strobes
    check_rw(REG_OBS_GAIN, 32'hFFFF_FFFF, 32'h0000_4000);
    check_rw(REG_LAMBDA, 32'hFFFF_FFFF, 0);
    check_rw(REG_OBS_DELAY, 32'h0000_03FF, 0);
    check_rw(REG_SHIFT, 32'h0000_0077, 0);
    check_rw(REG_IRQ_ENABLE, 32'h0000_7F00, 0);
    check_rw(REG_TABLE_ADDR, 32'h0000_073F, 0);
    check_rw(REG_CAPTURE_ADDR, 32'h0000_13FF, 0);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF, OKAY, 4'b1110);
    reg_expect(REG_CONTROL, CTRL_BYPASS);
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h37);
    reg_write(REG_CONTROL, CTRL_BYPASS);
    reg_write(REG_OBS_DELAY | 12'h1, 32'h0000_0123);
    reg_expect(REG_OBS_DELAY, 32'h123);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CAPABILITY, 32'h0);
    reg_write(REG_CAPTURE_DATA, 32'h0);
    reg_expect(REG_ID, 32'h4450_4431);
    reg_expect(REG_CAPABILITY, 32'h000D_4000, 32'hFFFF_FFFC);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 0, ~ST_OBS_RUNNING);

    // refused actions do nothing
    wait_obs_running();
    set_control(CTRL_BYPASS | CTRL_CAPTURE_ONLY);
    reg_write(REG_COMMAND, CMD_START | CMD_SWAP, SLVERR);
    reg_write(REG_COMMAND, CMD_START, SLVERR, 4'h1);
    reg_write(REG_COMMAND, CMD_SWAP, SLVERR, 4'hE);
    wait_core(40);
    reg_expect(REG_STATUS, 0, ~ST_OBS_RUNNING);
    reg_write(REG_TABLE_ADDR, 32'h13E);
    reg_write(REG_TABLE_DATA, 32'h1, SLVERR, 4'h7);
    reg_expect(REG_TABLE_ADDR, 32'h13E);
    /*verilator unroll_disable*/
    for (int t = 5; t < 8; t++) begin
      reg_write(REG_TABLE_ADDR, (t << 8) | 7);
      reg_write(REG_TABLE_DATA, 32'h1, SLVERR);
      reg_expect(REG_TABLE_ADDR, (t << 8) | 7);
    end

    // both pages known, page 1 active
    random_page(500);
    write_shadow_page(page_buffer);
    swap_pages();
    random_page(500);
    write_shadow_page(page_buffer);

    // entry wraps to 0 inside the table
    reg_write(REG_TABLE_ADDR, 32'h23E);
    reg_write(REG_TABLE_DATA, page_buffer[2 * ENTRIES + 62]);
    reg_write(REG_TABLE_DATA, page_buffer[2 * ENTRIES + 63]);
    reg_expect(REG_TABLE_ADDR, 32'h200);

    // capture readback address wraps inside the capture
    tx_gap_percent = 0;
    wait_core(40);
    set_control(CTRL_BYPASS | CTRL_CAPTURE_ONLY);
    clear_sticky();
    reg_write(REG_COMMAND, CMD_START);
    wait_idle(200, status);
    reg_write(REG_CAPTURE_ADDR, 32'h13FE);
    reg_read(REG_CAPTURE_DATA, value);
    reg_read(REG_CAPTURE_DATA, value);
    reg_expect(REG_CAPTURE_ADDR, 32'h1000);
    tx_gap_percent = 15;

    // write and read waiting at the same edge: the write is served first
    reg_write(REG_LAMBDA, 32'h1111_1111);
    @(posedge clk_fabric);
    fork
      begin
        axi_write_raw(REG_LAMBDA, 32'h2222_2222, 4'hF);
        write_edge = axi_done_edge;
        write_answer = axi_resp;
      end
      begin
        axi_read_raw(REG_LAMBDA);
        read_edge = axi_done_edge;
        read_value = axi_rdata;
        read_answer = axi_resp;
      end
    join
    if (write_answer !== OKAY || read_answer !== OKAY || !(write_edge < read_edge) || read_value !== 32'h2222_2222)
      fail($sformatf("write and read together: B at %0d (%s), R at %0d (%s) with 0x%08h", write_edge,
                     resp_name(write_answer), read_edge, resp_name(read_answer), read_value));

    // interrupt follows the enabled sticky bits
    clear_sticky();
    reg_write(REG_IRQ_ENABLE, 0);
    swap_pages();
    wait_fabric(6);
    if (irq !== 1'b0)
      fail("irq high with no enable");
    reg_write(REG_IRQ_ENABLE, ST_SWAPPED);
    wait_fabric(6);
    if (irq !== 1'b1)
      fail("irq low with SWAPPED set and enabled");
    reg_write(REG_STATUS, ST_SWAPPED);
    wait_fabric(6);
    if (irq !== 1'b0)
      fail("irq high after SWAPPED was cleared");
    reg_write(REG_IRQ_ENABLE, ST_STICKY);
    wait_fabric(6);
    if (irq !== 1'b0)
      fail("irq high with every enable set and no sticky bit");
    reg_write(REG_IRQ_ENABLE, 0);

    // tables through the output: full-range samples with gaps, bypass and page changes mid-stream
    set_control(0);
    wait_core(1500);
    swap_pages();
    wait_core(1000);
    set_control(CTRL_BYPASS);
    wait_core(300);
    set_control(0);
    wait_core(500);

    // host writes while idle, seen after a swap
    write_shadow_page(page_buffer, 8);
    swap_pages();
    wait_core(800);
    table_sweep("active page");
    swap_pages();
    wait_core(200);
    table_sweep("other page");
  endtask

  // +test=dropped
  localparam int RACE_FIRST = -8;
  localparam int RACE_SPAN = 25;

  longint      write_taken_edge;
  bit          irq_watch;
  bit          irq_low_seen;
  bit          irq_high_seen;
  longint      planned[$];

  initial begin
    write_taken_edge = -1;
    irq_watch = 0;
    irq_low_seen = 0;
    irq_high_seen = 0;
  end

  always @(posedge clk_fabric) begin : dropped_monitor
    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
      write_taken_edge = cyc;
    if (irq_watch && irq !== 1'b1)
      irq_low_seen = 1;
    if (irq_watch && irq !== 1'b0)
      irq_high_seen = 1;
  end

  // one valid sample at each planned edge, then a burst of valid samples, and no valid sample between
  task automatic send_planned(input int burst = 0);
    longint next;
    @(negedge clk_core);
    tx_script.delete();
    next = cyc + 1;
    foreach (planned[k]) begin
      if (planned[k] < next)
        fail($sformatf("bench: sample planned for edge %0d, but edge %0d is the first free one", planned[k], next));
      while (next < planned[k]) begin
        tx_script.push_back(33'h0);
        next++;
      end
      tx_script.push_back({1'b1, random_part(11000), random_part(11000)});
      next++;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < burst; k++)
      tx_script.push_back({1'b1, random_part(11000), random_part(11000)});
    tx_mode = TX_SCRIPT;
  endtask

  task automatic wait_edge(input longint edge_number);
    while (cyc < edge_number)
      @(posedge clk_core);
  endtask

  task automatic next_fabric_edge(input int ahead, output longint edge_number);
    @(posedge clk_fabric);
    edge_number = cyc + 2 * ((ahead + 1) / 2);
  endtask

  // the monitor saw the planned sample, dropped, and no other valid sample within four edges
  function automatic void check_placed(longint edge_number, string label);
    if (!in_valid_h[slot(edge_number)] || !uplink_h[slot(edge_number)])
      fail($sformatf("bench: %s: no dropped sample at edge %0d", label, edge_number));
    for (int k = -4; k <= 4; k++)
      if (k != 0 && in_valid_h[slot(edge_number + k)])
        fail($sformatf("bench: %s: stray valid sample at edge %0d", label, edge_number + k));
  endfunction

  // quiet uplink slot, then one valid sample the given number of edges after the last edge with tx_uplink high
  task automatic sample_after_slot(input int length, input int after);
    longint last_high;
    tx_script.delete();
    tx_mode = TX_SCRIPT;
    wait_core(8);
    @(negedge clk_core);
    uplink_level = 1;
    repeat (length)
      @(negedge clk_core);
    uplink_level = 0;
    last_high = cyc;
    planned.delete();
    planned.push_back(last_high + after);
    send_planned();
    wait_core(after + 30);
    if (!uplink_h[slot(last_high)] || uplink_h[slot(last_high + 1)] || !in_valid_h[slot(last_high + after)])
      fail($sformatf("bench: slot end at edge %0d or the sample %0d edges after it not as planned", last_high, after));
  endtask

  task automatic expect_irq(input logic level, input string label);
    wait_fabric(6);
    if (irq !== level)
      fail($sformatf("irq %b, expected %b: %s", irq, level, label));
  endtask

  // DROPPED set by an early drop and cleared by a write handed over at a fabric edge, with a second drop the given
  // number of core edges after that edge. kept says whether DROPPED survived, and dipped whether irq fell meanwhile.
  task automatic race_clear(input int offset, output bit kept, output bit dipped);
    longint clear_edge;
    logic [31:0] status;
    next_fabric_edge(60, clear_edge);
    planned.delete();
    planned.push_back(clear_edge - 40);
    planned.push_back(clear_edge + offset);
    send_planned();
    fork
      axi_write_raw(REG_STATUS, ST_DROPPED, 4'hF, clear_edge);
      begin
        wait_edge(clear_edge - 2);
        if (irq !== 1'b1)
          fail($sformatf("irq low before the clear at offset %0d, with DROPPED set and enabled", offset));
        irq_low_seen = 0;
        irq_watch = 1;
      end
    join
    if (axi_resp !== OKAY)
      fail($sformatf("write-1-to-clear of DROPPED answered %s", resp_name(axi_resp)));
    wait_edge(clear_edge + offset + 40);
    irq_watch = 0;
    dipped = irq_low_seen;
    if (write_taken_edge != clear_edge)
      fail($sformatf("bench: write-1-to-clear planned for edge %0d taken at edge %0d", clear_edge, write_taken_edge));
    check_placed(clear_edge - 40, "drop before the clear");
    check_placed(clear_edge + offset, "racing drop");
    read_status(status);
    kept = (status & ST_DROPPED) != 0;
  endtask

  // DROP_COUNT cleared by a write handed over at a fabric edge, DROPPED clear before, one drop at the offset
  task automatic race_count_clear(input int offset, output logic [31:0] count, output bit dropped_set);
    longint first_edge;
    longint clear_edge;
    logic [31:0] status;
    next_fabric_edge(20, first_edge);
    planned.delete();
    planned.push_back(first_edge);
    send_planned();
    wait_edge(first_edge + 10);
    reg_write(REG_STATUS, ST_DROPPED);
    next_fabric_edge(40, clear_edge);
    planned.delete();
    planned.push_back(clear_edge + offset);
    send_planned();
    axi_write_raw(REG_DROP_COUNT, 0, 4'hF, clear_edge);
    if (axi_resp !== OKAY)
      fail($sformatf("DROP_COUNT clear answered %s", resp_name(axi_resp)));
    wait_edge(clear_edge + offset + 40);
    if (write_taken_edge != clear_edge)
      fail($sformatf("bench: DROP_COUNT clear planned for edge %0d taken at edge %0d", clear_edge, write_taken_edge));
    check_placed(clear_edge + offset, "drop racing the DROP_COUNT clear");
    reg_read(REG_DROP_COUNT, count);
    read_status(status);
    dropped_set = (status & ST_DROPPED) != 0;
    drops_expected = count;
    drops_uncertain = 0;
  endtask

  task automatic run_dropped();
    logic [31:0] status;
    logic [31:0] value;
    bit          kept [RACE_SPAN];
    bit          dipped [RACE_SPAN];
    logic [31:0] counts [RACE_SPAN];
    bit          dropped_set [RACE_SPAN];
    int          meets_clear;
    int          meets_count_clear;
    int          view;

    watchdog_limit = 140000;
    init_common();
    sweep_has_file = 0;
    obs_mode = OBS_RANDOM;
    tx_amplitude = 11000;
    tx_gap_percent = 0;
    tx_mode = TX_RANDOM;
    wait_obs_running();
    reg_expect(REG_STATUS, 0, ST_DROPPED);
    clear_sticky();
    check_drop_count("after reset");

    // valid samples streaming through a slot set DROPPED, and only the write-1-to-clear of bit 11 clears it
    uplink_slot(6, 200);
    if (drops_expected < 10)
      fail("bench: too few samples dropped in the slot");
    read_status(status);
    expect_status("drops in mid-traffic", status, ST_DROPPED, ST_STICKY & ~ST_OBS_LOST);
    check_drop_count("drops in mid-traffic");
    reg_write(REG_STATUS, ST_STICKY & ~ST_DROPPED);
    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
    reg_write(REG_STATUS, ST_DROPPED);
    reg_expect(REG_STATUS, 0, ST_DROPPED);
    check_drop_count("DROPPED cleared, DROP_COUNT kept");
    uplink_slot(6, 200);
    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
    clear_drop_count();
    check_drop_count("DROP_COUNT cleared");
    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
    reg_write(REG_STATUS, ST_DROPPED);
    reg_expect(REG_STATUS, 0, ST_DROPPED);

    // a quiet slot leaves DROPPED clear; a sample four edges after the slot is dropped, five edges after is not
    sample_after_slot(10, 5);
    if (drops_expected != 0)
      fail("bench: the sample five edges after the slot counted as dropped");
    reg_expect(REG_STATUS, 0, ST_DROPPED);
    check_drop_count("quiet slot, sample five edges after");
    sample_after_slot(10, 4);
    if (drops_expected != 1)
      fail("bench: the sample four edges after the slot not counted as dropped");
    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
    check_drop_count("quiet slot, sample four edges after");
    reg_write(REG_STATUS, ST_DROPPED);
    tx_mode = TX_RANDOM;
    wait_core(200);
    note("DROPPED set by dropped valid samples alone, cleared by its write-1-to-clear");

    // irq from DROPPED only with its enable
    reg_write(REG_IRQ_ENABLE, ST_STICKY & ~ST_DROPPED);
    clear_sticky();
    read_status(status);
    expect_status("before the enable test", status, 0, ST_STICKY);
    irq_high_seen = 0;
    irq_watch = 1;
    uplink_slot(6, 200);
    wait_fabric(20);
    irq_watch = 0;
    if (irq_high_seen)
      fail("irq rose with DROPPED set and IRQ_ENABLE bit 11 clear");
    reg_expect(REG_STATUS, ST_DROPPED, ST_STICKY);
    reg_write(REG_IRQ_ENABLE, ST_DROPPED);
    expect_irq(1, "DROPPED set and enabled");
    reg_write(REG_STATUS, ST_STICKY & ~ST_DROPPED);
    expect_irq(1, "other sticky bits cleared");
    reg_write(REG_STATUS, ST_DROPPED);
    expect_irq(0, "DROPPED cleared");
    irq_high_seen = 0;
    irq_watch = 1;
    wait_fabric(20);
    irq_watch = 0;
    if (irq_high_seen)
      fail("irq rose after DROPPED was cleared, with no drop");
    uplink_slot(3, 200);
    expect_irq(1, "drop with the enable already set");
    reg_write(REG_IRQ_ENABLE, 0);
    expect_irq(0, "enable cleared with DROPPED set");
    reg_write(REG_IRQ_ENABLE, ST_DROPPED);
    expect_irq(1, "enable set again");
    reg_write(REG_STATUS, ST_DROPPED);
    expect_irq(0, "DROPPED cleared");
    note("irq follows DROPPED and IRQ_ENABLE bit 11");

    // a drop against the write-1-to-clear of DROPPED, over a span of core edges around the clear
    tx_script.delete();
    tx_mode = TX_SCRIPT;
    @(negedge clk_core);
    uplink_level = 1;
    wait_core(8);
    /*verilator unroll_disable*/
    for (int k = 0; k < RACE_SPAN; k++)
      race_clear(RACE_FIRST + k, kept[k], dipped[k]);
    check_drop_count("drops against the write-1-to-clear");
    begin
      string kept_text;
      string dipped_text;
      kept_text = "";
      dipped_text = "";
      for (int k = 0; k < RACE_SPAN; k++) begin
        kept_text = {kept_text, kept[k] ? "1" : "0"};
        dipped_text = {dipped_text, dipped[k] ? "1" : "0"};
      end
      note($sformatf("offsets %0d to %0d: DROPPED kept %s, irq fell %s", RACE_FIRST, RACE_FIRST + RACE_SPAN - 1,
                     kept_text, dipped_text));
    end

    // The first offset that leaves DROPPED set must be the one whose drop met the clear, because irq never fell
    // there. A drop one cycle later can leave irq high too, when its one-cycle gap falls between fabric edges,
    // but then the offset before it also kept DROPPED.
    meets_clear = -1;
    for (int k = 0; k < RACE_SPAN; k++)
      if (kept[k] && meets_clear < 0)
        meets_clear = k;
    if (meets_clear <= 0 || meets_clear > RACE_SPAN - 4)
      fail($sformatf("drops from offset %0d to %0d around the write-1-to-clear: DROPPED kept first at index %0d",
                     RACE_FIRST, RACE_FIRST + RACE_SPAN - 1, meets_clear));
    else begin
      for (int k = 0; k < RACE_SPAN; k++) begin
        if (k < meets_clear && !dipped[k])
          fail($sformatf("drop at offset %0d before the clear: irq did not fall", RACE_FIRST + k));
        if (k > meets_clear && !kept[k])
          fail($sformatf("drop at offset %0d after the clear: DROPPED cleared", RACE_FIRST + k));
        if (k >= meets_clear + 3 && !dipped[k])
          fail($sformatf("bench: drop at offset %0d, after the clear: irq never fell", RACE_FIRST + k));
      end
      if (dipped[meets_clear])
        fail($sformatf("drop at offset %0d, the first to leave DROPPED set, came after the clear (irq fell)",
                       RACE_FIRST + meets_clear));
      else
        note($sformatf("drop at offset %0d met the write-1-to-clear: DROPPED stayed set, irq stayed high",
                       RACE_FIRST + meets_clear));
    end

    // a drop against the DROP_COUNT clear, over the same span
    /*verilator unroll_disable*/
    for (int k = 0; k < RACE_SPAN; k++)
      race_count_clear(RACE_FIRST + k, counts[k], dropped_set[k]);
    begin
      string count_text;
      count_text = "";
      for (int k = 0; k < RACE_SPAN; k++)
        count_text = {count_text, $sformatf("%0d", counts[k])};
      note($sformatf("offsets %0d to %0d: DROP_COUNT %s", RACE_FIRST, RACE_FIRST + RACE_SPAN - 1, count_text));
    end
    meets_count_clear = -1;
    for (int k = 0; k < RACE_SPAN; k++) begin
      if (counts[k] > 1)
        fail($sformatf("drop at offset %0d from the DROP_COUNT clear: count %0d", RACE_FIRST + k, counts[k]));
      if (counts[k] == 1 && meets_count_clear < 0)
        meets_count_clear = k;
      if (meets_count_clear >= 0 && counts[k] != 1)
        fail($sformatf("drop at offset %0d after the DROP_COUNT clear: count %0d", RACE_FIRST + k, counts[k]));
      if (!dropped_set[k])
        fail($sformatf("drop at offset %0d from the DROP_COUNT clear: DROPPED clear", RACE_FIRST + k));
    end

    // Both writes are register writes handed over at a fabric edge, so they reach the core registers equally
    // late. The drop that met the write-1-to-clear therefore also meets the DROP_COUNT clear.
    if (meets_count_clear != meets_clear)
      fail($sformatf("drop at offset %0d meets the DROP_COUNT clear, drop at offset %0d the write-1-to-clear",
                     RACE_FIRST + meets_count_clear, RACE_FIRST + meets_clear));
    else
      note($sformatf("drop at offset %0d met the DROP_COUNT clear: count 1 and DROPPED set",
                     RACE_FIRST + meets_count_clear));

    // DROP_COUNT to 0xFFFE, then drops at 0xFFFF, each one setting DROPPED
    clear_drop_count();
    reg_write(REG_STATUS, ST_DROPPED);
    planned.delete();
    send_planned(65534);
    wait_core(65534 + 20);
    reg_expect(REG_DROP_COUNT, 32'h0000_FFFE);
    check_drop_count("65,534 drops");
    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
    reg_write(REG_STATUS, ST_DROPPED);
    expect_irq(0, "DROPPED cleared at a count of 0xFFFE");
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      send_planned(1);
      wait_core(30);
      reg_expect(REG_DROP_COUNT, 32'h0000_FFFF);
      reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
      expect_irq(1, "drop with DROP_COUNT at 0xFFFF");
      reg_write(REG_STATUS, ST_DROPPED);
      reg_expect(REG_STATUS, 0, ST_DROPPED);
      expect_irq(0, "DROPPED cleared at a count of 0xFFFF");
    end
    send_planned(40);
    wait_core(60);
    reg_expect(REG_DROP_COUNT, 32'h0000_FFFF);
    check_drop_count("drops at saturation");
    clear_drop_count();
    reg_expect(REG_DROP_COUNT, 0);
    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
    note("DROPPED set by drops with DROP_COUNT at 0xFFFF");

    // core reset alone in mid-traffic with DROPPED set, and a STATUS read presented at the first fabric edge after it
    uplink_level = 0;
    wait_core(8);
    tx_mode = TX_RANDOM;
    wait_core(300);
    uplink_slot(6, 200);
    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
    expect_irq(1, "DROPPED set before the core reset");
    @(negedge clk_fabric);
    view = view_push(1, page_snap[0]);
    rst_core_n <= 0;
    wait_core(8);
    @(negedge clk_fabric);
    rst_core_n <= 1;
    core_defaults();
    view_settle(view, cyc + LATENCY + 8);
    read_outstanding = 1;
    s_axi_arvalid = 1;
    s_axi_araddr = REG_STATUS;
    s_axi_rready = 1;
    wait_ready("STATUS read at the end of the core reset", HS_AR);
    s_axi_arvalid = 0;
    wait_ready("STATUS read at the end of the core reset", HS_R);
    if (s_axi_rresp !== OKAY || (s_axi_rdata & ST_DROPPED) != 0)
      fail($sformatf("first read after the core reset: %s STATUS 0x%08h, expected OKAY and DROPPED clear",
                     resp_name(s_axi_rresp), s_axi_rdata));
    s_axi_rready = 0;
    read_outstanding = 0;
    expect_irq(0, "after the core reset");
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_expect(REG_DROP_COUNT, 0);
    reg_write(REG_IRQ_ENABLE, ST_DROPPED);
    uplink_slot(6, 200);
    reg_expect(REG_STATUS, ST_DROPPED, ST_DROPPED);
    check_drop_count("drops after the core reset");
    expect_irq(1, "drop after the core reset");
    note("core reset: DROPPED cleared, set again by the next drop");
    wait_core(200);
  endtask

  // +test=saturated
  // The exact-cycle checks count from the core edge that takes a register access. An access accepted at fabric edge
  // A with the slave idle (AR, or AW with W) is issued at the next fabric edge, and the core reads or writes the
  // register two core edges after the issue (hoylake_dpd specification, section Fabric-to-core requests), at A + 4.
  // The interface fixes no access latency, so these checks rest on that table and on the issue at the next edge.
  localparam int ACCESS_EDGES = 4;
  localparam int READ_RACE_FIRST = -4;
  localparam int READ_RACE_SPAN = 9;
  localparam int CLEAR_RACE_FIRST = -4;
  localparam int CLEAR_RACE_SPAN = 11;
  localparam logic [23:0] GAIN_NEAR_UNITY = 24'h000401;
  localparam logic [23:0] GAIN_DOUBLE = 24'h0007FF;

  longint      read_taken_edge;
  logic [31:0] planned_data[$];

  initial read_taken_edge = -1;

  always @(posedge clk_fabric) begin : read_monitor
    if (s_axi_arvalid && s_axi_arready)
      read_taken_edge = cyc;
  end

  function automatic logic [31:0] iq(int i, int q);
    return {16'(q), 16'(i)};
  endfunction

  // the same gain at every entry of table 0, the other tables zero
  function automatic void flat_page(logic [23:0] gain);
    for (int k = 0; k < PAGE_WORDS; k++)
      page_buffer[k] = (k < ENTRIES) ? {8'h0, gain} : 32'h0;
  endfunction

  function automatic void plan_clear();
    planned.delete();
    planned_data.delete();
  endfunction

  function automatic void plan_sample(longint edge_number, logic [31:0] data);
    planned.push_back(edge_number);
    planned_data.push_back(data);
  endfunction

  // one valid sample with its planned data at each planned edge, and no valid sample between
  task automatic send_samples();
    longint next;
    @(negedge clk_core);
    tx_script.delete();
    next = cyc + 1;
    foreach (planned[k]) begin
      if (planned[k] < next)
        fail($sformatf("bench: sample planned for edge %0d, but edge %0d is the first free one", planned[k], next));
      while (next < planned[k]) begin
        tx_script.push_back(33'h0);
        next++;
      end
      tx_script.push_back({1'b1, planned_data[k]});
      next++;
    end
    tx_mode = TX_SCRIPT;
  endtask

  function automatic logic [31:0] planned_at(longint edge_number);
    foreach (planned[k])
      if (planned[k] == edge_number)
        return planned_data[k];
    return 32'h0;
  endfunction

  // the planned samples left tx_out clipped exactly where the model clips them on the active page, and nothing else
  // clipped around them
  function automatic void check_planned_clips(string label);
    longint real_part;
    longint imag_part;
    bit known;
    bit clip;
    int expected;
    int seen;
    longint last;
    expected = 0;
    foreach (planned[k]) begin
      act_rounded(page_snap[active_page], planned_data[k], planned_at(planned[k] - 1), planned_at(planned[k] - 2),
                  real_part, imag_part, known);
      clip = !control_value[0] && (clipped(real_part) || clipped(imag_part));
      if (!known || !out_valid_h[slot(planned[k] + LATENCY)] || clip_h[slot(planned[k] + LATENCY)] != int'(clip))
        fail($sformatf("bench: %s: planned sample at edge %0d not seen at tx_out as the model has it", label,
                       planned[k]));
      expected += int'(clip);
    end
    last = planned[planned.size() - 1] + LATENCY + 20;
    seen = clips_between(planned[0] + LATENCY - 20, (last < cyc) ? last : cyc - 1);
    if (seen != expected)
      fail($sformatf("bench: %s: %0d clipped outputs around the planned samples, %0d planned", label, seen,
                     expected));
  endfunction

  // one sample after a gap on the active page, its rounded components checked against the planned ones, and
  // SATURATED read afterwards
  task automatic lone_sample(input string label, input int i, input int q, input longint want_real,
                             input longint want_imag);
    longint      real_part;
    longint      imag_part;
    bit          known;
    bit          clip;
    longint      edge_number;
    logic [31:0] status;
    act_rounded(page_snap[active_page], iq(i, q), 32'h0, 32'h0, real_part, imag_part, known);
    if (!known || real_part != want_real || imag_part != want_imag)
      fail($sformatf("bench: %s: the model rounds (%0d, %0d) to (%0d, %0d), planned (%0d, %0d)", label, i, q,
                     real_part, imag_part, want_real, want_imag));
    clip = clipped(real_part) || clipped(imag_part);
    reg_write(REG_STATUS, ST_SATURATED);
    reg_expect(REG_STATUS, 0, ST_SATURATED);
    plan_clear();
    edge_number = cyc + 8;
    plan_sample(edge_number, iq(i, q));
    send_samples();
    wait_edge(edge_number + LATENCY + 4);
    check_planned_clips(label);
    if (out_data_h[slot(edge_number + LATENCY)] != iq(int'(sat16(real_part)), int'(sat16(imag_part))))
      fail($sformatf("%s: tx_out %s, expected (%0d, %0d)", label, sample_text(out_data_h[slot(edge_number + LATENCY)]),
                     sat16(real_part), sat16(imag_part)));
    read_status(status);
    expect_status(label, status, clip ? ST_SATURATED : 0, ST_SATURATED);
  endtask

  task automatic send_lone(input logic [31:0] sample, input string label);
    longint edge_number;
    plan_clear();
    edge_number = cyc + 8;
    plan_sample(edge_number, sample);
    send_samples();
    wait_edge(edge_number + LATENCY + 4);
    check_planned_clips(label);
  endtask

  // STATUS read handed over at a fabric edge, with one clipped sample loaded into tx_out at the given offset from
  // the core edge that takes the read
  task automatic read_against_clip(input int offset, input logic [31:0] sample, output bit shown);
    longint read_edge;
    longint sample_edge;
    reg_write(REG_STATUS, ST_SATURATED);
    reg_expect(REG_STATUS, 0, ST_SATURATED);
    next_fabric_edge(40, read_edge);
    sample_edge = read_edge + ACCESS_EDGES + offset - (LATENCY - 1);
    plan_clear();
    plan_sample(sample_edge, sample);
    send_samples();
    axi_read_raw(REG_STATUS, read_edge);
    if (axi_resp !== OKAY)
      fail($sformatf("STATUS read against a clip at offset %0d answered %s", offset, resp_name(axi_resp)));
    shown = (axi_rdata & ST_SATURATED) != 0;
    wait_edge(sample_edge + LATENCY + 20);
    if (read_taken_edge != read_edge)
      fail($sformatf("bench: STATUS read planned for edge %0d taken at edge %0d", read_edge, read_taken_edge));
    check_planned_clips($sformatf("clip at offset %0d from the read", offset));
    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
  endtask

  // SATURATED set by an early clip and cleared by a write handed over at a fabric edge, with a second clip loaded
  // into tx_out at the given offset from the core edge that takes the write
  task automatic clear_against_clip(input int offset, input logic [31:0] sample, output bit kept, output bit dipped);
    longint      clear_edge;
    logic [31:0] status;
    next_fabric_edge(60, clear_edge);
    plan_clear();
    plan_sample(clear_edge + ACCESS_EDGES - 40 - (LATENCY - 1), sample);
    plan_sample(clear_edge + ACCESS_EDGES + offset - (LATENCY - 1), sample);
    send_samples();
    fork
      axi_write_raw(REG_STATUS, ST_SATURATED, 4'hF, clear_edge);
      begin
        wait_edge(clear_edge - 2);
        if (irq !== 1'b1)
          fail($sformatf("irq low before the clear at offset %0d, with SATURATED set and enabled", offset));
        irq_low_seen = 0;
        irq_watch = 1;
      end
    join
    if (axi_resp !== OKAY)
      fail($sformatf("write-1-to-clear of SATURATED answered %s", resp_name(axi_resp)));
    wait_edge(clear_edge + ACCESS_EDGES + offset + 40);
    irq_watch = 0;
    dipped = irq_low_seen;
    if (write_taken_edge != clear_edge)
      fail($sformatf("bench: write-1-to-clear planned for edge %0d taken at edge %0d", clear_edge, write_taken_edge));
    check_planned_clips($sformatf("clip at offset %0d from the clear", offset));
    read_status(status);
    kept = (status & ST_SATURATED) != 0;
  endtask

  task automatic run_saturated();
    logic [31:0] status;
    longint      first;
    longint      uplink_edge;
    int          view;
    int          clips;
    int          set_count;
    int          clear_count;
    bit          shown [READ_RACE_SPAN];
    bit          kept [CLEAR_RACE_SPAN];
    bit          dipped [CLEAR_RACE_SPAN];
    string       shown_text;
    string       kept_text;
    string       dipped_text;
    int          values [5] = '{32767, -32768, 0, 16384, -16385};

    watchdog_limit = 120000;
    init_common();
    sweep_has_file = 0;
    obs_mode = OBS_RANDOM;
    tx_mode = TX_IDLE;
    wait_obs_running();
    reg_expect(REG_STATUS, 0, ST_SATURATED);
    reg_expect(REG_IRQ_ENABLE, 0);

    // twice unity on page 1, made active, and a gain just above unity on page 0
    flat_page(GAIN_DOUBLE);
    write_shadow_page(page_buffer);
    swap_pages();
    flat_page(GAIN_NEAR_UNITY);
    write_shadow_page(page_buffer);

    // IRQ_ENABLE bit 14 reads back
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, ST_STICKY);
    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
    reg_expect(REG_IRQ_ENABLE, ST_SATURATED);

    // bypass: corner values alone and back to back, then full-scale random samples, and no set
    clear_sticky();
    irq_high_seen = 0;
    irq_watch = 1;
    plan_clear();
    first = cyc + 10;
    foreach (values[a])
      foreach (values[b]) begin
        plan_sample(first, iq(values[a], values[b]));
        plan_sample(first + 1, iq(values[b], values[a]));
        plan_sample(first + 3, iq(values[a], values[b]));
        first += 6;
      end
    send_samples();
    wait_edge(first + LATENCY + 4);
    check_planned_clips("corner values in bypass");
    tx_amplitude = 32767;
    tx_gap_percent = 10;
    tx_mode = TX_RANDOM;
    wait_core(2000);
    tx_mode = TX_IDLE;
    wait_core(LATENCY + 8);
    irq_watch = 0;
    read_status(status);
    expect_status("bypass, full-scale samples", status, 0, ST_SATURATED);
    if (irq_high_seen)
      fail("irq rose in bypass with only SATURATED enabled");
    note("bypass: no SATURATED from corner values and full-scale samples");

    // through the tables, then bypass again in mid-stream
    set_control(0);
    tx_mode = TX_RANDOM;
    first = cyc;
    wait_core(400);
    clips = clips_between(first, cyc - 1);
    read_status(status);
    expect_status("full-scale samples through the tables", status, ST_SATURATED, ST_SATURATED);
    expect_irq(1, "clips through the tables");
    set_control(CTRL_BYPASS);
    wait_core(LATENCY + 20);
    reg_write(REG_STATUS, ST_SATURATED);
    expect_irq(0, "SATURATED cleared, bypass");
    wait_core(1000);
    tx_mode = TX_IDLE;
    wait_core(LATENCY + 8);
    read_status(status);
    expect_status("bypass set in mid-stream", status, 0, ST_SATURATED);
    if (clips < 50)
      fail($sformatf("bench: only %0d clipped outputs in 400 cycles through the tables", clips));
    note($sformatf("%0d of the outputs through the tables clipped, none in bypass", clips));

    // each component, above and at full scale, on a gain of 1025/1024
    swap_pages();
    set_control(0);
    lone_sample("I clipped high", 32736, 0, 32768, 0);
    lone_sample("I at full scale", 32735, 0, 32767, 0);
    lone_sample("I clipped low", -32737, 0, -32769, 0);
    lone_sample("I at negative full scale", -32736, 0, -32768, 0);
    lone_sample("Q clipped high", 0, 32736, 0, 32768);
    lone_sample("Q at full scale", 0, 32735, 0, 32767);
    lone_sample("Q clipped low", 0, -32737, 0, -32769);
    lone_sample("Q at negative full scale", 0, -32736, 0, -32768);
    lone_sample("I and Q at full scale", 32735, -32736, 32767, -32768);
    lone_sample("I clipped, Q at full scale", -32737, 32735, -32769, 32767);
    lone_sample("I and Q clipped", 32767, -32768, 32799, -32800);
    note("SATURATED set by a clip of I, of Q and of both, and not by a rounded value of 32767 or -32768");

    // only the write-1-to-clear of bit 14 clears it
    reg_write(REG_STATUS, ST_STICKY & ~ST_SATURATED);
    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
    reg_write(REG_STATUS, ST_SATURATED);
    reg_expect(REG_STATUS, 0, ST_SATURATED);
    swap_pages();
    wait_core(LATENCY + 20);
    send_lone(iq(20000, -300), "clip with SWAPPED set");
    reg_expect(REG_STATUS, ST_SATURATED | ST_SWAPPED, ST_SATURATED | ST_SWAPPED);
    reg_write(REG_STATUS, ST_SATURATED);
    reg_expect(REG_STATUS, ST_SWAPPED, ST_SATURATED | ST_SWAPPED);
    reg_write(REG_STATUS, ST_SWAPPED);
    note("SATURATED cleared by its write-1-to-clear alone");

    // irq from SATURATED only with its enable
    reg_write(REG_IRQ_ENABLE, ST_STICKY & ~ST_SATURATED);
    clear_sticky();
    read_status(status);
    expect_status("before the enable test", status, 0, ST_STICKY);
    irq_high_seen = 0;
    irq_watch = 1;
    send_lone(iq(-300, 25000), "clip with bit 14 not enabled");
    wait_fabric(20);
    irq_watch = 0;
    if (irq_high_seen)
      fail("irq rose with SATURATED set and IRQ_ENABLE bit 14 clear");
    reg_expect(REG_STATUS, ST_SATURATED, ST_STICKY);
    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
    expect_irq(1, "SATURATED set and enabled");
    reg_write(REG_STATUS, ST_STICKY & ~ST_SATURATED);
    expect_irq(1, "other sticky bits cleared");
    reg_write(REG_STATUS, ST_SATURATED);
    expect_irq(0, "SATURATED cleared");
    irq_high_seen = 0;
    irq_watch = 1;
    send_lone(iq(1000, -2000), "sample without a clip");
    wait_fabric(20);
    irq_watch = 0;
    if (irq_high_seen)
      fail("irq rose after SATURATED was cleared, with no clip");
    send_lone(iq(-30000, -30000), "clip with the enable set");
    expect_irq(1, "clip with the enable already set");
    reg_write(REG_IRQ_ENABLE, 0);
    expect_irq(0, "enable cleared with SATURATED set");
    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
    expect_irq(1, "enable set again");
    reg_write(REG_STATUS, ST_SATURATED);
    expect_irq(0, "SATURATED cleared");
    note("irq follows SATURATED and IRQ_ENABLE bit 14");

    // the first STATUS read to show a clip is the one that the core takes at the edge that loads tx_out with it
    /*verilator unroll_disable*/
    for (int k = 0; k < READ_RACE_SPAN; k++)
      read_against_clip(READ_RACE_FIRST + k, iq(30000, -30000), shown[k]);
    shown_text = "";
    for (int k = 0; k < READ_RACE_SPAN; k++) begin
      shown_text = {shown_text, shown[k] ? "1" : "0"};
      if (shown[k] != (READ_RACE_FIRST + k <= 0))
        fail($sformatf("clip loaded into tx_out at offset %0d from the core edge of a STATUS read: SATURATED read %s",
                       READ_RACE_FIRST + k, shown[k] ? "set" : "clear"));
    end
    note($sformatf("clip loaded into tx_out at offsets %0d to %0d from the read's core edge: SATURATED read %s",
                   READ_RACE_FIRST, READ_RACE_FIRST + READ_RACE_SPAN - 1, shown_text));

    // a clip against the write-1-to-clear of SATURATED, over a span of core edges around the clear
    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
    /*verilator unroll_disable*/
    for (int k = 0; k < CLEAR_RACE_SPAN; k++)
      clear_against_clip(CLEAR_RACE_FIRST + k, iq(-30000, 30000), kept[k], dipped[k]);
    kept_text = "";
    dipped_text = "";
    for (int k = 0; k < CLEAR_RACE_SPAN; k++) begin
      kept_text = {kept_text, kept[k] ? "1" : "0"};
      dipped_text = {dipped_text, dipped[k] ? "1" : "0"};
    end
    note($sformatf("clip at offsets %0d to %0d from the clear's core edge: SATURATED kept %s, irq fell %s",
                   CLEAR_RACE_FIRST, CLEAR_RACE_FIRST + CLEAR_RACE_SPAN - 1, kept_text, dipped_text));

    // A clip before the clear's edge is cleared and irq falls. The clip at that edge keeps SATURATED, and irq
    // never falls. One after it keeps SATURATED too, and from three edges on irq is seen low between the two.
    for (int k = 0; k < CLEAR_RACE_SPAN; k++) begin
      if (kept[k] != (CLEAR_RACE_FIRST + k >= 0))
        fail($sformatf("clip at offset %0d from the write-1-to-clear: SATURATED %s", CLEAR_RACE_FIRST + k,
                       kept[k] ? "kept" : "cleared"));
      if (CLEAR_RACE_FIRST + k < 0 && !dipped[k])
        fail($sformatf("clip at offset %0d, before the clear: irq did not fall", CLEAR_RACE_FIRST + k));
      if (CLEAR_RACE_FIRST + k == 0 && dipped[k])
        fail("clip in the cycle of the write-1-to-clear: irq fell");
      if (CLEAR_RACE_FIRST + k >= 3 && !dipped[k])
        fail($sformatf("clip at offset %0d, after the clear: irq never fell", CLEAR_RACE_FIRST + k));
    end

    // bursts of random samples through the fullscale case's tables, each read against the testbench's own clips
    for (int k = 0; k < PAGE_WORDS; k++)
      page_buffer[k] = fullscale_tables[k];
    write_shadow_page(page_buffer);
    swap_pages();
    wait_core(LATENCY + 20);
    set_count = 0;
    clear_count = 0;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 40; trial++) begin
      reg_write(REG_STATUS, ST_SATURATED);
      reg_expect(REG_STATUS, 0, ST_SATURATED);
      first = cyc;
      tx_amplitude = 10000 + 600 * (trial % 20);
      tx_gap_percent = 30;
      tx_mode = TX_RANDOM;
      wait_core(12);
      tx_mode = TX_IDLE;
      wait_core(LATENCY + 8);
      clips = clips_between(first, cyc - 1);
      read_status(status);
      if (clips < 0)
        fail($sformatf("bench: burst %0d: outputs not known", trial));
      else
        expect_status($sformatf("burst %0d with %0d clipped outputs", trial, clips), status,
                      (clips > 0) ? ST_SATURATED : 0, ST_SATURATED);
      if (clips > 0)
        set_count++;
      else
        clear_count++;
    end
    if (set_count < 8 || clear_count < 8)
      fail($sformatf("bench: %0d bursts clipped and %0d did not, too few of one kind", set_count, clear_count));
    note($sformatf("random bursts through the fullscale tables: %0d with a clip, %0d without", set_count,
                   clear_count));

    // clips in the last samples before an uplink slot, then nothing while the actuator clock is stopped; the SWAP
    // in the slot brings back twice unity, which a core reset leaves active
    swap_pages();
    flat_page(GAIN_DOUBLE);
    write_shadow_page(page_buffer);
    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
    clear_sticky();
    wait_core(LATENCY + 20);
    plan_clear();
    first = cyc + 10;
    for (int k = 0; k < 12; k++)
      plan_sample(first + k, {random_part(1000), random_part(1000)});
    plan_sample(first + 12, iq(17000, 100));
    plan_sample(first + 13, iq(-200, -17000));
    plan_sample(first + 14, iq(32767, -32768));
    uplink_edge = first + 15;
    send_samples();
    while (cyc < uplink_edge - 1)
      @(negedge clk_core);
    uplink_level = 1;
    tx_amplitude = 32767;
    tx_gap_percent = 0;
    tx_mode = TX_RANDOM;
    wait_core(60);
    if (uplink_h[slot(uplink_edge - 1)] || !uplink_h[slot(uplink_edge)])
      fail($sformatf("bench: uplink slot planned to begin at edge %0d", uplink_edge));
    check_planned_clips("last samples before the slot");
    read_status(status);
    expect_status("clips before the slot, clock stopped", status, ST_SATURATED, ST_SATURATED);
    expect_irq(1, "clips before the slot");
    wait_core(100);
    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
    reg_write(REG_STATUS, ST_SATURATED);
    expect_irq(0, "SATURATED cleared in the slot");
    irq_high_seen = 0;
    irq_watch = 1;
    reg_expect(REG_STATUS, 0, ST_SATURATED);
    swap_pages();
    wait_core(200);
    reg_expect(REG_STATUS, 0, ST_SATURATED);
    @(negedge clk_core);
    tx_mode = TX_IDLE;
    wait_core(2);
    uplink_level = 0;
    wait_core(6);
    tx_amplitude = 1000;
    tx_mode = TX_RANDOM;
    first = cyc;
    wait_core(300);
    tx_mode = TX_IDLE;
    wait_core(LATENCY + 8);
    irq_watch = 0;
    if (clips_between(first, cyc - 1) != 0)
      fail("bench: small samples after the slot clipped");
    reg_expect(REG_STATUS, 0, ST_SATURATED);
    if (irq_high_seen)
      fail("irq rose in or after the slot with SATURATED cleared and no clip");
    note("clips before an uplink slot set SATURATED, nothing set it while the actuator clock was stopped");

    // core reset alone, every sample clipping, then a STATUS read presented at the first fabric edge after it. The
    // reset is held for four core cycles, the shortest that the interface allows, so that the saturation stage still
    // holds clipped sums of samples that the reset cut off when it ends.
    tx_seq[0] = iq(30000, -30000);
    tx_seq[1] = iq(-32768, 32767);
    tx_seq[2] = iq(20000, 25000);
    tx_seq[3] = iq(-25000, -20000);
    tx_period = 4;
    tx_base = cyc;
    tx_mode = TX_SEQ;
    wait_core(200);
    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
    expect_irq(1, "SATURATED set before the core reset");
    @(negedge clk_fabric);
    view = view_push(1, page_snap[0]);
    rst_core_n <= 0;
    wait_core(4);
    rst_core_n <= 1;
    core_defaults();
    view_settle(view, cyc + LATENCY + 8);
    read_outstanding = 1;
    s_axi_arvalid = 1;
    s_axi_araddr = REG_STATUS;
    s_axi_rready = 1;
    wait_ready("STATUS read at the end of the core reset", HS_AR);
    s_axi_arvalid = 0;
    wait_ready("STATUS read at the end of the core reset", HS_R);
    if (s_axi_rresp !== OKAY || (s_axi_rdata & ST_SATURATED) != 0)
      fail($sformatf("first read after the core reset: %s STATUS 0x%08h, expected OKAY and SATURATED clear",
                     resp_name(s_axi_rresp), s_axi_rdata));
    s_axi_rready = 0;
    read_outstanding = 0;
    expect_irq(0, "after the core reset");
    reg_expect(REG_IRQ_ENABLE, 0);
    reg_write(REG_IRQ_ENABLE, ST_SATURATED);
    wait_core(300);
    reg_expect(REG_STATUS, 0, ST_SATURATED);
    expect_irq(0, "bypass after the core reset");
    first = cyc;
    set_control(0);
    wait_core(100);
    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
    if (clips_between(first, cyc - 1) <= 0)
      fail("bench: no clipped output through the tables after the core reset");
    expect_irq(1, "clip after the core reset");
    tx_mode = TX_IDLE;
    note("core reset: SATURATED cleared, set again by the next clip");
    wait_core(100);

    // A core reset of five cycles, begun at a rising fabric edge in traffic where every sample clips. It is the
    // longest that ends while the saturation stage still holds a clipped sum of a sample that it cut off, which has no
    // valid, and the actuator leaves it in bypass, so SATURATED must read clear after it.
    tx_seq[0] = iq(30000, -30000);
    tx_seq[1] = iq(-32768, 32767);
    tx_seq[2] = iq(20000, 25000);
    tx_seq[3] = iq(-25000, -20000);
    tx_period = 4;
    set_control(0);
    tx_base = cyc;
    tx_mode = TX_SEQ;
    wait_core(60);
    reg_expect(REG_STATUS, ST_SATURATED, ST_SATURATED);
    @(posedge clk_fabric);
    core_reset_pulse(5);
    first = cyc;
    wait_core(LATENCY + 20);
    read_status(status);
    if ((status & ST_SATURATED) != 0)
      fail($sformatf("core reset of five cycles in clipping traffic: STATUS 0x%08h, SATURATED set by a clipped %s",
                     status, "sum left in the saturation stage without its valid"));
    if (clips_between(first, cyc - 1) > 0)
      fail("bench: clipped outputs after the core reset of five cycles, in bypass");
    tx_mode = TX_IDLE;
    note("core reset of five cycles in clipping traffic: SATURATED clear after it");
    wait_core(100);
  endtask

  // each run is its own process, which keeps every compiled process small
  bit go = 0;

  initial begin : main
    wait (clocks_ready);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rst_core_n = 0;
    rst_fabric_n = 0;
    rst_obs_n = 0;
    sweep_has_file = 0;
    active_page = 0;
    control_value = CTRL_BYPASS;
    views_clear(1, -1);
    load_vectors();
    check_reference();
    note($sformatf("+test=%s, core period %0.4f ns, observation phase %0.3f ns", test_name, period_ns, obs_phase_ns));
    if (!(test_name inside {"workload", "fullscale", "conflicts", "solve_fail", "resets", "uplink", "obs_drift",
                            "registers", "narrowband", "dropped", "saturated"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    go = 1;
  end

  task automatic end_of_run();
    wait_core(LATENCY + 20);
    finish_run();
  endtask

  initial begin : workload_run
    wait (go);
    if (test_name == "workload") begin
      run_workload();
      end_of_run();
    end
  end

  initial begin : fullscale_run
    wait (go);
    if (test_name == "fullscale") begin
      run_fullscale();
      end_of_run();
    end
  end

  initial begin : conflicts_run
    wait (go);
    if (test_name == "conflicts") begin
      run_conflicts();
      end_of_run();
    end
  end

  initial begin : solve_fail_run
    wait (go);
    if (test_name == "solve_fail") begin
      run_solve_fail();
      end_of_run();
    end
  end

  initial begin : resets_run
    wait (go);
    if (test_name == "resets") begin
      run_resets();
      end_of_run();
    end
  end

  initial begin : uplink_run
    wait (go);
    if (test_name == "uplink") begin
      run_uplink();
      end_of_run();
    end
  end

  initial begin : obs_drift_run
    wait (go);
    if (test_name == "obs_drift") begin
      run_obs_drift();
      end_of_run();
    end
  end

  initial begin : narrowband_run
    wait (go);
    if (test_name == "narrowband") begin
      run_narrowband();
      end_of_run();
    end
  end

  initial begin : registers_run
    wait (go);
    if (test_name == "registers") begin
      run_registers();
      end_of_run();
    end
  end

  initial begin : dropped_run
    wait (go);
    if (test_name == "dropped") begin
      run_dropped();
      end_of_run();
    end
  end

  initial begin : saturated_run
    wait (go);
    if (test_name == "saturated") begin
      run_saturated();
      end_of_run();
    end
  end

endmodule
