module pip_tile_decode
  import pip_pkg::*;
#(
  parameter int SLOTS = pip_pkg::ALU_SLOTS
) (
  input  logic                                             valid,
  input  logic [SLOTS-1:0][SLOT_BITS-1:0]                  slot,
  input  logic [RESERVED_LSB-1:CONDITION_LSB]              common,
  output logic [SLOTS-1:0][WORDS-1:0]                      a_select,
  output logic [SLOTS-1:0][OPERANDS-1:0]                   b_select,
  output logic [SLOTS-1:0][OP_BITS-1:0]                    op,
  output logic [SLOTS-1:0]                                 subtract,
  output logic [SLOTS-1:0][WORD_INDEX_BITS-1:0]            alu_dest,
  output logic [SHIFT_MASK_UNITS-1:0][WORDS-1:0]           source_select,
  output logic [SHIFT_MASK_UNITS-1:0][OPERANDS-1:0]        mask_select,
  output logic [SHIFT_MASK_UNITS-1:0][ROTATE_BITS-1:0]     rotate,
  output logic [SHIFT_MASK_UNITS-1:0][WORD_INDEX_BITS-1:0] shift_mask_dest,
  output logic [KEY_WORDS-1:0][WORDS-1:0]                  key_select,
  output logic [CONDITIONS-1:0][CONDITION_FIELD_BITS-1:0]  condition,
  output logic                                             request,
  output logic [TAG_BITS-1:0]                              tag
);

  function automatic logic [WORDS-1:0] word_select(logic [WORD_INDEX_BITS-1:0] index);
    return WORDS'(1) << index;
  endfunction

  function automatic logic [OPERANDS-1:0] operand_select(logic [SELECT_BITS-1:0] select);
    logic [WORD_INDEX_BITS-1:0]     word;
    logic [CONSTANT_INDEX_BITS-1:0] constant;
    word = select[WORD_INDEX_BITS-1:0];
    constant = select[CONSTANT_INDEX_BITS-1:0];
    if (select[SELECT_CONSTANT_BIT]) begin
      return OPERANDS'(1) << (WORDS + int'(constant));
    end
    return OPERANDS'(1) << word;
  endfunction

  // alu slots
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      a_select[s] = word_select(slot[s][SLOT_A_LSB +: WORD_INDEX_BITS]);
      b_select[s] = operand_select(slot[s][SLOT_B_LSB +: SELECT_BITS]);
      op[s] = slot[s][SLOT_OP_LSB +: OP_BITS];
      subtract[s] = op[s] inside {OP_SUB, OP_CLTU, OP_CLT};
      alu_dest[s] = slot[s][SLOT_DEST_LSB +: WORD_INDEX_BITS];
    end
  end

  // shift-mask units
  logic [SHIFT_MASK_UNITS-1:0][SHIFT_MASK_FIELD_BITS-1:0] shift_mask_field;

  assign shift_mask_field = common[SHIFT_MASK_LSB +: SHIFT_MASK_UNITS*SHIFT_MASK_FIELD_BITS];

  always_comb begin
    for (int u = 0; u < SHIFT_MASK_UNITS; u++) begin
      source_select[u] = word_select(shift_mask_field[u][SHIFT_MASK_SOURCE_LSB +: WORD_INDEX_BITS]);
      mask_select[u] = operand_select(shift_mask_field[u][SHIFT_MASK_MASK_LSB +: SELECT_BITS]);
      rotate[u] = shift_mask_field[u][SHIFT_MASK_ROTATE_LSB +: ROTATE_BITS];
      shift_mask_dest[u] = shift_mask_field[u][SHIFT_MASK_DEST_LSB +: WORD_INDEX_BITS];
    end
  end

  // key words and conditions
  always_comb begin
    for (int k = 0; k < KEY_WORDS; k++) begin
      key_select[k] = word_select(common[KEY_SELECT_LSB + WORD_INDEX_BITS*k +: WORD_INDEX_BITS]);
    end
    for (int c = 0; c < CONDITIONS; c++) begin
      condition[c] = common[CONDITION_LSB + CONDITION_FIELD_BITS*c +: CONDITION_FIELD_BITS];
    end
  end

  // request and tag
  logic [TAG_BITS-1:0] tag_field;

  assign request = valid & common[REQUEST_BIT];
  assign tag_field = common[TAG_LSB +: TAG_BITS];
  assign tag[TAG_LO_WORD_LSB +: WORD_INDEX_BITS] = tag_field[TAG_LO_WORD_LSB +: WORD_INDEX_BITS] & {WORD_INDEX_BITS{valid}};
  assign tag[TAG_LO_ENABLE_BIT] = tag_field[TAG_LO_ENABLE_BIT] & request;
  assign tag[TAG_HI_WORD_LSB +: WORD_INDEX_BITS] = tag_field[TAG_HI_WORD_LSB +: WORD_INDEX_BITS] & {WORD_INDEX_BITS{valid}};
  assign tag[TAG_HI_ENABLE_BIT] = tag_field[TAG_HI_ENABLE_BIT] & request;

endmodule
