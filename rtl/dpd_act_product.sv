module dpd_act_product #(
  parameter bit SIGNED = 1'b1
) (
  input  logic               clk,
  input  logic signed [11:0] gain,
  input  logic        [7:0]  multiplier,
  output logic        [20:0] sum,
  output logic        [20:1] carry
);

  // the product is kept modulo 2^21 as a sum and a carry vector, and only a sum of such products that fits in
  // 21 bits is exact.

  function automatic logic [20:0] majority(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // partial products
  // every row's sign bit is inverted, which adds 2^(11+k) to row k, and the offset row takes it back. With a signed
  // multiplier the last row subtracts the gain, so it is inverted whole and the offset takes back 2^7 to 2^17 too.
  localparam logic [20:0] OFFSET = SIGNED ? 21'(2 ** 11 + 2 ** 7 - 2 ** 19) : 21'(2 ** 11 - 2 ** 19);

  logic [20:0] row [9];

  for (genvar k = 0; k < 8; k++) begin : g_row
    logic [11:0] term;

    if (SIGNED && k == 7) begin : g_negative
      assign term = ~{~(multiplier[k] & gain[11]), gain[10:0] & {11{multiplier[k]}}};
    end else begin : g_positive
      assign term = {~(multiplier[k] & gain[11]), gain[10:0] & {11{multiplier[k]}}};
    end

    assign row[k] = 21'(term) << k;
  end

  assign row[8] = OFFSET;

  // compression, nine rows to two
  logic [20:0] sum_a;
  logic [20:0] sum_b;
  logic [20:0] sum_c;
  logic [20:0] sum_d;
  logic [20:0] sum_e;
  logic [20:0] sum_f;
  logic [20:0] sum_g;
  logic [20:0] carry_a;
  logic [20:0] carry_b;
  logic [20:0] carry_c;
  logic [20:0] carry_d;
  logic [20:0] carry_e;
  logic [20:0] carry_f;
  logic [20:0] carry_g;

  assign sum_a   = row[0] ^ row[1] ^ row[2];
  assign carry_a = majority(row[0], row[1], row[2]) << 1;
  assign sum_b   = row[3] ^ row[4] ^ row[5];
  assign carry_b = majority(row[3], row[4], row[5]) << 1;
  assign sum_c   = row[6] ^ row[7] ^ row[8];
  assign carry_c = majority(row[6], row[7], row[8]) << 1;

  assign sum_d   = sum_a ^ carry_a ^ sum_b;
  assign carry_d = majority(sum_a, carry_a, sum_b) << 1;
  assign sum_e   = carry_b ^ sum_c ^ carry_c;
  assign carry_e = majority(carry_b, sum_c, carry_c) << 1;

  assign sum_f   = sum_d ^ carry_d ^ sum_e;
  assign carry_f = majority(sum_d, carry_d, sum_e) << 1;

  assign sum_g   = sum_f ^ carry_f ^ carry_e;
  assign carry_g = majority(sum_f, carry_f, carry_e) << 1;

  // carry-save register
  always_ff @(posedge clk) begin
    sum   <= sum_g;
    carry <= carry_g[20:1];
  end

endmodule
