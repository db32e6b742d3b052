module pip_tile_shift_mask
  import pip_pkg::*;
(
  input  logic [WORD_BITS-1:0]   source,
  input  logic [ROTATE_BITS-1:0] rotate,
  input  logic [WORD_BITS-1:0]   mask,
  output logic [WORD_BITS-1:0]   result,
  output logic                   flag
);

  logic [WORD_BITS-1:0] rotated;

  assign rotated = WORD_BITS'({source, source} >> rotate);
  assign result = rotated & mask;
  assign flag = |result;

endmodule
