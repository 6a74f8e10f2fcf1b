`timescale 1ps/100fs

module xprop_tb;

  localparam real CORE_HALF = 406.9;
  localparam real FABRIC_HALF = 813.8;
  localparam real OBS_HALF = 815.0;
  localparam real OBS_START = 250.0;
  localparam int LATENCY = 11;
  localparam int UPLINK_DRAIN = 16;
  localparam int UPLINK_HOLDOFF = 4;
  localparam int AXI_TIMEOUT = 200;
  localparam int MAX_REPORTS = 10;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_TABLE_ADDR = 12'h030;
  localparam logic [11:0] REG_TABLE_DATA = 12'h034;
  localparam logic [11:0] REG_UNMAPPED = 12'hFFC;
  localparam logic [31:0] ID_VALUE = 32'h4450_4431;
  localparam logic [31:0] STICKY = 32'h0000_7F00;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_SWAP = 32'h2;
  localparam logic [31:0] UNITY_GAIN = 32'h0000_0400;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        clk_obs = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        rst_obs_n = 1'b0;
  logic [15:0] tx_in_i = '0;
  logic [15:0] tx_in_q = '0;
  logic        tx_in_valid = 1'b0;
  logic        tx_uplink = 1'b1;
  wire  [15:0] tx_out_i;
  wire  [15:0] tx_out_q;
  wire         tx_out_valid;
  logic [15:0] obs_in_i0 = '0;
  logic [15:0] obs_in_q0 = '0;
  logic [15:0] obs_in_i1 = '0;
  logic [15:0] obs_in_q1 = '0;
  logic        obs_in_valid = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;
  wire  [15:0] scan_out;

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
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // clocks: fabric edge-aligned at half the core rate, observation free-running
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  initial begin
    #(OBS_START);
    forever #(OBS_HALF) clk_obs = ~clk_obs;
  end

  int errors = 0;
  int x_reports = 0;
  longint core_edge = 0;
  longint check_start = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("[%0d] ERROR: %s", core_edge, message);
    end
  endfunction

  always @(posedge clk_core) begin
    core_edge++;
  end

  // unknown control outputs, between edges
  longint x_first [string];
  longint x_last [string];
  int x_count [string];

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      if (!x_count.exists(name)) begin
        x_first[name] = core_edge;
        x_count[name] = 0;
      end
      x_last[name] = core_edge;
      x_count[name]++;
      x_reports++;
      fail($sformatf("%s is %b", name, value));
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      check_known("tx_out_valid", tx_out_valid);
      check_known("irq", irq);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_bresp[0]", s_axi_bresp[0]);
      check_known("s_axi_bresp[1]", s_axi_bresp[1]);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("s_axi_rresp[0]", s_axi_rresp[0]);
      check_known("s_axi_rresp[1]", s_axi_rresp[1]);
      for (int chain = 0; chain < 16; chain++) begin
        check_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

  // Transmit stream, valid most of the time. Samples stay within 12 bits, so every table index is 0 and the
  // first entry of each table is all that needs a known gain.
  logic inject_x_pending = 1'b0;

  always @(negedge clk_core) begin
    tx_in_i <= 16'($signed(12'($urandom)));
    tx_in_q <= 16'($signed(12'($urandom)));
    tx_in_valid <= $urandom_range(7) != 0;
    if (inject_x_pending) begin
      tx_in_valid <= 1'bx;
      inject_x_pending <= 1'b0;
    end
  end

  // observation stream, always valid once running
  always @(negedge clk_obs) begin
    obs_in_i0 <= 16'($urandom);
    obs_in_q0 <= 16'($urandom);
    obs_in_i1 <= 16'($urandom);
    obs_in_q1 <= 16'($urandom);
    obs_in_valid <= 1'b1;
  end

  // valid output only from a sample taken after the uplink slot
  longint quiet_from = 0;
  longint quiet_until = NEVER;

  always @(negedge clk_core) begin
    if (checking && core_edge >= quiet_from && core_edge < quiet_until && tx_out_valid !== 1'b0) begin
      fail($sformatf("tx_out_valid %b before a sample taken after the uplink slot", tx_out_valid));
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // The stream holds tx_in_valid high from the fall of tx_uplink, so the first sample is taken four edges later.
  // The output register takes it LATENCY - 1 edges after the input register, and the next stage downstream
  // sees it LATENCY edges after the port.
  task automatic end_uplink(input string label);
    longint first_out;
    wait_core(1);
    tx_uplink = 1'b0;
    force tx_in_valid = 1'b1;
    quiet_until = core_edge + 1 + UPLINK_HOLDOFF + LATENCY - 1;
    first_out = -1;
    while (core_edge <= quiet_until + 4) begin
      @(negedge clk_core);
      if (first_out < 0 && tx_out_valid === 1'b1) begin
        first_out = core_edge;
      end
    end
    release tx_in_valid;
    if (first_out != quiet_until) begin
      fail($sformatf("%s: first valid output at edge %0d, expected %0d", label, first_out, quiet_until));
    end else begin
      $display("[%0d] %s: first valid output at edge %0d, tx_uplink low from edge %0d", core_edge, label,
               first_out, quiet_until - UPLINK_HOLDOFF - LATENCY + 1);
    end
  endtask

  task automatic start_uplink();
    tx_uplink = 1'b1;
    quiet_from = core_edge + LATENCY + 2;
    quiet_until = NEVER;
  endtask

  // AXI4-Lite, driven and sampled at the falling edge of clk_fabric
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    @(negedge clk_fabric);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge clk_fabric);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      waited++;
    end
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk_fabric);
      waited++;
    end
    response = s_axi_bresp;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("write to %03h got no response", address));
      response = 2'bxx;
    end
    @(negedge clk_fabric);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge clk_fabric);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    while (s_axi_arvalid && waited < AXI_TIMEOUT) begin
      if (s_axi_arready === 1'b1) begin
        @(negedge clk_fabric);
        s_axi_arvalid = 1'b0;
      end else begin
        @(negedge clk_fabric);
      end
      waited++;
    end
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk_fabric);
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of %03h got no response", address));
      response = 2'bxx;
    end
    @(negedge clk_fabric);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== expected) begin
      fail($sformatf("write to %03h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response) begin
      fail($sformatf("read of %03h answered %b, expected %b", address, response, expected_response));
    end else if (((data ^ expected) & mask) !== '0) begin
      fail($sformatf("read of %03h gave %08h, expected %08h under %08h", address, data, expected, mask));
    end
  endtask

  task automatic expect_irq(input logic level);
    repeat (8) @(negedge clk_fabric);
    if (irq !== level) begin
      fail($sformatf("irq %b, expected %b", irq, level));
    end
  endtask

  // a reset of one domain, released at a falling edge of its own clock
  task automatic reset_core(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_fabric(input int cycles);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    repeat (cycles) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  task automatic reset_obs(input int cycles);
    @(negedge clk_obs);
    rst_obs_n = 1'b0;
    repeat (cycles) @(negedge clk_obs);
    rst_obs_n = 1'b1;
  endtask

  initial begin
    int reset_cycles;
    logic [1:0] response;
    logic [31:0] data;

    reset_cycles = 4;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // every domain from unknown, each reset held for its minimum with tx_uplink high and valid samples offered
    fork
      begin
        repeat (reset_cycles) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(negedge clk_obs);
        rst_obs_n = 1'b1;
      end
    join
    checking = 1'b1;
    check_start = core_edge;
    quiet_from = core_edge;
    $display("[%0d] reset released, outputs checked from here", core_edge);

    // an access in the first cycle after reset, then the uplink slot ends
    read_expect(REG_ID, ID_VALUE, '1, OKAY);
    wait_core(UPLINK_DRAIN);
    end_uplink("power-on reset");

    // first table entries on the shadow page, the swap raising an interrupt, and an error response
    // the samples offered in the uplink slot after reset set DROPPED, which is cleared first
    write_expect(REG_STATUS, STICKY, OKAY);
    write_expect(REG_IRQ_ENABLE, STICKY, OKAY);
    read_expect(REG_IRQ_ENABLE, STICKY, '1, OKAY);
    for (int table_index = 0; table_index < 5; table_index++) begin
      write_expect(REG_TABLE_ADDR, 32'(table_index) << 8, OKAY);
      write_expect(REG_TABLE_DATA, table_index == 0 ? UNITY_GAIN : 32'h0, OKAY);
    end
    expect_irq(1'b0);
    write_expect(REG_COMMAND, CMD_SWAP, OKAY);
    expect_irq(1'b1);
    write_expect(REG_STATUS, STICKY, OKAY);
    expect_irq(1'b0);
    write_expect(REG_UNMAPPED, 32'h0, SLVERR);
    read_expect(REG_UNMAPPED, 32'h0, '1, SLVERR);
    write_expect(REG_CONTROL, 32'h0, OKAY);
    wait_core(2 * LATENCY);

    if ($test$plusargs("inject_x")) begin
      $display("[%0d] tx_in_valid driven unknown for one cycle", core_edge);
      inject_x_pending = 1'b1;
      wait_core(2 * LATENCY);
    end

    // uplink slot with samples dropped, and a capture refused for it
    start_uplink();
    wait_core(4);
    write_expect(REG_COMMAND, CMD_START, OKAY);
    read_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0201, OKAY);
    expect_irq(1'b1);

    // core reset alone in the slot, with the actuator's gate closed, then the slot ends
    wait_core(UPLINK_DRAIN);
    fork
      reset_core(4);
      begin
        wait_core(2);
        axi_read(REG_ID, data, response);
        if (!(response === OKAY && data === ID_VALUE || response === SLVERR && data === 32'h0)) begin
          fail($sformatf("read of ID across a core reset gave %08h, answered %b", data, response));
        end
      end
    join
    read_expect(REG_STATUS, 32'h0, 32'h0000_0201, OKAY);
    expect_irq(1'b0);
    end_uplink("core reset in the uplink slot");

    // core reset alone while the actuator drains, in mid-traffic
    write_expect(REG_IRQ_ENABLE, STICKY, OKAY);
    start_uplink();
    wait_core(2);
    reset_core(4);
    read_expect(REG_ID, ID_VALUE, '1, OKAY);
    end_uplink("core reset while the actuator drains");

    // fabric reset alone with a read in flight, then an access in its first cycle
    @(negedge clk_fabric);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_ID;
    while (s_axi_arready !== 1'b1) begin
      @(negedge clk_fabric);
    end
    @(negedge clk_fabric);
    s_axi_arvalid = 1'b0;
    reset_fabric(4);
    read_expect(REG_ID, ID_VALUE, '1, OKAY);
    expect_irq(1'b0);

    // observation reset alone
    reset_obs(4);
    read_expect(REG_ID, ID_VALUE, '1, OKAY);
    wait_core(100);

    foreach (x_count[name]) begin
      $display("%s unknown in %0d cycles, from edge %0d to %0d", name, x_count[name], x_first[name],
               x_last[name]);
    end
    $display("[%0d] %0d core cycles checked, %0d unknown outputs, %0d errors", core_edge,
             core_edge - check_start, x_reports, errors);
    if (errors != 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #(1500 * 2 * CORE_HALF);
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
