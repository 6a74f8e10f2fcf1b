// Edges at which the actuator's saturation stage holds a clipped sum while its valid is low, the only state in which
// the planted fault clip_without_valid differs from the RTL. Bound into the actuator with one run of the main
// testbench: tools/bench_sim.sh WORK RUN tests/saturation/stale_sum.sv. Each such edge is printed with its distance
// from the end of the last core reset, and the final line gives the count.
module stale_sum (
  input logic clk,
  input logic rst,
  input logic stage_valid,
  input logic clip_re,
  input logic clip_im
);

  longint edges = 0;
  longint last_reset = -1;
  longint stale = 0;
  longint clipped = 0;

  always @(posedge clk) begin
    edges++;
    if (rst) begin
      last_reset = edges;
    end else if (clip_re === 1'b1 || clip_im === 1'b1) begin
      if (stage_valid) begin
        clipped++;
      end else begin
        stale++;
        $display("STALE actuator edge %0d, %0d edges after the end of a core reset", edges,
                 (last_reset < 0) ? -1 : edges - last_reset);
      end
    end
  end

  final begin
    $display("STALE %0d edges with a clipped sum and valid low, %0d with a valid clipped sum, of %0d actuator edges",
             stale, clipped, edges);
  end

endmodule

bind dpd_actuator stale_sum u_stale_sum (
  .clk         (clk),
  .rst         (rst),
  .stage_valid (valid[9]),
  .clip_re     (clip_re),
  .clip_im     (clip_im)
);
