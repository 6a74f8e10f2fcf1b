module dpd_act_product #(
  parameter bit SIGNED = 1'b1
) (
  input  logic               clk,
  input  logic signed [11:0] gain,
  input  logic        [7:0]  multiplier,
  output logic        [18:0] sum,
  output logic        [19:5] carry
);

  // partial products
  // Each row's sign bit is inverted, and with a signed multiplier the last row, which subtracts the gain, is
  // inverted whole. That leaves the rows non-negative, and sum + carry = product + 2^19 - 2^11 (unsigned) or
  // product + 2^19 - 2^11 - 2^7 (signed), which the actuator takes back in its constant.
  logic [7:0][19:0] rows;

  for (genvar k = 0; k < 8; k++) begin : g_row
    logic [11:0] term;

    if (SIGNED && k == 7) begin : g_negative
      assign term = ~{~(multiplier[k] & gain[11]), gain[10:0] & {11{multiplier[k]}}};
    end else begin : g_positive
      assign term = {~(multiplier[k] & gain[11]), gain[10:0] & {11{multiplier[k]}}};
    end

    assign rows[k] = 20'(term) << k;
  end

  // compression, eight rows to two
  logic [5:0][19:0] level_1;
  logic [3:0][19:0] level_2;
  logic [2:0][19:0] level_3;
  logic [1:0][19:0] level_4;

  dpd_act_compress #(.ROWS(8), .WIDTH(20)) u_level_1 (.rows(rows), .vectors(level_1));
  dpd_act_compress #(.ROWS(6), .WIDTH(20)) u_level_2 (.rows(level_1), .vectors(level_2));
  dpd_act_compress #(.ROWS(4), .WIDTH(20)) u_level_3 (.rows(level_2), .vectors(level_3));
  dpd_act_compress #(.ROWS(3), .WIDTH(20)) u_level_4 (.rows(level_3), .vectors(level_4));

  // carry-save register
  // the rows add up to less than 2^20, and bit 19 of the sum and bits 4:0 of the carry are always zero, so they
  // are not registered
  always_ff @(posedge clk) begin
    sum   <= level_4[0][18:0];
    carry <= level_4[1][19:5];
  end

endmodule
