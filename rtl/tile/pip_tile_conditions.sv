module pip_tile_conditions
  import pip_pkg::*;
#(
  parameter int SLOTS = pip_pkg::ALU_SLOTS
) (
  input  logic [SLOTS+SHIFT_MASK_UNITS-1:0]                 flags,
  input  logic [CONDITIONS-1:0][SLOTS+SHIFT_MASK_UNITS-1:0] source_select,
  input  logic [CONDITIONS-1:0]                             invert,
  output logic [CONDITIONS-1:0]                             conditions
);

  always_comb begin
    for (int c = 0; c < CONDITIONS; c++) begin
      conditions[c] = (|(flags & source_select[c])) ^ invert[c];
    end
  end

endmodule
