// Register access latency on the RTL (review case F1), bound into the top with the main testbench by
// tools/bench_sim.sh ('make access-latency').
//
// Every access of a run is followed from the fabric edge that accepts it (AR, or AW with W) through the fabric edge
// that issues it to the core (req_toggle inverts), the core edge at which the core's request registers capture it
// (request_toggle takes the new toggle), the core edge at which the core performs it (take: a register written or
// read, the answer registered), to the fabric edge at which its response leaves (BVALID or RVALID rises). Edges are
// counted in core edges. A core edge is of phase 0 when a fabric edge coincides with it and of phase 1 when it lies
// between two fabric edges; the phase is read at the core's falling edge, where clk_fabric is high only in the core
// cycle that follows a fabric edge.
//
// The module prints one line for each kind of access and latency seen, and fails the run (BENCH FAIL) unless every
// access that the core answers at once meets the latency that doc/interface.rst states: captured 1 core edge and
// performed 2 core edges after the issuing fabric edge, response 2 fabric edges after it, and issued at the fabric
// edge after the one that accepted it when the slave was idle. RESPONSE_EDGES counts core edges.
module access_latency #(
  parameter int CAPTURE_EDGES  = 1,
  parameter int PERFORM_EDGES  = 2,
  parameter int RESPONSE_EDGES = 4
) (
  input logic clk_core,
  input logic clk_fabric,
  input logic rst_core,
  input logic rst_fabric,
  input logic ar_take,
  input logic aw_take,
  input logic w_take,
  input logic pending,
  input logic resync,
  input logic issue,
  input logic issue_write,
  input logic req_toggle,
  input logic respond_write,
  input logic respond_read,
  input logic request_toggle,
  input logic take,
  input logic answer_now
);

  longint edge_count = 0;
  int     fabric_parity = -1;
  longint phase_errors = 0;

  // accesses accepted and not yet issued, and whether the slave was idle at the acceptance
  longint read_accept = -1;
  longint write_aw = -1;
  longint write_w = -1;
  bit     read_idle;
  bit     write_idle;

  // the access in service
  bit     open_access = 0;
  bit     is_write;
  longint accepted;
  longint issued;
  longint captured;
  longint performed;
  bit     at_once;
  bit     idle;

  // tallies by kind and latency
  longint tally[string];
  longint checked = 0;
  longint failures = 0;
  longint refused = 0;

  function automatic int phase(longint edge_number);
    return (fabric_parity < 0) ? -1 : int'(edge_number % 2 != longint'(fabric_parity));
  endfunction

  function automatic string offset(longint edge_number);
    return (edge_number < 0) ? "none" : $sformatf("%0d (phase %0d)", edge_number - issued, phase(edge_number));
  endfunction

  // the phase of the edge just passed, and that the fabric edges keep one parity
  always @(negedge clk_core) begin
    if (clk_fabric === 1'b1) begin
      if (fabric_parity < 0) begin
        fabric_parity = int'(edge_count % 2);
      end else if (longint'(fabric_parity) != edge_count % 2) begin
        phase_errors++;
      end
    end else if (fabric_parity >= 0 && longint'(fabric_parity) == edge_count % 2) begin
      phase_errors++;
    end
  end

  task automatic close_access(input longint responded);
    string key;
    key = $sformatf("%s answered %s, accepted %s%s, captured %s, performed %s, response %s",
                    is_write ? "write" : "read", at_once ? "at once" : "later",
                    (accepted < 0) ? "none" : $sformatf("%0d", accepted - issued), idle ? " idle" : "",
                    offset(captured), offset(performed), offset(responded));
    tally[key] = tally.exists(key) ? tally[key] + 1 : 1;
    if (at_once) begin
      checked++;
      if (captured - issued != CAPTURE_EDGES || performed - issued != PERFORM_EDGES ||
          responded - issued != RESPONSE_EDGES || (idle && issued - accepted != 2)) begin
        failures++;
        if (failures <= 10)
          $display("BENCH FAIL: access latency: %s access issued at core edge %0d: %s", is_write ? "write" : "read",
                   issued, key);
      end
    end
  endtask

  // Every event is sampled at the core edge, before the edge's own updates; at an edge of phase 0 that is also what
  // the fabric flops sample.
  always @(posedge clk_core) begin
    edge_count++;
    if (rst_core || rst_fabric) begin
      open_access = 0;
      read_accept = -1;
      write_aw = -1;
      write_w = -1;
    end else begin
      // core side
      if (open_access && captured < 0 && request_toggle != req_toggle)
        captured = edge_count;
      if (open_access && performed < 0 && take) begin
        performed = edge_count;
        at_once = answer_now;
      end
      // fabric side, at the core edges that a fabric edge coincides with
      if (phase(edge_count) == 0) begin
        if (open_access && ((is_write && respond_write) || (!is_write && respond_read))) begin
          if (performed >= 0)
            close_access(edge_count);
          else
            refused++;
          open_access = 0;
        end
        if (issue) begin
          open_access = 1;
          is_write = issue_write;
          issued = edge_count;
          captured = -1;
          performed = -1;
          at_once = 0;
          if (issue_write) begin
            accepted = (write_aw > write_w) ? write_aw : write_w;
            idle = write_idle && write_aw == write_w;
            write_aw = -1;
            write_w = -1;
          end else begin
            accepted = read_accept;
            idle = read_idle;
            read_accept = -1;
          end
        end
        // idle: nothing in service past this edge, and no other access waiting that goes first
        if (ar_take) begin
          read_accept = edge_count;
          read_idle = !resync && (!pending || respond_write || respond_read) && write_aw < 0 && write_w < 0 &&
                      !aw_take && !w_take;
        end
        if (aw_take)
          write_aw = edge_count;
        if (w_take)
          write_w = edge_count;
        if (aw_take && w_take)
          write_idle = !resync && (!pending || respond_write || respond_read);
      end
    end
  end

  final begin
    foreach (tally[key])
      $display("LATENCY %s: %0d", key, tally[key]);
    $display("LATENCY %0d accesses answered at once checked against the interface, %0d failed", checked, failures);
    $display("LATENCY %0d accesses answered SLVERR by the fabric side without reaching the core", refused);
    if (phase_errors != 0)
      $display("BENCH FAIL: access latency: clk_fabric lost its phase at %0d core edges", phase_errors);
    if (checked == 0)
      $display("BENCH FAIL: access latency: no access answered at once");
  end

endmodule

bind hoylake_dpd access_latency u_access_latency (
  .clk_core       (clk_core),
  .clk_fabric     (clk_fabric),
  .rst_core       (rst_core),
  .rst_fabric     (rst_fabric),
  .ar_take        (u_axi_regs.ar_take),
  .aw_take        (u_axi_regs.aw_take),
  .w_take         (u_axi_regs.w_take),
  .pending        (u_axi_regs.pending),
  .resync         (u_axi_regs.resync),
  .issue          (u_axi_regs.issue),
  .issue_write    (u_axi_regs.issue_write),
  .req_toggle     (u_axi_regs.req_toggle),
  .respond_write  (u_axi_regs.respond_write),
  .respond_read   (u_axi_regs.respond_read),
  .request_toggle (u_core_regs.request_toggle),
  .take           (u_core_regs.take),
  .answer_now     (u_core_regs.answer_now)
);
