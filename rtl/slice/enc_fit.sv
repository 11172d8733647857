// Residual check without a carry chain. The operands, the carry input and
// BIAS add up to a residual, and fit tells whether it is -1, 0 or +1 modulo
// 2^32. The operands are reduced to a sum and a carry word, and the pair is
// compared with each of the three targets bit by bit, so the depth does not grow
// with the word width. The code is the two low bits of the residual.
module enc_fit #(
  parameter int         OPERANDS = 3,
  parameter logic [1:0] BIAS     = 2'd1
) (
  input  logic [OPERANDS-1:0][31:0] operands,
  input  logic                      carry_in,
  output logic                      fit,
  output logic [1:0]                code
);

  logic [31:0] sum_word;
  logic [31:0] carry_word;

  // carry-save reduction
  if (OPERANDS == 3) begin : g_three
    assign sum_word   = operands[0] ^ operands[1] ^ operands[2];
    assign carry_word = {(operands[0][30:0] & operands[1][30:0])
                       | (operands[0][30:0] & operands[2][30:0])
                       | (operands[1][30:0] & operands[2][30:0]), carry_in};
  end else begin : g_four
    logic [31:0] first_sum;
    logic [31:0] first_carry;

    assign first_sum   = operands[0] ^ operands[1] ^ operands[2];
    assign first_carry = {(operands[0][30:0] & operands[1][30:0])
                        | (operands[0][30:0] & operands[2][30:0])
                        | (operands[1][30:0] & operands[2][30:0]), 1'b0};
    assign sum_word    = first_sum ^ first_carry ^ operands[3];
    assign carry_word  = {(first_sum[30:0] & first_carry[30:0])
                        | (first_sum[30:0] & operands[3][30:0])
                        | (first_carry[30:0] & operands[3][30:0]), carry_in};
  end

  // x + y == k holds exactly when the carry that each bit needs matches the
  // carry that the bit below produces
  function automatic logic sum_equals(input logic [31:0] x, input logic [31:0] y,
                                      input logic [31:0] k);
    logic [31:0] needed;
    logic [31:0] produced;
    needed   = x ^ y ^ k;
    produced = {(x[30:0] & y[30:0]) | ((x[30:0] | y[30:0]) & ~k[30:0]), 1'b0};
    return needed == produced;
  endfunction

  localparam logic [31:0] TARGET_MINUS = 32'hFFFF_FFFF - 32'(BIAS);
  localparam logic [31:0] TARGET_ZERO  = 32'd0 - 32'(BIAS);
  localparam logic [31:0] TARGET_PLUS  = 32'd1 - 32'(BIAS);

  assign fit = sum_equals(sum_word, carry_word, TARGET_MINUS)
             | sum_equals(sum_word, carry_word, TARGET_ZERO)
             | sum_equals(sum_word, carry_word, TARGET_PLUS);

  assign code = sum_word[1:0] + carry_word[1:0] + BIAS;

endmodule
