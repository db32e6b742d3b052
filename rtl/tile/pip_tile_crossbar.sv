module pip_tile_crossbar
  import pip_pkg::*;
#(
  parameter int SLOTS = pip_pkg::ALU_SLOTS
) (
  input  logic [WORDS-1:0][WORD_BITS-1:0]            words,
  input  logic [CONSTANTS-1:0][WORD_BITS-1:0]        constants,
  input  logic [SLOTS-1:0][WORDS-1:0]                a_select,
  input  logic [SLOTS-1:0][OPERANDS-1:0]             b_select,
  input  logic [SHIFT_MASK_UNITS-1:0][WORDS-1:0]     source_select,
  input  logic [SHIFT_MASK_UNITS-1:0][OPERANDS-1:0]  mask_select,
  input  logic [KEY_WORDS-1:0][WORDS-1:0]            key_select,
  output logic [SLOTS-1:0][WORD_BITS-1:0]            a,
  output logic [SLOTS-1:0][WORD_BITS-1:0]            b,
  output logic [SHIFT_MASK_UNITS-1:0][WORD_BITS-1:0] source,
  output logic [SHIFT_MASK_UNITS-1:0][WORD_BITS-1:0] mask,
  output logic [KEY_WORDS-1:0][WORD_BITS-1:0]        key
);

  logic [OPERANDS-1:0][WORD_BITS-1:0] operands;

  assign operands = {constants, words};

  // and-or of one-hot selects
  function automatic logic [WORD_BITS-1:0] pick(logic [OPERANDS-1:0] select, logic [OPERANDS-1:0][WORD_BITS-1:0] choices);
    logic [WORD_BITS-1:0] word;
    word = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      word = word | (choices[i] & {WORD_BITS{select[i]}});
    end
    return word;
  endfunction

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      a[s] = pick(OPERANDS'(a_select[s]), operands);
      b[s] = pick(b_select[s], operands);
    end
    for (int u = 0; u < SHIFT_MASK_UNITS; u++) begin
      source[u] = pick(OPERANDS'(source_select[u]), operands);
      mask[u] = pick(mask_select[u], operands);
    end
    for (int k = 0; k < KEY_WORDS; k++) begin
      key[k] = pick(OPERANDS'(key_select[k]), operands);
    end
  end

endmodule
