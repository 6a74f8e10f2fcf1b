module dpd_core_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        seen_toggle,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        core_ready,
  output logic        core_irq,
  output logic        cfg_bypass,
  output logic        cfg_auto_swap,
  output logic        cfg_capture_only,
  output logic [1:0]  cfg_accum_count,
  output logic [9:0]  cfg_obs_delay,
  output logic [31:0] cfg_obs_gain,
  output logic [2:0]  cfg_shift3,
  output logic [2:0]  cfg_shift5,
  output logic [31:0] cfg_lambda,
  output logic        cmd_start,
  output logic        swap_req,
  input  logic        swap_done,
  output logic        host_wr_req,
  output logic [2:0]  host_wr_table,
  output logic [5:0]  host_wr_entry,
  output logic [23:0] host_wr_data,
  input  logic        host_wr_done,
  input  logic        host_wr_refused,
  output logic        cap_rd_req,
  output logic        cap_rd_select,
  output logic [9:0]  cap_rd_sample,
  input  logic        cap_rd_done,
  input  logic [31:0] cap_rd_data,
  input  logic        seq_busy,
  input  logic [2:0]  seq_phase,
  input  logic        active_page,
  input  logic        obs_running,
  input  logic        evt_done,
  input  logic        evt_capture_abort,
  input  logic        evt_solve_fail,
  input  logic        evt_obs_lost,
  input  logic        evt_swapped,
  input  logic        evt_drop,
  input  logic        evt_saturated
);

  // register word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CAPABILITY   = 10'h001;
  localparam logic [9:0] ADDR_CONTROL      = 10'h002;
  localparam logic [9:0] ADDR_COMMAND      = 10'h003;
  localparam logic [9:0] ADDR_STATUS       = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h005;
  localparam logic [9:0] ADDR_OBS_DELAY    = 10'h006;
  localparam logic [9:0] ADDR_OBS_GAIN     = 10'h007;
  localparam logic [9:0] ADDR_SHIFT        = 10'h008;
  localparam logic [9:0] ADDR_LAMBDA       = 10'h009;
  localparam logic [9:0] ADDR_DROP_COUNT   = 10'h00A;
  localparam logic [9:0] ADDR_TABLE_ADDR   = 10'h00C;
  localparam logic [9:0] ADDR_TABLE_DATA   = 10'h00D;
  localparam logic [9:0] ADDR_CAPTURE_ADDR = 10'h00E;
  localparam logic [9:0] ADDR_CAPTURE_DATA = 10'h00F;

  localparam logic [31:0] ID_VALUE = 32'h4450_4431;
  localparam logic [1:0]  LANES_FIELD = 2'(LANES);
  localparam logic [31:0] CAPABILITY_VALUE = {8'd0, 8'd13, 8'd64, 6'd0, LANES_FIELD};

  // request registered from the fabric
  // every decision below is made from these flops, so each fabric-to-core path is a single hop
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        taken_toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_toggle <= 1'b0;
    end else begin
      request_toggle <= req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= req_write;
    request_addr  <= req_addr;
    request_wdata <= req_wdata;
    request_wstrb <= req_wstrb;
  end

  // the fabric side takes this toggle up in its own reset, because taken_toggle lags a request held here by a
  // cycle and would withdraw one that the core still performs
  assign seen_toggle = request_toggle;

  // registers
  logic        bypass;
  logic        auto_swap;
  logic        capture_only;
  logic [1:0]  accum_count;
  logic [6:0]  sticky;
  logic [6:0]  sticky_set;
  logic [6:0]  irq_enable;
  logic [9:0]  obs_delay;
  logic [31:0] obs_gain;
  logic [2:0]  shift3;
  logic [2:0]  shift5;
  logic [31:0] lambda;
  logic [15:0] drop_count;
  logic [2:0]  table_index;
  logic [5:0]  table_entry;
  logic        capture_select;
  logic [9:0]  capture_sample;

  assign cfg_bypass       = bypass;
  assign cfg_auto_swap    = auto_swap;
  assign cfg_capture_only = capture_only;
  assign cfg_accum_count  = accum_count;
  assign cfg_obs_delay    = obs_delay;
  assign cfg_obs_gain     = obs_gain;
  assign cfg_shift3       = shift3;
  assign cfg_shift5       = shift5;
  assign cfg_lambda       = lambda;
  assign host_wr_table    = table_index;
  assign host_wr_entry    = table_entry;
  assign cap_rd_select    = capture_select;
  assign cap_rd_sample    = capture_sample;
  assign core_ready       = !rst;

  // register views
  logic [31:0] control_view;
  logic [31:0] status_view;
  logic [31:0] irq_enable_view;
  logic [31:0] obs_delay_view;
  logic [31:0] shift_view;
  logic [31:0] table_addr_view;
  logic [31:0] capture_addr_view;

  assign control_view      = {26'd0, accum_count, 1'b0, capture_only, auto_swap, bypass};
  // events of this cycle show at once, so BUSY never reads low before the event that ended the sequence
  assign status_view       = {17'd0, sticky | sticky_set, 2'd0, obs_running, seq_phase, active_page, seq_busy};
  assign irq_enable_view   = {17'd0, irq_enable, 8'd0};
  assign obs_delay_view    = {22'd0, obs_delay};
  assign shift_view        = {25'd0, shift5, 1'b0, shift3};
  assign table_addr_view   = {21'd0, table_index, 2'd0, table_entry};
  assign capture_addr_view = {19'd0, capture_select, 2'd0, capture_sample};

  // byte strobes
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  logic [31:0] written;

  always_comb begin
    case (request_addr)
      ADDR_CONTROL:      written = merge(control_view, request_wdata, request_wstrb);
      ADDR_STATUS:       written = merge(32'd0, request_wdata, request_wstrb);
      ADDR_IRQ_ENABLE:   written = merge(irq_enable_view, request_wdata, request_wstrb);
      ADDR_OBS_DELAY:    written = merge(obs_delay_view, request_wdata, request_wstrb);
      ADDR_OBS_GAIN:     written = merge(obs_gain, request_wdata, request_wstrb);
      ADDR_SHIFT:        written = merge(shift_view, request_wdata, request_wstrb);
      ADDR_LAMBDA:       written = merge(lambda, request_wdata, request_wstrb);
      ADDR_TABLE_ADDR:   written = merge(table_addr_view, request_wdata, request_wstrb);
      ADDR_CAPTURE_ADDR: written = merge(capture_addr_view, request_wdata, request_wstrb);
      default:           written = request_wdata;
    endcase
  end

  // request decode
  logic        waiting;
  logic        take;
  logic        full_strobe;
  logic        start_bit;
  logic        swap_bit;
  logic        capture_busy;
  logic        mapped;
  logic [31:0] read_value;

  assign waiting      = swap_req || host_wr_req || cap_rd_req;
  assign take         = request_toggle != taken_toggle && !waiting;
  assign full_strobe  = request_wstrb == 4'hF;
  assign start_bit    = request_wdata[0];
  assign swap_bit     = request_wdata[1];
  assign capture_busy = seq_phase == 3'd1 || seq_phase == 3'd2;

  always_comb begin
    mapped = 1'b1;
    case (request_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CAPABILITY:   read_value = CAPABILITY_VALUE;
      ADDR_CONTROL:      read_value = control_view;
      ADDR_STATUS:       read_value = status_view;
      ADDR_IRQ_ENABLE:   read_value = irq_enable_view;
      ADDR_OBS_DELAY:    read_value = obs_delay_view;
      ADDR_OBS_GAIN:     read_value = obs_gain;
      ADDR_SHIFT:        read_value = shift_view;
      ADDR_LAMBDA:       read_value = lambda;
      ADDR_DROP_COUNT:   read_value = {16'd0, drop_count};
      ADDR_TABLE_ADDR:   read_value = table_addr_view;
      ADDR_CAPTURE_ADDR: read_value = capture_addr_view;
      ADDR_COMMAND, ADDR_TABLE_DATA, ADDR_CAPTURE_DATA: begin
        read_value = 32'd0;
      end
      default: begin
        read_value = 32'd0;
        mapped = 1'b0;
      end
    endcase
  end

  // outcome of a new request
  logic write_command;
  logic write_table;
  logic write_drop;
  logic begin_start;
  logic begin_swap;
  logic begin_table;
  logic begin_capture_read;
  logic answer_now;
  logic answer_error;
  logic start_lost;

  assign write_command = take && request_write && request_addr == ADDR_COMMAND;
  assign write_table   = take && request_write && request_addr == ADDR_TABLE_DATA;
  assign write_drop    = take && request_write && request_addr == ADDR_DROP_COUNT;

  assign begin_start        = write_command && full_strobe && start_bit && !swap_bit && !seq_busy;
  assign begin_swap         = write_command && full_strobe && swap_bit && !start_bit;
  assign begin_table        = write_table && full_strobe && table_index <= 3'd4;
  assign begin_capture_read = take && !request_write && request_addr == ADDR_CAPTURE_DATA && !capture_busy;

  assign answer_now = take && !begin_swap && !begin_table && !begin_capture_read;

  always_comb begin
    if (!request_write) begin
      answer_error = !mapped || (request_addr == ADDR_CAPTURE_DATA && capture_busy);
    end else begin
      case (request_addr)
        ADDR_COMMAND:    answer_error = !full_strobe || (start_bit && swap_bit) || (start_bit && seq_busy);
        ADDR_TABLE_DATA: answer_error = !full_strobe || table_index > 3'd4;
        ADDR_DROP_COUNT: answer_error = !full_strobe;
        default:         answer_error = !mapped;
      endcase
    end
  end

  // a START while OBS_LOST is pending is answered OKAY and aborts at once
  logic obs_lost_pending;

  assign obs_lost_pending = sticky[4];
  assign start_lost = begin_start && obs_lost_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_toggle <= 1'b0;
      ack_toggle   <= 1'b0;
      ack_rdata    <= 32'd0;
      ack_error    <= 1'b0;
      cmd_start    <= 1'b0;
    end else begin
      cmd_start <= begin_start && !obs_lost_pending;
      if (take) begin
        taken_toggle <= request_toggle;
      end
      if (answer_now) begin
        ack_toggle <= request_toggle;
        ack_rdata  <= (request_write || answer_error) ? 32'd0 : read_value;
        ack_error  <= answer_error;
      end else if (swap_req && swap_done) begin
        ack_toggle <= taken_toggle;
        ack_rdata  <= 32'd0;
        ack_error  <= 1'b0;
      end else if (host_wr_req && (host_wr_done || host_wr_refused)) begin
        ack_toggle <= taken_toggle;
        ack_rdata  <= 32'd0;
        ack_error  <= host_wr_refused;
      end else if (cap_rd_req && cap_rd_done) begin
        ack_toggle <= taken_toggle;
        ack_rdata  <= cap_rd_data;
        ack_error  <= 1'b0;
      end
    end
  end

  // request levels, dropped on the edge after the answer
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_req     <= 1'b0;
      host_wr_req  <= 1'b0;
      host_wr_data <= 24'd0;
      cap_rd_req   <= 1'b0;
    end else begin
      if (begin_swap) begin
        swap_req <= 1'b1;
      end else if (swap_done) begin
        swap_req <= 1'b0;
      end

      if (begin_table) begin
        host_wr_req  <= 1'b1;
        host_wr_data <= request_wdata[23:0];
      end else if (host_wr_done || host_wr_refused) begin
        host_wr_req <= 1'b0;
      end

      if (begin_capture_read) begin
        cap_rd_req <= 1'b1;
      end else if (cap_rd_done) begin
        cap_rd_req <= 1'b0;
      end
    end
  end

  // configuration and address registers
  logic register_write;

  assign register_write = take && request_write;

  // OBS_GAIN and LAMBDA
  // Each gate is also open in reset, so that a reset reaches the register.
  logic obs_gain_clk;
  logic lambda_clk;

  dpd_clock_gate u_obs_gain_gate (
    .clk     (clk),
    .en      (rst || (register_write && request_addr == ADDR_OBS_GAIN)),
    .test_en (test_en),
    .gclk    (obs_gain_clk)
  );

  dpd_clock_gate u_lambda_gate (
    .clk     (clk),
    .en      (rst || (register_write && request_addr == ADDR_LAMBDA)),
    .test_en (test_en),
    .gclk    (lambda_clk)
  );

  always_ff @(posedge obs_gain_clk) begin
    if (rst) begin
      obs_gain <= 32'h0000_4000;
    end else begin
      obs_gain <= written;
    end
  end

  always_ff @(posedge lambda_clk) begin
    if (rst) begin
      lambda <= 32'd0;
    end else begin
      lambda <= written;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass         <= 1'b1;
      auto_swap      <= 1'b0;
      capture_only   <= 1'b0;
      accum_count    <= 2'd0;
      irq_enable     <= 7'd0;
      obs_delay      <= 10'd0;
      shift3         <= 3'd0;
      shift5         <= 3'd0;
      table_index    <= 3'd0;
      table_entry    <= 6'd0;
      capture_select <= 1'b0;
      capture_sample <= 10'd0;
    end else begin
      if (register_write && request_addr == ADDR_CONTROL) begin
        bypass       <= written[0];
        auto_swap    <= written[1];
        capture_only <= written[2];
        accum_count  <= written[5:4];
      end
      if (register_write && request_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= written[14:8];
      end
      if (register_write && request_addr == ADDR_OBS_DELAY) begin
        obs_delay <= written[9:0];
      end
      if (register_write && request_addr == ADDR_SHIFT) begin
        shift3 <= written[2:0];
        shift5 <= written[6:4];
      end

      if (register_write && request_addr == ADDR_TABLE_ADDR) begin
        table_index <= written[10:8];
        table_entry <= written[5:0];
      end else if (host_wr_req && host_wr_done && !host_wr_refused) begin
        table_entry <= table_entry + 6'd1;
      end

      if (register_write && request_addr == ADDR_CAPTURE_ADDR) begin
        capture_select <= written[12];
        capture_sample <= written[9:0];
      end else if (cap_rd_req && cap_rd_done) begin
        capture_sample <= capture_sample + 10'd1;
      end
    end
  end

  // sticky status, drop count and interrupt
  logic [6:0] sticky_clear;

  assign sticky_set   = {evt_saturated, evt_swapped, evt_obs_lost, evt_drop, evt_solve_fail, evt_capture_abort || start_lost, evt_done};
  assign sticky_clear = register_write && request_addr == ADDR_STATUS ? written[14:8] : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky     <= 7'd0;
      drop_count <= 16'd0;
      core_irq   <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (write_drop && full_strobe) begin
        drop_count <= {15'd0, evt_drop};
      end else if (evt_drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      core_irq <= |(sticky & irq_enable);
    end
  end

endmodule
