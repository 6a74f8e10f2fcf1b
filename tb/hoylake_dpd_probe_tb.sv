`timescale 1ns/1ps

module hoylake_dpd_probe_tb;

  localparam int MAX_ERRORS = 20;
  localparam int AXI_TIMEOUT = 4000;

  // register map
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_LAMBDA = 12'h024;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h030;
  localparam logic [11:0] REG_TABLE_DATA = 12'h034;

  localparam logic [31:0] CTRL_AUTO_SWAP = 32'h2;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_SWAP = 32'h2;

  localparam logic [31:0] ST_PAGE = 32'h0002;
  localparam logic [31:0] ST_OBS_RUNNING = 32'h0020;
  localparam logic [31:0] ST_DONE = 32'h0100;
  localparam logic [31:0] ST_ABORT = 32'h0200;
  localparam logic [31:0] ST_SWAPPED = 32'h2000;
  localparam logic [31:0] ST_STICKY = 32'h3F00;

  localparam logic [2:0] PH_IDLE = 3'd0;
  localparam logic [2:0] PH_CAPTURE = 3'd1;
  localparam logic [2:0] PH_ACCUMULATE = 3'd2;
  localparam logic [2:0] PH_FILL = 3'd4;

  localparam logic [1:0] OKAY = 2'b00;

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
  string  test_name = "macro_clocks";
  real    period_ns = 0.8138;
  bit     clocks_ready = 0;
  longint cyc = 0;
  longint watchdog_limit = 150000;
  int     errors = 0;
  int     error_limit = MAX_ERRORS;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("[%0d] ERROR: %s", cyc, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cyc, message);
  endfunction

  function automatic int positive_mod(longint value, longint modulus);
    longint result;
    result = value % modulus;
    if (result < 0)
      result += modulus;
    return int'(result);
  endfunction

  // clocks
  initial begin : core_clock
    real edge_time;
    clk_core = 0;
    clk_fabric = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "macro_clocks";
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
    clk_obs = 0;
    wait (clocks_ready);
    edge_time = period_ns * 2.0 * real'($urandom_range(999)) / 1000.0 + 0.0013;
    #(edge_time);
    forever begin
      edge_time = edge_time + period_ns;
      #(edge_time - $realtime);
      clk_obs = ~clk_obs;
    end
  end

  always @(posedge clk_core)
    cyc <= cyc + 1;

  // stimulus: random samples on both streams, uplink under control of the run
  bit tx_on = 0;
  bit uplink_level = 0;

  function automatic logic [15:0] random_part(int amplitude);
    return 16'(int'($urandom_range(2 * amplitude)) - amplitude);
  endfunction

  initial begin
    rst_core_n = 0;
    rst_fabric_n = 0;
    rst_obs_n = 0;
    tx_in_i = 0;
    tx_in_q = 0;
    tx_in_valid = 0;
    tx_uplink = 0;
    obs_in_i0 = 0;
    obs_in_q0 = 0;
    obs_in_i1 = 0;
    obs_in_q1 = 0;
    obs_in_valid = 0;
    scan_en = 0;
    scan_in = 0;
  end

  always @(posedge clk_core) begin : transmit_driver
    tx_in_valid <= tx_on;
    tx_in_i <= tx_on ? random_part(11000) : 16'h0;
    tx_in_q <= tx_on ? random_part(11000) : 16'h0;
    tx_uplink <= uplink_level;
  end

  always @(posedge clk_obs) begin : observation_driver
    obs_in_i0 <= random_part(30000);
    obs_in_q0 <= random_part(30000);
    obs_in_i1 <= random_part(30000);
    obs_in_q1 <= random_part(30000);
    obs_in_valid <= 1;
  end

  // AXI4-Lite master
  // The master drives on the falling fabric edge and samples on the rising one, as the main testbench does, so
  // that no handshake moves a cycle under Verilator's scheduling.
  logic [1:0]  axi_resp;
  logic [31:0] axi_rdata;
  longint      axi_issue_edge;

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
  end

  task automatic axi_timeout(input string what, input int waited);
    if (waited > AXI_TIMEOUT) begin
      fail($sformatf("%s: no handshake after %0d fabric cycles", what, waited));
      finish_run();
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input longint at_edge = -1);
    int waited;
    @(posedge clk_fabric);
    while (at_edge >= 0 && cyc + 2 < at_edge)
      @(posedge clk_fabric);
    @(negedge clk_fabric);
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1;
    @(posedge clk_fabric);
    axi_issue_edge = cyc;
    if (at_edge >= 0 && axi_issue_edge != at_edge)
      fail($sformatf("bench: write to 0x%03h planned for edge %0d went out at edge %0d", address, at_edge, cyc));
    waited = 0;
    while (!(s_axi_awready && s_axi_wready)) begin
      axi_timeout($sformatf("write to 0x%03h", address), ++waited);
      @(posedge clk_fabric);
    end
    @(negedge clk_fabric);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    do begin
      @(posedge clk_fabric);
      axi_timeout($sformatf("response to the write of 0x%03h", address), ++waited);
    end while (!s_axi_bvalid);
    axi_resp = s_axi_bresp;
    @(negedge clk_fabric);
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;
    @(negedge clk_fabric);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_rready = 1;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      axi_timeout($sformatf("read of 0x%03h", address), ++waited);
    end while (!s_axi_arready);
    @(negedge clk_fabric);
    s_axi_arvalid = 0;
    do begin
      @(posedge clk_fabric);
      axi_timeout($sformatf("response to the read of 0x%03h", address), ++waited);
    end while (!s_axi_rvalid);
    axi_resp = s_axi_rresp;
    axi_rdata = s_axi_rdata;
    @(negedge clk_fabric);
    s_axi_rready = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input longint at_edge = -1);
    axi_write(address, data, at_edge);
    if (axi_resp !== OKAY)
      fail($sformatf("write 0x%08h to 0x%03h answered %b", data, address, axi_resp));
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(REG_STATUS);
    if (axi_resp !== OKAY)
      fail($sformatf("STATUS read answered %b", axi_resp));
    status = axi_rdata;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // resets, then the stream running and a few shadow entries written so that every region's clock has run
  task automatic start_up();
    logic [31:0] status;
    int polls;
    rst_core_n = 0;
    rst_fabric_n = 0;
    rst_obs_n = 0;
    repeat (8) @(posedge clk_fabric);
    @(posedge clk_obs);
    rst_obs_n <= 1;
    @(posedge clk_fabric);
    rst_fabric_n <= 1;
    @(posedge clk_core);
    rst_core_n <= 1;
    wait_core(12);
    tx_on = 1;
    reg_write(REG_TABLE_ADDR, 32'h0);
    for (int k = 0; k < 4; k++)
      reg_write(REG_TABLE_DATA, 32'h400);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!(status & ST_OBS_RUNNING) && polls < 100);
    if (!(status & ST_OBS_RUNNING))
      fail("OBS_RUNNING did not rise with the observation stream running");
  endtask

  // macro clock pins against their regions' gated clocks
  // Probes bound into every clock gate cell and every macro report their clock edges here, and the macros' probes
  // also the port's own enable. They are bound to the cells rather than reached by name, so the check also runs on a
  // flattened netlist. A pin may rise only where its region's clock rises, and must rise exactly at those edges at
  // which its enable or scan_en was high just before the edge. The enables are sampled at every rising core edge as
  // they stood before that instant, and the pins are judged at the falling core edge, half a period later, because
  // a pin clocked on the falling edge would rise at that same instant.
  localparam int REGIONS = 4;
  localparam int PINS = 18;
  localparam int CLOCK_SLOTS = 128;
  localparam string REGION_NAME [REGIONS] = '{"actuator", "capture", "accumulate", "solve"};
  localparam string GATE_NAME [REGIONS] = '{"u_cg_act.", "u_cg_cap.", "u_cg_acc.", "u_cg_slv."};

  int      clock_slots = CLOCK_SLOTS;
  int      clocks_found = 0;
  string   clock_path [CLOCK_SLOTS];
  realtime clock_rise [CLOCK_SLOTS];
  longint  clock_rises [CLOCK_SLOTS];
  int      clock_region [CLOCK_SLOTS];
  bit      clock_failed [CLOCK_SLOTS];
  int      gate_slot [REGIONS];
  bit      clocks_mapped = 0;
  bit      clocks_checking = 0;

  // each probe's enable, and the value that it had before its last change
  logic    enable_now [CLOCK_SLOTS];
  logic    enable_before [CLOCK_SLOTS];
  realtime enable_change [CLOCK_SLOTS];
  logic    enable_at_edge [CLOCK_SLOTS];
  logic    scan_at_edge = 1'b0;

  // rises already judged, and how often each arm of the rule was seen
  longint  rises_judged [CLOCK_SLOTS];
  longint  gate_rises_judged [REGIONS];
  longint  enabled_rises [CLOCK_SLOTS];
  longint  held_edges [CLOCK_SLOTS];
  longint  forced_rises [CLOCK_SLOTS];
  bit      gate_failed [REGIONS];
  bit      forced_window = 0;

  function automatic bit contains(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic int pin_region(string path);
    if (contains(path, "u_cap_tx") || contains(path, "u_cap_obs"))
      return 1;
    if (contains(path, "u_basis") || contains(path, "u_gram"))
      return 2;
    if (contains(path, "u_gt") && contains(path, "u_read_probe"))
      return 0;
    if (contains(path, "u_gt") && contains(path, "u_write_probe"))
      return 3;
    return -1;
  endfunction

  // Any other clock gate cell (a leaf gate) is probed too, but only the regional gates and the pins are judged.
  task automatic map_clocks();
    int pins;
    if (clocks_found > CLOCK_SLOTS) begin
      fail($sformatf("%0d clock probes bound, the probe table has %0d slots", clocks_found, CLOCK_SLOTS));
      finish_run();
    end
    for (int r = 0; r < REGIONS; r++)
      gate_slot[r] = -1;
    pins = 0;
    for (int k = 0; k < clocks_found; k++) begin
      clock_region[k] = -1;
      for (int r = 0; r < REGIONS; r++)
        if (contains(clock_path[k], GATE_NAME[r])) begin
          if (gate_slot[r] >= 0)
            fail($sformatf("two probes on the %s region's clock gate: %s and %s", REGION_NAME[r],
                           clock_path[gate_slot[r]], clock_path[k]));
          gate_slot[r] = k;
        end
      if (contains(clock_path[k], "u_macro")) begin
        clock_region[k] = pin_region(clock_path[k]);
        if (clock_region[k] < 0)
          fail($sformatf("macro clock pin %s belongs to no region", clock_path[k]));
        pins++;
      end
    end
    clocks_mapped = 1;
    for (int r = 0; r < REGIONS; r++)
      if (gate_slot[r] < 0) begin
        fail($sformatf("no probe on the %s region's clock gate", REGION_NAME[r]));
        clocks_mapped = 0;
      end
    if (pins != PINS)
      fail($sformatf("%0d macro clock pins probed, the 11 macros have %0d", pins, PINS));
    note($sformatf("%0d macro clock pins checked against the regional clocks and their enables, %0d clock probes",
                   pins, clocks_found));
  endtask

  // enables as the ports sample them
  always @(posedge clk_core) begin : enable_sampling
    for (int k = 0; k < clocks_found && k < CLOCK_SLOTS; k++)
      enable_at_edge[k] = (enable_change[k] == $realtime) ? enable_before[k] : enable_now[k];
    scan_at_edge = scan_en;
  end

  task automatic judge_pin(int k);
    int      region;
    int      gate;
    longint  rises;
    bit      region_rose;
    bit      known;
    bit      expected;
    string   reason;
    string   error;

    if (clock_failed[k])
      return;

    region = clock_region[k];
    gate = gate_slot[region];
    rises = clock_rises[k] - rises_judged[k];
    region_rose = clock_rises[gate] != gate_rises_judged[region];
    known = !$isunknown(enable_at_edge[k]) && !$isunknown(scan_at_edge);
    expected = region_rose && (enable_at_edge[k] === 1'b1 || scan_at_edge === 1'b1);
    reason = (scan_at_edge === 1'b1) ? "scan_en high" : "its enable high";

    // the rule
    error = "";
    if (rises > 1)
      error = $sformatf("macro clock pin %s rose %0d times in one core cycle", clock_path[k], rises);
    else if (rises == 1 && (!region_rose || clock_rise[k] != clock_rise[gate]))
      error = $sformatf("macro clock pin %s last rose at %0.3f ns, the %s region's clock at %0.3f ns", clock_path[k],
                        clock_rise[k], REGION_NAME[region], clock_rise[gate]);
    else if (!known && region_rose && rst_core_n === 1'b1)
      error = $sformatf("macro clock pin %s has an unknown enable at %0.3f ns, after the core reset", clock_path[k],
                        clock_rise[gate]);
    else if (known && rises == 1 && !expected)
      error = $sformatf("macro clock pin %s rose with its enable low at %0.3f ns", clock_path[k], clock_rise[k]);
    else if (known && rises == 0 && expected)
      error = $sformatf("macro clock pin %s held with %s at %0.3f ns, where the %s region's clock rose",
                        clock_path[k], reason, clock_rise[gate], REGION_NAME[region]);
    if (error != "") begin
      clock_failed[k] = 1;
      fail(error);
      return;
    end

    // arms seen
    if (rises == 1 && enable_at_edge[k] === 1'b1)
      enabled_rises[k]++;
    else if (rises == 1 && scan_at_edge === 1'b1)
      forced_rises[k]++;
    else if (region_rose && known)
      held_edges[k]++;
  endtask

  always @(negedge clk_core)
    if (clocks_mapped) begin
      for (int k = 0; k < clocks_found; k++)
        if (clock_region[k] >= 0) begin
          if (clocks_checking)
            judge_pin(k);
          rises_judged[k] = clock_rises[k];
        end
      for (int r = 0; r < REGIONS; r++) begin
        if (clocks_checking && !gate_failed[r] && clock_rises[gate_slot[r]] - gate_rises_judged[r] > 1) begin
          gate_failed[r] = 1;
          fail($sformatf("the %s region's clock rose %0d times in one core cycle", REGION_NAME[r],
                         clock_rises[gate_slot[r]] - gate_rises_judged[r]));
        end
        gate_rises_judged[r] = clock_rises[gate_slot[r]];
      end
      clocks_checking = 1;
    end

  // In macro_clocks every pin must be seen both to rise on its enable and to be held with it low, or the rule went
  // half unchecked. The other runs leave some ports idle throughout (no fill after a refused pass).
  task automatic check_pins_toggled();
    longint enabled;
    longint held;
    longint forced;
    if (!clocks_mapped)
      return;
    for (int r = 0; r < REGIONS; r++)
      if (clock_rises[gate_slot[r]] == 0)
        fail($sformatf("clock %s never rose, so its check saw nothing", clock_path[gate_slot[r]]));
    for (int k = 0; k < clocks_found; k++)
      if (clock_region[k] >= 0 && !clock_failed[k] && test_name == "macro_clocks") begin
        if (enabled_rises[k] == 0)
          fail($sformatf("clock %s never rose on its enable, so its check saw nothing", clock_path[k]));
        if (held_edges[k] == 0)
          fail($sformatf("clock %s never held at an edge of its region with its enable low", clock_path[k]));
        if (forced_window && forced_rises[k] == 0)
          fail($sformatf("clock %s never forced on by scan_en", clock_path[k]));
      end
    enabled = 0;
    held = 0;
    forced = 0;
    for (int k = 0; k < clocks_found; k++)
      if (clock_region[k] >= 0) begin
        enabled += enabled_rises[k];
        held += held_edges[k];
        forced += forced_rises[k];
      end
    note($sformatf("macro clock pins: %0d rises on the enable, %0d edges held, %0d rises forced by scan_en", enabled,
                   held, forced));
  endtask

  // sequencer, solve and AXI slave probes, bound into the RTL modules; a flattened netlist has none of them
  int         sequencer_probes = 0;
  int         solve_probes = 0;
  int         axi_probes = 0;
  logic       probe_rst_core;
  logic       probe_rst_fabric;
  logic       probe_reset;
  logic [2:0] probe_phase;
  logic       probe_page;
  logic       probe_cap_start;
  logic       probe_fill_start;
  logic       probe_abort;
  logic       probe_backward;
  logic [3:0] probe_step;
  logic       probe_filling;
  logic [4:0] probe_table_wen;
  logic [4:0] probe_table_page;

  // A sample taken at a rising core edge holds the registers as the previous edge left them, so every event below
  // is numbered by the sample that first shows it, and differences between events are exact cycle counts.
  logic [2:0] seq_phase = PH_IDLE;
  logic       page;
  longint     page_change_edge = -1;
  longint     fill_start_edge = -1;
  longint     fill_write_edge = -1;
  longint     cap_starts = 0;
  longint     aborts = 0;
  bit         abort_with_phase_change = 0;
  logic [2:0] phase_history[$];
  longint     phase_history_edge[$];

  always @(posedge clk_core) begin : sequencer_events
    if (sequencer_probes != 1 || solve_probes != 1) begin
      seq_phase = PH_IDLE;
    end else if (probe_reset !== 1'b0) begin
      seq_phase = PH_IDLE;
      page = probe_page;
    end else begin
      if (probe_page !== page)
        page_change_edge = cyc;
      page = probe_page;
      if (probe_phase !== seq_phase) begin
        phase_history.push_back(probe_phase);
        phase_history_edge.push_back(cyc);
        if (probe_phase == PH_IDLE && seq_phase == PH_ACCUMULATE)
          abort_with_phase_change = probe_abort;
      end
      seq_phase = probe_phase;
      if (probe_cap_start)
        cap_starts++;
      if (probe_abort)
        aborts++;

      // the fill start and every fill write keep their distance from the last page change
      if (probe_fill_start) begin
        fill_start_edge = cyc;
        if (page_change_edge >= 0 && cyc - page_change_edge < 3)
          fail($sformatf("fill started %0d cycles after the page change at %0d, at least 3 required",
                         cyc - page_change_edge, page_change_edge));
      end
      if (probe_table_wen != 0 && probe_filling) begin
        if (fill_write_edge < fill_start_edge)
          fill_write_edge = cyc;
        if (page_change_edge >= 0 && cyc - page_change_edge < 3)
          fail($sformatf("fill wrote a table %0d cycles after the page change at %0d, at least 3 required",
                         cyc - page_change_edge, page_change_edge));
        for (int t = 0; t < 5; t++)
          if (probe_table_wen[t] && probe_table_page[t] == probe_page)
            fail($sformatf("fill wrote table %0d on the active page %0d", t, probe_page));
      end
    end
  end

  // solve end prediction
  // Backward step i of the substitution issues 12 - i chain tokens at a fixed spacing, so the step lengths form an
  // arithmetic series. Steps 2 and 1 give the length of step 0, whose end is the solve's done state, and the
  // sequencer enters the fill two edges after that state.
  longint backward_edge [3] = '{-1, -1, -1};
  longint fill_phase_predicted = -1;

  always @(posedge clk_core)
    if (probe_backward === 1'b1 && probe_step < 3 && backward_edge[probe_step] < 0) begin
      backward_edge[probe_step] = cyc;
      if (probe_step == 0)
        fill_phase_predicted = backward_edge[0] + 2 * (backward_edge[0] - backward_edge[1])
                               - (backward_edge[1] - backward_edge[2]) + 2;
    end

  task automatic need_rtl_probes();
    if (sequencer_probes != 1 || solve_probes != 1) begin
      fail($sformatf("+test=%s needs the probes bound into dpd_sequencer and dpd_solve, found %0d and %0d",
                     test_name, sequencer_probes, solve_probes));
      finish_run();
    end
  endtask

  // +test=macro_clocks
  // One pass with AUTO_SWAP from the ports alone, so that every region's clock runs in its own way.
  task automatic run_macro_clocks();
    logic [31:0] status;

    start_up();
    reg_write(REG_LAMBDA, 32'h0000_1000);
    reg_write(REG_CONTROL, CTRL_AUTO_SWAP);
    reg_write(REG_STATUS, ST_STICKY);
    reg_write(REG_COMMAND, CMD_START);
    do begin
      wait_core(200);
      read_status(status);
    end while (status[0] && cyc < watchdog_limit);
    if ((status & ST_STICKY) != (ST_DONE | ST_SWAPPED))
      fail($sformatf("STATUS 0x%08h after one pass, expected DONE and SWAPPED", status));

    // scan_en forces every gate on
    // The stream is stopped first, so that every port is idle and each pin must rise on scan_en alone. This comes
    // last, because on a scan-inserted netlist scan_en also turns the flops into shift registers.
    tx_on = 0;
    wait_core(24);
    @(negedge clk_core);
    scan_en = 1;
    forced_window = 1;
    wait_core(8);
    @(negedge clk_core);
    scan_en = 0;
  endtask

  // +test=fill_after_swap
  task automatic run_fill_after_swap();
    logic [31:0] status;
    longint      swap_latency [2];
    longint      fabric_parity;
    longint      target;
    longint      issue;
    longint      fill_phase;
    int          start_page;

    need_rtl_probes();
    start_up();
    reg_write(REG_LAMBDA, 32'h0000_1000);
    reg_write(REG_CONTROL, 32'h0);

    // swap latency from the AXI issue edge to the page change, measured twice while idle
    for (int k = 0; k < 2; k++) begin
      wait_core(20);
      page_change_edge = -1;
      reg_write(REG_COMMAND, CMD_SWAP);
      wait_core(4);
      swap_latency[k] = page_change_edge - axi_issue_edge;
    end
    fabric_parity = axi_issue_edge % 2;
    if (page_change_edge < 0 || swap_latency[0] != swap_latency[1])
      fail($sformatf("bench: swap latency not constant (%0d, %0d)", swap_latency[0], swap_latency[1]));
    note($sformatf("SWAP issue to page change %0d cycles", swap_latency[0]));

    // one pass, then a swap timed to land in the last cycles of the solve
    start_page = probe_page;
    reg_write(REG_STATUS, ST_STICKY);
    reg_write(REG_COMMAND, CMD_START);
    wait (fill_phase_predicted >= 0);
    target = (positive_mod(fill_phase_predicted - swap_latency[0] - fabric_parity, 2) == 0) ? fill_phase_predicted
                                                                                            : fill_phase_predicted - 1;
    issue = target - swap_latency[0];
    note($sformatf("fill phase expected at %0d, SWAP issued at %0d for a page change at %0d", fill_phase_predicted,
                   issue, target));
    if (issue < cyc + 6)
      fail($sformatf("bench: the solve end was predicted too late to time the SWAP (issue %0d)", issue));
    reg_write(REG_COMMAND, CMD_SWAP, issue);

    // fill start and first table write against the page change
    wait (fill_write_edge > fill_start_edge || cyc > watchdog_limit);
    fill_phase = -1;
    for (int k = 0; k < phase_history.size(); k++)
      if (phase_history[k] == PH_FILL)
        fill_phase = phase_history_edge[k];
    if (fill_phase != fill_phase_predicted)
      fail($sformatf("bench: fill phase predicted at %0d, seen at %0d", fill_phase_predicted, fill_phase));
    if (page_change_edge != target)
      fail($sformatf("page change at %0d, the SWAP was timed for %0d", page_change_edge, target));
    if (page_change_edge < fill_phase - 1 || page_change_edge > fill_phase)
      fail($sformatf("page change at %0d is not in the last two cycles before the fill phase at %0d",
                     page_change_edge, fill_phase));
    if (fill_start_edge - page_change_edge != 3)
      fail($sformatf("fill started %0d cycles after the page change, the sequencer allows 3 at the closest",
                     fill_start_edge - page_change_edge));
    if (fill_write_edge - page_change_edge < 3)
      fail($sformatf("first fill write %0d cycles after the page change", fill_write_edge - page_change_edge));
    note($sformatf("page change at %0d, fill phase at %0d, fill start +%0d, first shadow write +%0d", page_change_edge,
                   fill_phase, fill_start_edge - page_change_edge, fill_write_edge - page_change_edge));

    // the fill ends without another swap
    do
      read_status(status);
    while (status[0] && cyc < watchdog_limit);
    if ((status & (ST_STICKY | ST_PAGE)) != (ST_DONE | ST_SWAPPED | ((start_page != 0) ? 0 : ST_PAGE)))
      fail($sformatf("STATUS 0x%08h after the fill, expected DONE and SWAPPED with page %0d", status,
                     1 - start_page));
  endtask

  // +test=uplink_later_pass
  // Uplink rises in the first pass's accumulation of a two-pass adaptation and stays high. The second pass must be
  // refused at its start: the sequencer goes from accumulate straight to idle with CAPTURE_ABORT, and never issues a
  // second capture.
  task automatic run_uplink_later_pass();
    logic [31:0] status;
    int          start_page;
    string       sequence_text;

    need_rtl_probes();
    start_up();
    reg_write(REG_CONTROL, CTRL_AUTO_SWAP | 32'h10);
    reg_write(REG_STATUS, ST_STICKY);
    start_page = probe_page;
    phase_history.delete();
    phase_history_edge.delete();
    cap_starts = 0;
    aborts = 0;
    reg_write(REG_COMMAND, CMD_START);

    wait (seq_phase == PH_ACCUMULATE);
    tx_on = 0;
    @(posedge clk_core);
    uplink_level = 1;
    wait (seq_phase == PH_IDLE);
    wait_core(8);

    sequence_text = "";
    for (int k = 0; k < phase_history.size(); k++)
      sequence_text = {sequence_text, $sformatf(" %0d@%0d", phase_history[k], phase_history_edge[k])};
    note($sformatf("phases after START:%s", sequence_text));
    if (phase_history.size() != 3 || phase_history[0] != PH_CAPTURE || phase_history[1] != PH_ACCUMULATE
        || phase_history[2] != PH_IDLE) begin
      if (phase_history.size() >= 4 && phase_history[2] == PH_CAPTURE)
        fail({$sformatf("second pass entered its capture window at %0d and was aborted inside it at %0d, ",
                        phase_history_edge[2], phase_history_edge[3]),
              "but a pass that starts with tx_uplink high must be refused at its start"});
      else
        fail($sformatf("phases after START:%s, expected capture, accumulate, idle", sequence_text));
    end
    if (cap_starts != 1)
      fail($sformatf("%0d capture starts, expected the first pass's alone", cap_starts));
    if (aborts != 1 || !abort_with_phase_change)
      fail($sformatf("CAPTURE_ABORT raised %0d times, %0s the step from accumulate to idle", aborts,
                     abort_with_phase_change ? "with" : "not with"));
    read_status(status);
    if ((status & (ST_STICKY | ST_PAGE)) != (ST_ABORT | ((start_page != 0) ? ST_PAGE : 0)))
      fail($sformatf("STATUS 0x%08h, expected CAPTURE_ABORT alone and page %0d", status, start_page));

    uplink_level = 0;
    wait_core(8);
    tx_on = 1;
    wait_core(100);
  endtask

  // port as the design sees it at each rising fabric edge
  // A signal that changes at the very instant of the edge is taken at its value before that change, whichever
  // process runs first, because that is the value that the design's own registers load there.
  hoylake_dpd_edge_sample #(1)  u_seen_rst_core (.value(probe_rst_core));
  hoylake_dpd_edge_sample #(1)  u_seen_rst_fabric (.value(probe_rst_fabric));
  hoylake_dpd_edge_sample #(1)  u_seen_arvalid (.value(s_axi_arvalid));
  hoylake_dpd_edge_sample #(1)  u_seen_arready (.value(s_axi_arready));
  hoylake_dpd_edge_sample #(1)  u_seen_awvalid (.value(s_axi_awvalid));
  hoylake_dpd_edge_sample #(1)  u_seen_awready (.value(s_axi_awready));
  hoylake_dpd_edge_sample #(1)  u_seen_wvalid (.value(s_axi_wvalid));
  hoylake_dpd_edge_sample #(1)  u_seen_wready (.value(s_axi_wready));
  hoylake_dpd_edge_sample #(1)  u_seen_rvalid (.value(s_axi_rvalid));
  hoylake_dpd_edge_sample #(1)  u_seen_rready (.value(s_axi_rready));
  hoylake_dpd_edge_sample #(2)  u_seen_rresp (.value(s_axi_rresp));
  hoylake_dpd_edge_sample #(32) u_seen_rdata (.value(s_axi_rdata));
  hoylake_dpd_edge_sample #(1)  u_seen_bvalid (.value(s_axi_bvalid));
  hoylake_dpd_edge_sample #(1)  u_seen_bready (.value(s_axi_bready));
  hoylake_dpd_edge_sample #(2)  u_seen_bresp (.value(s_axi_bresp));

  typedef struct {
    longint      edge_number;
    bit          write;
    logic [1:0]  resp;
    logic [31:0] data;
  } response_t;

  longint     fabric_edge = 0;
  event       fabric_sampled;
  bit         axi_trace = 0;
  logic       seen_core_reset;
  logic       seen_fabric_reset;
  bit         seen_ar;
  bit         seen_aw;
  bit         seen_w;
  bit         seen_r;
  bit         seen_b;

  // the case under way: reset edges of its domain and every response, by fabric edge
  bit         case_window = 0;
  bit         case_fabric = 0;
  longint     onset_edge = 0;
  longint     reset_first_edge = -1;
  longint     reset_last_edge = -1;
  response_t  responses [$];

  function automatic string relative_edge(longint edge_number);
    return $sformatf("%s%0d", (edge_number >= onset_edge) ? "+" : "", edge_number - onset_edge);
  endfunction

  // no handshake on AR, AW or W at an edge where either reset is asserted, checked for the whole run
  always @(posedge clk_fabric) begin : port_monitor
    string   channels;
    string   where;
    logic    reset_seen;
    response_t response;

    fabric_edge++;
    seen_core_reset = u_seen_rst_core.at_edge();
    seen_fabric_reset = u_seen_rst_fabric.at_edge();
    seen_ar = u_seen_arvalid.at_edge() === 1'b1 && u_seen_arready.at_edge() === 1'b1;
    seen_aw = u_seen_awvalid.at_edge() === 1'b1 && u_seen_awready.at_edge() === 1'b1;
    seen_w = u_seen_wvalid.at_edge() === 1'b1 && u_seen_wready.at_edge() === 1'b1;
    seen_r = u_seen_rvalid.at_edge() === 1'b1 && u_seen_rready.at_edge() === 1'b1;
    seen_b = u_seen_bvalid.at_edge() === 1'b1 && u_seen_bready.at_edge() === 1'b1;

    channels = {seen_ar ? " AR" : "", seen_aw ? " AW" : "", seen_w ? " W" : ""};
    where = case_window ? $sformatf("fabric edge %0d (%s from the onset)", fabric_edge, relative_edge(fabric_edge))
                        : $sformatf("fabric edge %0d", fabric_edge);
    if (axi_probes == 1 && channels != "" && seen_core_reset !== 1'b0)
      fail($sformatf("rule 1: handshake on%s at %s with dut.rst_core %b", channels, where, seen_core_reset));
    if (axi_probes == 1 && channels != "" && seen_fabric_reset !== 1'b0)
      fail($sformatf("rule 1: handshake on%s at %s with dut.rst_fabric %b", channels, where, seen_fabric_reset));

    if (case_window) begin
      reset_seen = case_fabric ? seen_fabric_reset : seen_core_reset;
      if (reset_seen !== 1'b0) begin
        if (reset_first_edge < 0)
          reset_first_edge = fabric_edge;
        reset_last_edge = fabric_edge;
      end
      if (seen_r) begin
        response.edge_number = fabric_edge;
        response.write = 0;
        response.resp = u_seen_rresp.at_edge();
        response.data = u_seen_rdata.at_edge();
        responses.push_back(response);
      end
      if (seen_b) begin
        response.edge_number = fabric_edge;
        response.write = 1;
        response.resp = u_seen_bresp.at_edge();
        response.data = 0;
        responses.push_back(response);
      end
      if (axi_trace)
        $display("[%0d] trace %s: rst_core %b rst_fabric %b ar %b/%b aw %b/%b w %b/%b r %b/%b %b %h b %b/%b %b", cyc,
                 relative_edge(fabric_edge), seen_core_reset, seen_fabric_reset, u_seen_arvalid.at_edge(),
                 u_seen_arready.at_edge(), u_seen_awvalid.at_edge(), u_seen_awready.at_edge(),
                 u_seen_wvalid.at_edge(), u_seen_wready.at_edge(), u_seen_rvalid.at_edge(),
                 u_seen_rready.at_edge(), u_seen_rresp.at_edge(), u_seen_rdata.at_edge(),
                 u_seen_bvalid.at_edge(), u_seen_bready.at_edge(), u_seen_bresp.at_edge());
    end
    -> fabric_sampled;
  end

  // +test=core_reset_onset and +test=fabric_reset_onset
  // The reset of one domain falls either just after a rising fabric edge (phase 0) or just after the core edge
  // between two fabric edges (phase 1), while the master raises VALID at a falling fabric edge from OFFSET_FIRST to
  // OFFSET_LAST fabric cycles from the onset and holds it until READY. Each access is followed by a read of the same
  // register, presented in the first fabric cycle after the reset or after the access's response.
  localparam logic [11:0] REG_OBS_DELAY = 12'h018;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] CONTROL_SET = 32'h0000_0032;
  localparam logic [31:0] OBS_DELAY_RESET = 32'h0000_0000;
  localparam logic [31:0] OBS_DELAY_SET = 32'h0000_0155;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam int ONSET_LEAD = 6;
  localparam int OFFSET_FIRST = -5;
  localparam int OFFSET_LAST = 9;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 10;
  localparam int ONSET_TIMEOUT = 100;

  bit  reset_released;
  int  onset_cases_run;
  int  taken_before [2][2];
  int  taken_after [2][2];
  int  outcome_count [string];

  task automatic onset_present(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1;
    end
  endtask

  // AR, or AW and W, from the next fabric edge on; each VALID falls after its own handshake, and a write counts as
  // taken at the later of its two
  task automatic onset_accept(input bit write, input string what, output longint accept_edge);
    longint aw_edge;
    longint w_edge;
    int     waited;

    accept_edge = -1;
    aw_edge = -1;
    w_edge = -1;
    waited = 0;
    while (accept_edge < 0 && waited < ONSET_TIMEOUT) begin
      @(fabric_sampled);
      waited++;
      if (!write && seen_ar)
        accept_edge = fabric_edge;
      if (write && seen_aw && aw_edge < 0)
        aw_edge = fabric_edge;
      if (write && seen_w && w_edge < 0)
        w_edge = fabric_edge;
      if (write && aw_edge >= 0 && w_edge >= 0)
        accept_edge = fabric_edge;
      if (seen_ar || seen_aw || seen_w) begin
        @(negedge clk_fabric);
        if (!write)
          s_axi_arvalid = 0;
        if (aw_edge >= 0)
          s_axi_awvalid = 0;
        if (w_edge >= 0)
          s_axi_wvalid = 0;
      end
    end
    if (write && aw_edge >= 0 && w_edge >= 0 && aw_edge != w_edge)
      note($sformatf("%s: AW taken at edge %s and W at %s", what, relative_edge(aw_edge), relative_edge(w_edge)));
    if (accept_edge < 0) begin
      fail($sformatf("%s: no handshake within %0d fabric cycles", what, ONSET_TIMEOUT));
      @(negedge clk_fabric);
      s_axi_arvalid = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
    end
  endtask

  // the first response after an edge, waiting up to a limit edge
  task automatic onset_response(input longint after_edge, input longint limit_edge, output int index);
    index = -1;
    while (index < 0) begin
      foreach (responses[k])
        if (index < 0 && responses[k].edge_number > after_edge)
          index = k;
      if (index >= 0 || fabric_edge >= limit_edge)
        break;
      @(fabric_sampled);
    end
  endtask

  // both resets, after a case that hung the slave
  task automatic onset_recover();
    @(negedge clk_fabric);
    s_axi_arvalid = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    rst_core_n = 0;
    rst_fabric_n = 0;
    repeat (8) @(posedge clk_fabric);
    #(period_ns * 0.1);
    rst_fabric_n = 1;
    rst_core_n = 1;
    wait_core(16);
  endtask

  task automatic run_onset_case(input bit fabric, input bit write, input int phase, input int offset);
    string       what;
    string       domain;
    string       taken;
    string       answer;
    string       follow_answer;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    longint      accept_edge;
    longint      follow_edge;
    realtime     onset_time;
    realtime     valid_time;
    int          main_index;
    int          follow_index;
    int          main_count;
    int          follow_count;
    bit          early;
    bit          late;
    response_t   main;
    response_t   follow;

    domain = fabric ? "rst_fabric" : "rst_core";
    what = $sformatf("%s onset, %s, phase %0d, offset %s%0d", fabric ? "fabric" : "core", write ? "write" : "read",
                     phase, (offset >= 0) ? "+" : "", offset);
    address = write ? REG_OBS_DELAY : REG_CONTROL;
    old_value = write ? OBS_DELAY_SET : CONTROL_SET;
    reset_value = write ? OBS_DELAY_RESET : CONTROL_RESET;
    new_value = write ? 32'h2A0 + 32'((offset - OFFSET_FIRST) * 2 + phase) : 32'h0;
    reg_write(address, old_value);
    wait_core(4);

    responses.delete();
    reset_first_edge = -1;
    reset_last_edge = -1;
    reset_released = 0;
    case_fabric = fabric;
    accept_edge = -1;
    follow_edge = -1;
    main_index = -1;
    follow_index = -1;
    @(negedge clk_fabric);
    s_axi_rready = 1;
    s_axi_bready = 1;
    @(fabric_sampled);
    onset_edge = fabric_edge + ONSET_LEAD + 1;
    case_window = 1;

    fork
      begin : reset_driver
        repeat (ONSET_LEAD) @(fabric_sampled);
        if (phase == 1)
          @(negedge clk_fabric);
        #(period_ns * 0.1);
        if (fabric)
          rst_fabric_n = 0;
        else
          rst_core_n = 0;
        onset_time = $realtime;
        repeat (fabric ? FABRIC_RESET_CYCLES : CORE_RESET_CYCLES) @(posedge clk_core);
        #(period_ns * 0.1);
        if (fabric)
          rst_fabric_n = 1;
        else
          rst_core_n = 1;
        reset_released = 1;
      end
      begin : master
        repeat (ONSET_LEAD + offset) @(fabric_sampled);
        @(negedge clk_fabric);
        onset_present(write, address, new_value);
        valid_time = $realtime;
        onset_accept(write, what, accept_edge);
        if (accept_edge >= 0) begin
          early = reset_first_edge < 0 || reset_first_edge > accept_edge;
          if (!(fabric && early))
            onset_response(accept_edge, accept_edge + ONSET_TIMEOUT, main_index);
          wait (reset_released);
          @(negedge clk_fabric);
          onset_present(0, address, 32'h0);
          onset_accept(0, {what, ", read back"}, follow_edge);
          if (follow_edge >= 0)
            onset_response(follow_edge, follow_edge + ONSET_TIMEOUT, follow_index);
          repeat (6) @(fabric_sampled);
        end
      end
    join

    @(negedge clk_fabric);
    s_axi_rready = 0;
    s_axi_bready = 0;
    case_window = 0;
    if (accept_edge < 0 || follow_edge < 0) begin
      onset_recover();
      return;
    end

    // where the access was taken against the reset as the design saw it
    if (reset_first_edge < 0) begin
      fail($sformatf("%s: dut.%s never asserted", what, domain));
      return;
    end
    if ((fabric ? seen_fabric_reset : seen_core_reset) !== 1'b0) begin
      fail($sformatf("%s: dut.%s still asserted at the end of the case", what, domain));
      return;
    end
    early = accept_edge < reset_first_edge;
    late = accept_edge > reset_last_edge;
    taken = early ? "before" : late ? "after" : "during";

    // responses to the access (up to the read back's handshake) and to the read back
    main_count = 0;
    follow_count = 0;
    foreach (responses[k])
      if (responses[k].edge_number <= follow_edge) begin
        main_count++;
        main = responses[k];
      end else begin
        follow_count++;
        if (follow_count == 1)
          follow = responses[k];
      end
    answer = (main_count == 0) ? "no response"
                               : $sformatf("%s %h at %s", (main.resp == OKAY) ? "OKAY" : (main.resp == SLVERR)
                                           ? "SLVERR" : $sformatf("resp %b", main.resp), main.data,
                                           relative_edge(main.edge_number));
    follow_answer = (follow_count == 0) ? "no response"
                                        : $sformatf("%s %h", (follow.resp == OKAY) ? "OKAY" : "not OKAY",
                                                    follow.data);
    note($sformatf("%s: VALID %0.1f core cycles from the fall, dut.%s at edges %s..%s, taken at %s (%s), %s; read back at %s, %s",
                   what, (valid_time - onset_time) / period_ns, domain, relative_edge(reset_first_edge),
                   relative_edge(reset_last_edge), relative_edge(accept_edge), taken, answer,
                   relative_edge(follow_edge), follow_answer));

    if (main_count > 1)
      fail($sformatf("%s: %0d responses to one access", what, main_count));
    if (follow_count != 1)
      fail($sformatf("%s: %0d responses to the read back", what, follow_count));
    if (main_count == 1 && main.write != write)
      fail($sformatf("%s: the access was answered on the %s channel", what, main.write ? "B" : "R"));
    if (main_count == 1 && main.resp != OKAY && main.resp != SLVERR)
      fail($sformatf("%s: response %b", what, main.resp));
    if (follow_count >= 1 && follow.resp !== OKAY)
      fail($sformatf("%s: the first access after the reset (read back) answered %b", what, follow.resp));

    if (!fabric) begin
      // rule 2
      if (main_count == 0)
        fail($sformatf("%s: access taken at edge %s was never answered", what, relative_edge(accept_edge)));
      else if (early && main.resp == SLVERR && !write && main.data !== 32'h0)
        fail($sformatf("%s: read taken before the reset answered SLVERR with data %h, not 0", what, main.data));
      else if (early && main.resp == OKAY && !write && main.data !== old_value)
        fail($sformatf("%s: read taken before the reset answered OKAY with %h, the register held %h", what,
                       main.data, old_value));
      else if (late && main.resp !== OKAY)
        fail($sformatf("%s: access taken after the reset at edge %s answered %b, not OKAY", what,
                       relative_edge(accept_edge), main.resp));
      else if (late && !write && main.data !== reset_value)
        fail($sformatf("%s: read taken after the reset returned %h, the reset value is %h", what, main.data,
                       reset_value));
      if (follow_count >= 1 && write && late && follow.data !== new_value)
        fail($sformatf("%s: write taken after the reset answered OKAY, but OBS_DELAY reads %h, not %h", what,
                       follow.data, new_value));
      if (follow_count >= 1 && write && early && follow.data !== reset_value)
        fail($sformatf("%s: write taken before the reset and answered %s, but OBS_DELAY reads %h after the reset%s",
                       what, (main.resp == SLVERR) ? "SLVERR" : "OKAY", follow.data,
                       (follow.data === new_value) ? ", so it was performed after the reset" : ""));
      if (follow_count >= 1 && !write && follow.data !== reset_value)
        fail($sformatf("%s: CONTROL reads %h after the reset, not %h", what, follow.data, reset_value));
    end else begin
      // rule 3
      if (early && main_count == 1 && main.edge_number > reset_first_edge)
        fail($sformatf("%s: access taken before the fabric reset answered at edge %s, after the reset's first edge %s",
                       what, relative_edge(main.edge_number), relative_edge(reset_first_edge)));
      if (!early && main_count == 0)
        fail($sformatf("%s: access taken at edge %s was never answered", what, relative_edge(accept_edge)));
      else if (late && main.resp !== OKAY)
        fail($sformatf("%s: access taken after the reset at edge %s answered %b, not OKAY", what,
                       relative_edge(accept_edge), main.resp));
      if (main_count == 1 && !write && main.resp == OKAY && main.data !== old_value)
        fail($sformatf("%s: read answered OKAY with %h, the register held %h", what, main.data, old_value));
      if (main_count == 1 && !write && main.resp == SLVERR && main.data !== 32'h0)
        fail($sformatf("%s: read answered SLVERR with data %h, not 0", what, main.data));
      if (follow_count >= 1 && !write && follow.data !== old_value)
        fail($sformatf("%s: CONTROL reads %h after the fabric reset, the core kept %h", what, follow.data,
                       old_value));
      if (follow_count >= 1 && write && main_count == 1 && main.resp == OKAY && follow.data !== new_value)
        fail($sformatf("%s: write answered OKAY, but OBS_DELAY reads %h, not %h", what, follow.data, new_value));
      if (follow_count >= 1 && write && main_count == 1 && main.resp == SLVERR && follow.data !== old_value)
        fail($sformatf("%s: write answered SLVERR, but OBS_DELAY reads %h, not %h", what, follow.data, old_value));
      if (follow_count >= 1 && write && main_count == 0 && follow.data !== old_value && follow.data !== new_value)
        fail($sformatf("%s: dropped write left OBS_DELAY at %h, neither %h nor %h", what, follow.data, old_value,
                       new_value));
    end

    onset_cases_run++;
    if (early)
      taken_before[phase][write]++;
    if (late)
      taken_after[phase][write]++;
    if (!outcome_count.exists({taken, ", ", answer.substr(0, 1)}))
      outcome_count[{taken, ", ", answer.substr(0, 1)}] = 0;
    outcome_count[{taken, ", ", answer.substr(0, 1)}]++;
  endtask

  task automatic run_reset_onset(input bit fabric);
    int    cases;
    string summary;

    if (axi_probes != 1) begin
      fail($sformatf("+test=%s needs the probe bound into dpd_axi_regs, found %0d", test_name, axi_probes));
      finish_run();
    end
    start_up();
    cases = 0;
    onset_cases_run = 0;
    for (int phase = 0; phase < 2; phase++)
      for (int write = 0; write < 2; write++)
        for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
          cases++;
          run_onset_case(fabric, write, phase, offset);
        end
    if (onset_cases_run != cases)
      fail($sformatf("%0d of %0d cases ran to their end", onset_cases_run, cases));

    // the sweep must straddle the reset for each phase and kind of access
    for (int phase = 0; phase < 2; phase++)
      for (int write = 0; write < 2; write++)
        if (taken_before[phase][write] == 0 || taken_after[phase][write] == 0)
          fail($sformatf("phase %0d %s: %0d accesses taken before the reset and %0d after, the sweep must have both",
                         phase, write ? "writes" : "reads", taken_before[phase][write], taken_after[phase][write]));
    summary = "";
    foreach (outcome_count[key])
      summary = {summary, $sformatf(" [%s]: %0d", key, outcome_count[key])};
    note($sformatf("%0d cases, outcomes (where taken, first letters of the response):%s", onset_cases_run, summary));
  endtask

  task automatic finish_run();
    check_pins_toggled();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in +test=%s", errors, test_name);
    $finish;
  endtask

  always @(posedge clk_core)
    if (cyc > watchdog_limit) begin
      fail($sformatf("watchdog: +test=%s still running after %0d core cycles", test_name, cyc));
      finish_run();
    end else if (errors >= error_limit) begin
      finish_run();
    end

  initial begin : main
    wait (clocks_ready);
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = MAX_ERRORS;
    axi_trace = $test$plusargs("axi_trace");
    note($sformatf("+test=%s, core period %0.4f ns", test_name, period_ns));
    @(posedge clk_core);
    map_clocks();
    case (test_name)
      "macro_clocks": run_macro_clocks();
      "fill_after_swap": run_fill_after_swap();
      "uplink_later_pass": run_uplink_later_pass();
      "core_reset_onset": run_reset_onset(0);
      "fabric_reset_onset": run_reset_onset(1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end

endmodule

module hoylake_dpd_clock_probe (
  input logic clock,
  input logic enable
);

  int slot = -1;

  initial begin
    if (hoylake_dpd_probe_tb.clocks_found < hoylake_dpd_probe_tb.clock_slots) begin
      slot = hoylake_dpd_probe_tb.clocks_found;
      hoylake_dpd_probe_tb.clock_path[slot] = $sformatf("%m");
      hoylake_dpd_probe_tb.clock_rise[slot] = -1.0;
      hoylake_dpd_probe_tb.clock_rises[slot] = 0;
      hoylake_dpd_probe_tb.enable_now[slot] = enable;
      hoylake_dpd_probe_tb.enable_before[slot] = enable;
      hoylake_dpd_probe_tb.enable_change[slot] = -1.0;
    end
    hoylake_dpd_probe_tb.clocks_found++;
  end

  always @(posedge clock)
    if (slot >= 0) begin
      hoylake_dpd_probe_tb.clock_rise[slot] = $realtime;
      hoylake_dpd_probe_tb.clock_rises[slot]++;
    end

  // the value before the first change at each instant is the one that an edge at that instant samples
  always @(enable)
    if (slot >= 0) begin
      if (hoylake_dpd_probe_tb.enable_change[slot] != $realtime) begin
        hoylake_dpd_probe_tb.enable_before[slot] = hoylake_dpd_probe_tb.enable_now[slot];
        hoylake_dpd_probe_tb.enable_change[slot] = $realtime;
      end
      hoylake_dpd_probe_tb.enable_now[slot] = enable;
    end

endmodule

module hoylake_dpd_sequencer_probe (
  input logic       rst,
  input logic [2:0] phase,
  input logic       active_page,
  input logic       cap_start,
  input logic       fill_start,
  input logic       evt_capture_abort
);

  initial hoylake_dpd_probe_tb.sequencer_probes++;

  always_comb begin
    hoylake_dpd_probe_tb.probe_reset = rst;
    hoylake_dpd_probe_tb.probe_phase = phase;
    hoylake_dpd_probe_tb.probe_page = active_page;
    hoylake_dpd_probe_tb.probe_cap_start = cap_start;
    hoylake_dpd_probe_tb.probe_fill_start = fill_start;
    hoylake_dpd_probe_tb.probe_abort = evt_capture_abort;
  end

endmodule

// the synchronized fabric reset, and the core reset as the slave sees it
module hoylake_dpd_axi_probe (
  input logic rst,
  input logic core_ready
);

  initial hoylake_dpd_probe_tb.axi_probes++;

  always_comb begin
    hoylake_dpd_probe_tb.probe_rst_fabric = rst;
    hoylake_dpd_probe_tb.probe_rst_core = !core_ready;
  end

endmodule

module hoylake_dpd_solve_probe (
  input logic            backward,
  input logic [3:0]      step,
  input logic            filling,
  input logic [4:0]      table_wen,
  input logic [4:0][6:0] table_address
);

  initial hoylake_dpd_probe_tb.solve_probes++;

  always_comb begin
    hoylake_dpd_probe_tb.probe_backward = backward;
    hoylake_dpd_probe_tb.probe_step = step;
    hoylake_dpd_probe_tb.probe_filling = filling;
    hoylake_dpd_probe_tb.probe_table_wen = table_wen;
    for (int t = 0; t < 5; t++)
      hoylake_dpd_probe_tb.probe_table_page[t] = table_address[t][6];
  end

endmodule

// the macros' clock pins with their ports' enables, and the output of every clock gate
bind fakeregfile_128x64 hoylake_dpd_clock_probe u_read_probe (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 hoylake_dpd_clock_probe u_write_probe (.clock(wclk), .enable(wen_in));
bind fakeram_256x128 hoylake_dpd_clock_probe u_clock_probe (.clock(clk), .enable(ce_in));
bind fakeram7_64x256 hoylake_dpd_clock_probe u_clock_probe (.clock(clk), .enable(ce_in));
bind ICGx1_ASAP7_75t_R hoylake_dpd_clock_probe u_clock_probe (.clock(GCLK), .enable(1'b1));

bind dpd_sequencer hoylake_dpd_sequencer_probe u_probe (
  .rst               (rst),
  .phase             (phase),
  .active_page       (active_page),
  .cap_start         (cap_start),
  .fill_start        (fill_start),
  .evt_capture_abort (evt_capture_abort)
);

bind dpd_axi_regs hoylake_dpd_axi_probe u_probe (
  .rst        (rst),
  .core_ready (core_ready)
);

bind dpd_solve hoylake_dpd_solve_probe u_probe (
  .backward      (phase == PH_BACKWARD && state != ST_IDLE),
  .step          (i),
  .filling       (filling),
  .table_wen     (gt_wen),
  .table_address (gt_waddr)
);

// a signal as registers see it at an edge: its value before any change at the present instant
module hoylake_dpd_edge_sample #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] last = 'x;
  logic [WIDTH-1:0] previous = 'x;
  realtime          changed = -1.0;

  // a value set at time 0 may come before this block waits on it
  initial #0.001 if (changed < 0.0) last = value;

  always @(value) begin
    if (changed != $realtime) begin
      previous = last;
      changed = $realtime;
    end
    last = value;
  end

  function automatic logic [WIDTH-1:0] at_edge();
    return (changed == $realtime) ? previous : last;
  endfunction

endmodule
