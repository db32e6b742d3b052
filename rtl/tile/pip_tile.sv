module pip_tile #(
  parameter int ALU_SLOTS = pip_pkg::ALU_SLOTS
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         ctx_in_valid,
  input  logic [7:0]   ctx_in_ptr,
  input  logic [511:0] ctx_in_data,
  input  logic [9:0]   ctx_in_tag,
  input  logic         instr_valid,
  input  logic [255:0] instr_data,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         eng_req_valid,
  output logic [127:0] eng_req_key,
  input  logic         eng_rsp_valid,
  input  logic [63:0]  eng_rsp_data,
  output logic         ctx_out_valid,
  output logic [7:0]   ctx_out_ptr,
  output logic [511:0] ctx_out_data,
  output logic [9:0]   ctx_out_tag,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import pip_pkg::*;

  localparam int SOURCES = ALU_SLOTS + SHIFT_MASK_UNITS;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // packets are taken one edge after instructions leave reset, so the first packet has its instruction
  logic rst_n_late;

  always_ff @(posedge core_clk) begin
    rst_n_late <= rst_n;
  end

  // configuration port and constants
  logic                                match_write;
  logic                                action_write;
  logic [ENTRY_BITS-1:0]               write_entry;
  logic [MATCH_BITS-1:0]               table_data;
  logic [CONSTANTS-1:0][WORD_BITS-1:0] constants;

  pip_tile_config config_port (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .match_write(match_write),
    .action_write(action_write),
    .entry(write_entry),
    .table_data(table_data),
    .constants(constants)
  );

  // s(-1) instruction register
  logic                                instr_accept;
  logic                                instr_clk;
  logic                                instr_present;
  logic [ALU_SLOTS-1:0][SLOT_BITS-1:0] instr_slot;
  logic [RESERVED_LSB-1:CONDITION_LSB] instr_common;

  assign instr_accept = instr_valid & rst_n;

  pip_clock_gate instr_gate (
    .clk(core_clk),
    .enable(instr_accept),
    .test_enable(scan_en),
    .gated_clk(instr_clk)
  );

  always_ff @(posedge core_clk) begin
    instr_present <= instr_accept;
  end

  always_ff @(posedge instr_clk) begin
    instr_slot <= instr_data[SLOT_BITS*ALU_SLOTS-1:0];
    instr_common <= instr_data[RESERVED_LSB-1:CONDITION_LSB];
  end

  // s0 decode
  logic [ALU_SLOTS-1:0][WORDS-1:0]                  decode_a_select;
  logic [ALU_SLOTS-1:0][OPERANDS-1:0]               decode_b_select;
  logic [ALU_SLOTS-1:0][OP_BITS-1:0]                decode_op;
  logic [ALU_SLOTS-1:0]                             decode_subtract;
  logic [ALU_SLOTS-1:0][WORD_INDEX_BITS-1:0]        decode_alu_dest;
  logic [SHIFT_MASK_UNITS-1:0][WORDS-1:0]           decode_source_select;
  logic [SHIFT_MASK_UNITS-1:0][OPERANDS-1:0]        decode_mask_select;
  logic [SHIFT_MASK_UNITS-1:0][ROTATE_BITS-1:0]     decode_rotate;
  logic [SHIFT_MASK_UNITS-1:0][WORD_INDEX_BITS-1:0] decode_shift_mask_dest;
  logic [KEY_WORDS-1:0][WORDS-1:0]                  decode_key_select;
  logic [CONDITIONS-1:0][CONDITION_FIELD_BITS-1:0]  decode_condition;
  logic                                             decode_request;
  logic [TAG_BITS-1:0]                              decode_tag;

  pip_tile_decode #(
    .SLOTS(ALU_SLOTS)
  ) decode (
    .valid(instr_present),
    .slot(instr_slot),
    .common(instr_common),
    .a_select(decode_a_select),
    .b_select(decode_b_select),
    .op(decode_op),
    .subtract(decode_subtract),
    .alu_dest(decode_alu_dest),
    .source_select(decode_source_select),
    .mask_select(decode_mask_select),
    .rotate(decode_rotate),
    .shift_mask_dest(decode_shift_mask_dest),
    .key_select(decode_key_select),
    .condition(decode_condition),
    .request(decode_request),
    .tag(decode_tag)
  );

  // s0 input register
  logic                                             ctx_accept;
  logic                                             s0_clk;
  logic                                             s0_valid;
  logic [WORDS-1:0][WORD_BITS-1:0]                  s0_data;
  logic [POINTER_BITS-1:0]                          s0_ptr;
  logic [TAG_BITS-1:0]                              s0_tag_in;
  logic [TAG_BITS-1:0]                              s0_tag_out;
  logic                                             s0_execute;
  logic                                             s0_request;
  logic [ALU_SLOTS-1:0][WORDS-1:0]                  s0_a_select;
  logic [ALU_SLOTS-1:0][OPERANDS-1:0]               s0_b_select;
  logic [ALU_SLOTS-1:0][OP_BITS-1:0]                s0_op;
  logic [ALU_SLOTS-1:0]                             s0_subtract;
  logic [ALU_SLOTS-1:0][WORD_INDEX_BITS-1:0]        s0_alu_dest;
  logic [SHIFT_MASK_UNITS-1:0][WORDS-1:0]           s0_source_select;
  logic [SHIFT_MASK_UNITS-1:0][OPERANDS-1:0]        s0_mask_select;
  logic [SHIFT_MASK_UNITS-1:0][ROTATE_BITS-1:0]     s0_rotate;
  logic [SHIFT_MASK_UNITS-1:0][WORD_INDEX_BITS-1:0] s0_shift_mask_dest;
  logic [KEY_WORDS-1:0][WORDS-1:0]                  s0_key_select;
  logic [CONDITIONS-1:0][CONDITION_FIELD_BITS-1:0]  s0_condition;

  assign ctx_accept = ctx_in_valid & rst_n & rst_n_late;

  pip_clock_gate s0_gate (
    .clk(core_clk),
    .enable(ctx_accept),
    .test_enable(scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge core_clk) begin
    s0_valid <= ctx_accept;
  end

  always_ff @(posedge s0_clk) begin
    s0_data <= ctx_in_data;
    s0_ptr <= ctx_in_ptr;
    s0_tag_in <= ctx_in_tag;
    s0_tag_out <= decode_tag;
    s0_execute <= instr_present;
    s0_request <= decode_request;
    s0_a_select <= decode_a_select;
    s0_b_select <= decode_b_select;
    s0_op <= decode_op;
    s0_subtract <= decode_subtract;
    s0_alu_dest <= decode_alu_dest;
    s0_source_select <= decode_source_select;
    s0_mask_select <= decode_mask_select;
    s0_rotate <= decode_rotate;
    s0_shift_mask_dest <= decode_shift_mask_dest;
    s0_key_select <= decode_key_select;
    s0_condition <= decode_condition;
  end

  // s1 operand crossbar
  logic [ALU_SLOTS-1:0][WORD_BITS-1:0]        operand_a;
  logic [ALU_SLOTS-1:0][WORD_BITS-1:0]        operand_b;
  logic [SHIFT_MASK_UNITS-1:0][WORD_BITS-1:0] operand_source;
  logic [SHIFT_MASK_UNITS-1:0][WORD_BITS-1:0] operand_mask;
  logic [KEY_WORDS-1:0][WORD_BITS-1:0]        key;

  pip_tile_crossbar #(
    .SLOTS(ALU_SLOTS)
  ) crossbar (
    .words(s0_data),
    .constants(constants),
    .a_select(s0_a_select),
    .b_select(s0_b_select),
    .source_select(s0_source_select),
    .mask_select(s0_mask_select),
    .key_select(s0_key_select),
    .a(operand_a),
    .b(operand_b),
    .source(operand_source),
    .mask(operand_mask),
    .key(key)
  );

  // s1 unit controls
  logic [ALU_SLOTS-1:0][OPS-1:0]      op_select;
  logic [CONDITIONS-1:0][SOURCES-1:0] condition_select;
  logic [CONDITIONS-1:0]              condition_invert;

  pip_tile_execute_decode #(
    .SLOTS(ALU_SLOTS)
  ) execute_decode (
    .op(s0_op),
    .condition(s0_condition),
    .op_select(op_select),
    .source_select(condition_select),
    .invert(condition_invert)
  );

  // s1 alu operands as generate and propagate
  logic [ALU_SLOTS-1:0][WORD_BITS-1:0] operand_generate;
  logic [ALU_SLOTS-1:0][WORD_BITS-1:0] operand_propagate;

  for (genvar s = 0; s < ALU_SLOTS; s++) begin : alu_operands
    pip_tile_alu_operands operands (
      .a(operand_a[s]),
      .b(operand_b[s]),
      .subtract(s0_subtract[s]),
      .generate_bits(operand_generate[s]),
      .propagate_bits(operand_propagate[s])
    );
  end

  // s1 operand register
  logic                                             s1_accept;
  logic                                             s1_clk;
  logic                                             s1_valid;
  logic [WORDS-1:0][WORD_BITS-1:0]                  s1_data;
  logic [POINTER_BITS-1:0]                          s1_ptr;
  logic [TAG_BITS-1:0]                              s1_tag_in;
  logic [TAG_BITS-1:0]                              s1_tag_out;
  logic                                             s1_execute;
  logic [ALU_SLOTS-1:0][WORD_BITS-1:0]              s1_generate;
  logic [ALU_SLOTS-1:0][WORD_BITS-1:0]              s1_propagate;
  logic [ALU_SLOTS-1:0][OPS-1:0]                    s1_op_select;
  logic [ALU_SLOTS-1:0]                             s1_subtract;
  logic [ALU_SLOTS-1:0][WORD_INDEX_BITS-1:0]        s1_alu_dest;
  logic [SHIFT_MASK_UNITS-1:0][WORD_BITS-1:0]       s1_source;
  logic [SHIFT_MASK_UNITS-1:0][WORD_BITS-1:0]       s1_mask;
  logic [SHIFT_MASK_UNITS-1:0][ROTATE_BITS-1:0]     s1_rotate;
  logic [SHIFT_MASK_UNITS-1:0][WORD_INDEX_BITS-1:0] s1_shift_mask_dest;
  logic [CONDITIONS-1:0][SOURCES-1:0]               s1_condition_select;
  logic [CONDITIONS-1:0]                            s1_condition_invert;

  assign s1_accept = s0_valid & rst_n;

  pip_clock_gate s1_gate (
    .clk(core_clk),
    .enable(s1_accept),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge core_clk) begin
    s1_valid <= s1_accept;
  end

  always_ff @(posedge s1_clk) begin
    s1_data <= s0_data;
    s1_ptr <= s0_ptr;
    s1_tag_in <= s0_tag_in;
    s1_tag_out <= s0_tag_out;
    s1_execute <= s0_execute;
    s1_generate <= operand_generate;
    s1_propagate <= operand_propagate;
    s1_op_select <= op_select;
    s1_subtract <= s0_subtract;
    s1_alu_dest <= s0_alu_dest;
    s1_source <= operand_source;
    s1_mask <= operand_mask;
    s1_rotate <= s0_rotate;
    s1_shift_mask_dest <= s0_shift_mask_dest;
    s1_condition_select <= condition_select;
    s1_condition_invert <= condition_invert;
  end

  // s1 key register
  logic key_accept;
  logic key_clk;

  assign key_accept = s0_valid & s0_request & rst_n;

  pip_clock_gate key_gate (
    .clk(core_clk),
    .enable(key_accept),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge core_clk) begin
    eng_req_valid <= key_accept;
  end

  always_ff @(posedge key_clk) begin
    eng_req_key <= key;
  end

  // s2 execution units
  logic [SOURCES-1:0][WORD_BITS-1:0] result;
  logic [SOURCES-1:0]                flags;
  logic [CONDITIONS-1:0]             conditions;

  for (genvar s = 0; s < ALU_SLOTS; s++) begin : alu_slot
    pip_tile_alu alu (
      .generate_bits(s1_generate[s]),
      .propagate_bits(s1_propagate[s]),
      .op_select(s1_op_select[s]),
      .subtract(s1_subtract[s]),
      .result(result[s]),
      .flag(flags[s])
    );
  end

  for (genvar u = 0; u < SHIFT_MASK_UNITS; u++) begin : shift_mask_unit
    pip_tile_shift_mask shift_mask (
      .source(s1_source[u]),
      .rotate(s1_rotate[u]),
      .mask(s1_mask[u]),
      .result(result[ALU_SLOTS+u]),
      .flag(flags[ALU_SLOTS+u])
    );
  end

  pip_tile_conditions #(
    .SLOTS(ALU_SLOTS)
  ) condition_bits (
    .flags(flags),
    .source_select(s1_condition_select),
    .invert(s1_condition_invert),
    .conditions(conditions)
  );

  // s2 execute register
  logic                                    s2_accept;
  logic                                    s2_clk;
  logic                                    s2_valid;
  logic [WORDS-1:0][WORD_BITS-1:0]         s2_data;
  logic [POINTER_BITS-1:0]                 s2_ptr;
  logic [TAG_BITS-1:0]                     s2_tag_in;
  logic [TAG_BITS-1:0]                     s2_tag_out;
  logic                                    s2_execute;
  logic [SOURCES-1:0][WORD_BITS-1:0]       s2_result;
  logic [SOURCES-1:0][WORD_INDEX_BITS-1:0] s2_dest;
  logic [CONDITIONS-1:0]                   s2_conditions;

  assign s2_accept = s1_valid & rst_n;

  pip_clock_gate s2_gate (
    .clk(core_clk),
    .enable(s2_accept),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge core_clk) begin
    s2_valid <= s2_accept;
  end

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_data;
    s2_ptr <= s1_ptr;
    s2_tag_in <= s1_tag_in;
    s2_tag_out <= s1_tag_out;
    s2_execute <= s1_execute;
    s2_result <= result;
    s2_dest <= {s1_shift_mask_dest, s1_alu_dest};
    s2_conditions <= conditions;
  end

  // s3 branch table
  logic [SOURCES-1:0] commit;

  pip_tile_branch_table #(
    .SLOTS(ALU_SLOTS)
  ) branch_table (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_write(match_write),
    .action_write(action_write),
    .entry(write_entry),
    .write_data(table_data),
    .conditions(s2_conditions),
    .commit(commit)
  );

  // s3 action register
  logic                                    s3_accept;
  logic                                    s3_clk;
  logic                                    s3_valid;
  logic [WORDS-1:0][WORD_BITS-1:0]         s3_data;
  logic [POINTER_BITS-1:0]                 s3_ptr;
  logic [TAG_BITS-1:0]                     s3_tag_in;
  logic [TAG_BITS-1:0]                     s3_tag_out;
  logic                                    s3_execute;
  logic [SOURCES-1:0][WORD_BITS-1:0]       s3_result;
  logic [SOURCES-1:0][WORD_INDEX_BITS-1:0] s3_dest;
  logic [SOURCES-1:0]                      s3_commit;

  assign s3_accept = s2_valid & rst_n;

  pip_clock_gate s3_gate (
    .clk(core_clk),
    .enable(s3_accept),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge core_clk) begin
    s3_valid <= s3_accept;
  end

  always_ff @(posedge s3_clk) begin
    s3_data <= s2_data;
    s3_ptr <= s2_ptr;
    s3_tag_in <= s2_tag_in;
    s3_tag_out <= s2_tag_out;
    s3_execute <= s2_execute;
    s3_result <= s2_result;
    s3_dest <= s2_dest;
    s3_commit <= commit;
  end

  // s3 response register
  logic                     rsp_accept;
  logic                     rsp_clk;
  logic                     s3_rsp_valid;
  logic [RESPONSE_BITS-1:0] s3_rsp_data;

  assign rsp_accept = eng_rsp_valid & rst_n;

  pip_clock_gate rsp_gate (
    .clk(core_clk),
    .enable(rsp_accept),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge core_clk) begin
    s3_rsp_valid <= rsp_accept;
  end

  always_ff @(posedge rsp_clk) begin
    s3_rsp_data <= eng_rsp_data;
  end

  // s4 merge
  logic [DATA_BITS-1:0] merged;

  pip_tile_merge #(
    .SLOTS(ALU_SLOTS)
  ) merge (
    .data_in(s3_data),
    .result(s3_result),
    .dest(s3_dest),
    .commit(s3_commit),
    .execute(s3_execute),
    .tag(s3_tag_in),
    .rsp_valid(s3_rsp_valid),
    .rsp_data(s3_rsp_data),
    .data_out(merged)
  );

  // s4 output register
  logic s4_accept;
  logic s4_clk;

  assign s4_accept = s3_valid & rst_n;

  pip_clock_gate s4_gate (
    .clk(core_clk),
    .enable(s4_accept),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge core_clk) begin
    ctx_out_valid <= s4_accept;
  end

  always_ff @(posedge s4_clk) begin
    ctx_out_data <= merged;
    ctx_out_ptr <= s3_ptr;
    ctx_out_tag <= s3_tag_out;
  end

endmodule
