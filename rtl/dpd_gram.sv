module dpd_gram #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       lane_rd_en,
  input  logic [LANES-1:0]       lane_rd_bank,
  input  logic [LANES-1:0][5:0]  lane_rd_word,
  input  logic [LANES-1:0]       lane_wr_en,
  input  logic [LANES-1:0]       lane_wr_bank,
  input  logic [LANES-1:0][5:0]  lane_wr_word,
  input  logic [LANES-1:0][63:0] lane_wr_data,
  output logic [1:0][63:0]       lane_rdata,
  input  logic                   solve_active,
  input  logic [1:0]             slv_ren,
  input  logic [1:0][6:0]        slv_raddr,
  output logic [1:0][63:0]       slv_rdata,
  input  logic [1:0]             slv_wen,
  input  logic [1:0][6:0]        slv_waddr,
  input  logic [1:0][63:0]       slv_wdata,
  output logic [1:0]             bank_ren,
  output logic [1:0][6:0]        bank_raddr,
  input  logic [1:0][63:0]       bank_rdata,
  output logic [1:0]             bank_wen,
  output logic [1:0][6:0]        bank_waddr,
  output logic [1:0][63:0]       bank_wdata
);

  // lane requests, at most one lane on each bank port in a cycle
  logic [1:0][LANES-1:0] read_hit;
  logic [1:0][LANES-1:0] write_hit;
  logic [1:0]            lane_ren;
  logic [1:0][6:0]       lane_raddr;
  logic [1:0]            lane_wen;
  logic [1:0][6:0]       lane_waddr;
  logic [1:0][63:0]      lane_wdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lane_ren[b]   = 1'b0;
      lane_raddr[b] = 7'd0;
      lane_wen[b]   = 1'b0;
      lane_waddr[b] = 7'd0;
      lane_wdata[b] = 64'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_hit[b][lane]  = lane_rd_en[lane] && lane_rd_bank[lane] == 1'(b);
        write_hit[b][lane] = lane_wr_en[lane] && lane_wr_bank[lane] == 1'(b);
        if (read_hit[b][lane]) begin
          lane_ren[b]   = 1'b1;
          lane_raddr[b] = lane_raddr[b] | {1'b0, lane_rd_word[lane]};
        end
        if (write_hit[b][lane]) begin
          lane_wen[b]   = 1'b1;
          lane_waddr[b] = lane_waddr[b] | {1'b0, lane_wr_word[lane]};
          lane_wdata[b] = lane_wdata[b] | lane_wr_data[lane];
        end
      end
    end
  end

  // solve access
  assign bank_ren   = solve_active ? slv_ren : lane_ren;
  assign bank_raddr = solve_active ? slv_raddr : lane_raddr;
  assign bank_wen   = solve_active ? slv_wen : lane_wen;
  assign bank_waddr = solve_active ? slv_waddr : lane_waddr;
  assign bank_wdata = solve_active ? slv_wdata : lane_wdata;
  assign slv_rdata  = bank_rdata;

  // bank outputs are registered before the lanes add
  always_ff @(posedge clk) begin
    lane_rdata <= bank_rdata;
  end

  // no bank port is asked twice in one cycle; an unknown reset before the first edge also disables the check
  for (genvar b = 0; b < 2; b++) begin : g_port_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_hit[b] & (read_hit[b] - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (write_hit[b] & (write_hit[b] - 1'b1)) == '0);
  end

endmodule
