module pip_tile_alu_operands
  import pip_pkg::*;
(
  input  logic [WORD_BITS-1:0] a,
  input  logic [WORD_BITS-1:0] b,
  input  logic                 subtract,
  output logic [WORD_BITS-1:0] generate_bits,
  output logic [WORD_BITS-1:0] propagate_bits
);

  // b is inverted only for the ops that subtract, so the logic ops still see b itself
  logic [WORD_BITS-1:0] b_operand;

  assign b_operand = b ^ {WORD_BITS{subtract}};
  assign generate_bits = a & b_operand;
  assign propagate_bits = a ^ b_operand;

endmodule
