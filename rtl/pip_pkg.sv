package pip_pkg;

  localparam int ALU_SLOTS = 5;

  // context
  localparam int WORDS = 16;
  localparam int WORD_BITS = 32;
  localparam int WORD_INDEX_BITS = 4;
  localparam int DATA_BITS = WORDS * WORD_BITS;
  localparam int POINTER_BITS = 8;

  // response tag
  localparam int TAG_BITS = 10;
  localparam int TAG_LO_WORD_LSB = 0;
  localparam int TAG_LO_ENABLE_BIT = 4;
  localparam int TAG_HI_WORD_LSB = 5;
  localparam int TAG_HI_ENABLE_BIT = 9;
  localparam int RESPONSE_BITS = 2 * WORD_BITS;

  // units
  localparam int ENCODED_SLOTS = 6;
  localparam int SHIFT_MASK_UNITS = 2;
  localparam int CONSTANTS = 8;
  localparam int CONDITIONS = 8;
  localparam int KEY_WORDS = 4;
  localparam int ROTATE_BITS = 5;

  // instruction layout
  localparam int SLOT_BITS = 16;
  localparam int CONDITION_LSB = 96;
  localparam int CONDITION_FIELD_BITS = 4;
  localparam int SHIFT_MASK_LSB = 128;
  localparam int SHIFT_MASK_FIELD_BITS = 18;
  localparam int KEY_SELECT_LSB = 164;
  localparam int REQUEST_BIT = 180;
  localparam int TAG_LSB = 181;
  localparam int RESERVED_LSB = 191;

  // alu slot field
  localparam int SLOT_OP_LSB = 0;
  localparam int SLOT_A_LSB = 3;
  localparam int SLOT_B_LSB = 7;
  localparam int SLOT_DEST_LSB = 12;
  localparam int OP_BITS = 3;

  // shift-mask field
  localparam int SHIFT_MASK_SOURCE_LSB = 0;
  localparam int SHIFT_MASK_ROTATE_LSB = 4;
  localparam int SHIFT_MASK_MASK_LSB = 9;
  localparam int SHIFT_MASK_DEST_LSB = 14;

  // condition field
  localparam int CONDITION_SOURCE_BITS = 3;
  localparam int CONDITION_INVERT_BIT = 3;
  localparam int SHIFT_MASK_SOURCE = ENCODED_SLOTS;

  // operand select, a word or a constant
  localparam int SELECT_BITS = 5;
  localparam int SELECT_CONSTANT_BIT = 4;
  localparam int CONSTANT_INDEX_BITS = 3;
  localparam int OPERANDS = WORDS + CONSTANTS;

  // operations
  localparam int OPS = 8;
  localparam logic [OP_BITS-1:0] OP_ADD = 3'd0;
  localparam logic [OP_BITS-1:0] OP_SUB = 3'd1;
  localparam logic [OP_BITS-1:0] OP_AND = 3'd2;
  localparam logic [OP_BITS-1:0] OP_OR = 3'd3;
  localparam logic [OP_BITS-1:0] OP_XOR = 3'd4;
  localparam logic [OP_BITS-1:0] OP_CEQ = 3'd5;
  localparam logic [OP_BITS-1:0] OP_CLTU = 3'd6;
  localparam logic [OP_BITS-1:0] OP_CLT = 3'd7;

  // branch table
  localparam int ENTRIES = 16;
  localparam int ENTRY_BITS = 4;
  localparam int MATCH_BITS = 16;
  localparam int CARE_LSB = 0;
  localparam int VALUE_LSB = 8;
  localparam int ACTION_SHIFT_MASK_LSB = ENCODED_SLOTS;

  // configuration words
  localparam int CFG_ADDR_BITS = 6;
  localparam int CFG_DATA_BITS = 32;
  localparam int CFG_CONSTANT_BASE = 32;

endpackage
