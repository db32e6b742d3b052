module pip_tile_alu
  import pip_pkg::*;
(
  input  logic [WORD_BITS-1:0] generate_bits,
  input  logic [WORD_BITS-1:0] propagate_bits,
  input  logic [OPS-1:0]       op_select,
  input  logic                 subtract,
  output logic [WORD_BITS-1:0] result,
  output logic                 flag
);

  localparam int POSITIONS = WORD_BITS + 1;
  localparam int LEVELS = 6;

  // kogge-stone carries, position 0 holds the carry in
  logic [LEVELS:0][POSITIONS-1:0]   group_generate;
  logic [LEVELS-1:0][POSITIONS-1:0] group_propagate;
  logic [POSITIONS-1:0]             carry;

  assign group_generate[0] = {generate_bits, subtract};
  assign group_propagate[0] = {propagate_bits, 1'b0};

  for (genvar l = 0; l < LEVELS; l++) begin : generate_level
    for (genvar j = 0; j < POSITIONS; j++) begin : position
      if (j < (1 << l)) begin : pass
        assign group_generate[l+1][j] = group_generate[l][j];
      end else begin : combine
        assign group_generate[l+1][j] = group_generate[l][j] | (group_propagate[l][j] & group_generate[l][j-(1<<l)]);
      end
    end
  end

  for (genvar l = 0; l < LEVELS - 1; l++) begin : propagate_level
    for (genvar j = 0; j < POSITIONS; j++) begin : position
      if (j < (1 << l)) begin : pass
        assign group_propagate[l+1][j] = group_propagate[l][j];
      end else begin : combine
        assign group_propagate[l+1][j] = group_propagate[l][j] & group_propagate[l][j-(1<<l)];
      end
    end
  end

  assign carry = group_generate[LEVELS];

  // flags of all but the compares come from the operands, off the carry chain
  // a sum is zero when every carry into bit i equals propagate[i], and that carry is generate | propagate of bit i-1
  logic [WORD_BITS-1:0] or_result;
  logic                 arithmetic;
  logic                 sum_not_zero;
  logic                 not_equal;
  logic                 below_unsigned;
  logic                 below_signed;
  logic                 compare;

  assign or_result = generate_bits | propagate_bits;
  assign arithmetic = op_select[OP_ADD] | op_select[OP_SUB];
  assign sum_not_zero = |(propagate_bits ^ {or_result[WORD_BITS-2:0], subtract});
  assign not_equal = |propagate_bits;
  assign below_unsigned = ~carry[WORD_BITS];
  assign below_signed = carry[WORD_BITS] ^ propagate_bits[WORD_BITS-1];

  assign compare = (op_select[OP_CEQ] & ~not_equal)
                 | (op_select[OP_CLTU] & below_unsigned)
                 | (op_select[OP_CLT] & below_signed);
  assign flag = compare
              | (arithmetic & sum_not_zero)
              | (op_select[OP_XOR] & not_equal)
              | (op_select[OP_AND] & (|generate_bits))
              | (op_select[OP_OR] & (|or_result));

  // result
  logic [WORD_BITS-1:0] sum;

  assign sum = propagate_bits ^ carry[WORD_BITS-1:0];
  assign result = (sum & {WORD_BITS{arithmetic}})
                | (generate_bits & {WORD_BITS{op_select[OP_AND]}})
                | (or_result & {WORD_BITS{op_select[OP_OR]}})
                | (propagate_bits & {WORD_BITS{op_select[OP_XOR]}})
                | WORD_BITS'(compare);

endmodule
