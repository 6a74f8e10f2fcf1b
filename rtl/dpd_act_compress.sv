module dpd_act_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 20
) (
  input  logic [ROWS-1:0][WIDTH-1:0]                rows,
  output logic [2*(ROWS/3)+ROWS%3-1:0][WIDTH-1:0] vectors
);

  // full adders on each group of three rows, the rows left over pass through
  localparam int GROUPS = ROWS / 3;

  for (genvar g = 0; g < GROUPS; g++) begin : g_adder
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;

    assign a = rows[3 * g];
    assign b = rows[3 * g + 1];
    assign c = rows[3 * g + 2];

    assign vectors[2 * g]     = a ^ b ^ c;
    assign vectors[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
  end

  for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
    assign vectors[r - GROUPS] = rows[r];
  end

endmodule
