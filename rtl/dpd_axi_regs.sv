module dpd_axi_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        seen_toggle,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_ready,
  input  logic        core_released,
  input  logic        fabric_released,
  input  logic        core_irq
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // accepted addresses and data
  logic        aw_full;
  logic [9:0]  aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [9:0]  ar_addr;
  logic        write_fail;
  logic        read_fail;

  // request in service
  logic        pending;
  logic        pending_write;
  logic        pending_fail;
  logic        resync;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic issue_write;
  logic issue_read;
  logic issue;
  logic complete;
  logic failed;
  logic respond_write;
  logic respond_read;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic resync_next;
  logic open_next;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // one access at a time, a complete write ahead of a read
  assign issue_write = !pending && !resync && aw_full && w_full;
  assign issue_read  = !pending && !resync && ar_full && !issue_write;
  assign issue       = issue_write || issue_read;

  assign complete      = pending && (pending_fail || !core_ready || ack_toggle == req_toggle);
  assign failed        = pending_fail || !core_ready;
  assign respond_write = complete && pending_write && !s_axi_bvalid;
  assign respond_read  = complete && !pending_write && !s_axi_rvalid;

  assign aw_full_next = (aw_full && !issue_write) || aw_take;
  assign w_full_next  = (w_full && !issue_write) || w_take;
  assign ar_full_next = (ar_full && !issue_read) || ar_take;
  assign resync_next  = rst || (resync && ack_toggle != req_toggle);
  // The ready outputs are registered, so they open only while neither reset shows in its early view. A reset that
  // holds its logic at a fabric edge has then already closed them at the fabric edge before.
  assign open_next    = fabric_released && core_released && !resync_next;

  // address and data holding
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[11:2];
    end
  end

  // an access accepted while the core is in reset is answered SLVERR, however long it waits
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      ar_full       <= 1'b0;
      write_fail    <= 1'b0;
      read_fail     <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      ar_full       <= ar_full_next;
      write_fail    <= !core_ready ? aw_full_next || w_full_next : write_fail && !issue_write;
      read_fail     <= !core_ready ? ar_full_next : read_fail && !issue_read;
      s_axi_awready <= open_next && !aw_full_next;
      s_axi_wready  <= open_next && !w_full_next;
      s_axi_arready <= open_next && !ar_full_next;
    end
  end

  // request to the core
  always_ff @(posedge clk) begin
    if (issue) begin
      req_write <= issue_write;
      req_addr  <= issue_write ? aw_addr : ar_addr;
      req_wdata <= w_data;
      req_wstrb <= w_strb;
    end
  end

  // after its own reset the fabric side takes up the core's toggle and waits for the answer to it
  always_ff @(posedge clk) begin
    if (rst) begin
      req_toggle <= seen_toggle;
    end else if (!core_ready) begin
      req_toggle <= 1'b0;
    end else if (issue && !(issue_write ? write_fail : read_fail)) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    resync <= resync_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      pending_write <= 1'b0;
      pending_fail  <= 1'b0;
    end else if (issue) begin
      pending       <= 1'b1;
      pending_write <= issue_write;
      pending_fail  <= !core_ready || (issue_write ? write_fail : read_fail);
    end else if (respond_write || respond_read) begin
      pending       <= 1'b0;
      pending_fail  <= 1'b0;
    end else if (pending && !core_ready) begin
      pending_fail  <= 1'b1;
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (respond_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= failed || ack_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= 32'd0;
      s_axi_rresp  <= RESP_OKAY;
    end else if (respond_read) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata  <= failed ? 32'd0 : ack_rdata;
      s_axi_rresp  <= failed || ack_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= core_irq;
    end
  end

endmodule
