module pip_tile_execute_decode
  import pip_pkg::*;
#(
  parameter int SLOTS = pip_pkg::ALU_SLOTS
) (
  input  logic [SLOTS-1:0][OP_BITS-1:0]                     op,
  input  logic [CONDITIONS-1:0][CONDITION_FIELD_BITS-1:0]   condition,
  output logic [SLOTS-1:0][OPS-1:0]                         op_select,
  output logic [CONDITIONS-1:0][SLOTS+SHIFT_MASK_UNITS-1:0] source_select,
  output logic [CONDITIONS-1:0]                             invert
);

  // operations
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      op_select[s] = OPS'(1) << op[s];
    end
  end

  // condition sources, absent slots select nothing
  always_comb begin
    for (int c = 0; c < CONDITIONS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        source_select[c][s] = condition[c][CONDITION_SOURCE_BITS-1:0] == CONDITION_SOURCE_BITS'(s);
      end
      for (int u = 0; u < SHIFT_MASK_UNITS; u++) begin
        source_select[c][SLOTS+u] = condition[c][CONDITION_SOURCE_BITS-1:0] == CONDITION_SOURCE_BITS'(SHIFT_MASK_SOURCE + u);
      end
      invert[c] = condition[c][CONDITION_INVERT_BIT];
    end
  end

endmodule
