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
  localparam logic [31:0] ST_SATURATED = 32'h0800;
  localparam logic [31:0] ST_OBS_LOST = 32'h1000;
  localparam logic [31:0] ST_SWAPPED = 32'h2000;
  localparam logic [31:0] ST_STICKY = 32'h3F00;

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

  function automatic logic [31:0] act_ref(int snap, logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
                                          output bit known);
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
    return {16'(sat16((imag_sum + 512) >>> 10)), 16'(sat16((real_sum + 512) >>> 10))};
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
    end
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
    if (check_on)
      check_output(cyc);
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
        count_checked();
        return;
      end
    end
    if (lag_uncertain && view_bypass[view_now] == 0)
      return;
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

  task automatic clear_sticky();
    reg_write(REG_STATUS, ST_STICKY);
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
                  ST_STICKY | ST_PAGE | 32'h1F);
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
    reg_write(REG_IRQ_ENABLE, ST_DONE | ST_SATURATED);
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
      if (status & ST_SATURATED)
        fail("SATURATED set by a corner-valued stream");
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
    expect_status("adaptation with conflicts", status,
                  ST_DONE | ST_SWAPPED | ((active_page != 0) ? ST_PAGE : 0), ST_STICKY | ST_PAGE | 32'h1F);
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
                  ST_SOLVE_FAIL | ST_SWAPPED | ST_SATURATED | ST_ABORT | ST_PAGE | 32'h1F);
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
    expect_status(label, status, ST_DONE | ST_SWAPPED | ((fill_page != 0) ? ST_PAGE : 0), ST_STICKY | ST_PAGE | 32'h1F);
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
                  ST_STICKY | 32'h1D);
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
    expect_status("START in an uplink slot", status, ST_ABORT, ST_STICKY | 32'h1D);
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
                  ST_STICKY | ST_PAGE | 32'h1D);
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
    check_rw(REG_IRQ_ENABLE, 32'h0000_3F00, 0);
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
                            "registers", "narrowband"})) begin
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

endmodule
