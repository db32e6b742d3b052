module pip_tile_branch_table
  import pip_pkg::*;
#(
  parameter int SLOTS = pip_pkg::ALU_SLOTS
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              match_write,
  input  logic                              action_write,
  input  logic [ENTRY_BITS-1:0]             entry,
  input  logic [MATCH_BITS-1:0]             write_data,
  input  logic [CONDITIONS-1:0]             conditions,
  output logic [SLOTS+SHIFT_MASK_UNITS-1:0] commit
);

  localparam int SOURCES = SLOTS + SHIFT_MASK_UNITS;

  // staging register
  logic                  staged_valid;
  logic [ENTRY_BITS-1:0] staged_entry;
  logic [MATCH_BITS-1:0] staged_match;
  logic                  staged_hit;
  logic                  staging_clk;

  assign staged_hit = action_write & staged_valid & (staged_entry == entry);

  always_ff @(posedge core_clk) begin
    staged_valid <= rst_n & (match_write | (staged_valid & ~staged_hit));
  end

  pip_clock_gate staging_gate (
    .clk(core_clk),
    .enable(match_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_entry <= entry & {ENTRY_BITS{rst_n}};
    staged_match <= write_data & {MATCH_BITS{rst_n}};
  end

  // entries, cleared through their clock gates in reset
  logic [MATCH_BITS-1:0]              match_data;
  logic [SOURCES-1:0]                 action_data;
  logic [ENTRIES-1:0][MATCH_BITS-1:0] match_word;
  logic [ENTRIES-1:0][SOURCES-1:0]    action_word;

  assign match_data = staged_match & {MATCH_BITS{rst_n}};
  assign action_data = {write_data[ACTION_SHIFT_MASK_LSB +: SHIFT_MASK_UNITS], write_data[SLOTS-1:0]} & {SOURCES{rst_n}};

  for (genvar e = 0; e < ENTRIES; e++) begin : table_entry
    logic                  selected;
    logic                  match_clk;
    logic                  action_clk;
    logic [MATCH_BITS-1:0] match_stored;
    logic [SOURCES-1:0]    action_stored;

    assign selected = action_write & (entry == ENTRY_BITS'(e));

    pip_clock_gate match_gate (
      .clk(core_clk),
      .enable((selected & staged_hit) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(match_clk)
    );

    pip_clock_gate action_gate (
      .clk(core_clk),
      .enable(selected | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(action_clk)
    );

    always_ff @(posedge match_clk) begin
      match_stored <= match_data;
    end

    always_ff @(posedge action_clk) begin
      action_stored <= action_data;
    end

    assign match_word[e] = match_stored;
    assign action_word[e] = action_stored;
  end

  // match, lowest entry wins, no match commits nothing
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] winner;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = ~|((conditions ^ match_word[e][VALUE_LSB +: CONDITIONS]) & match_word[e][CARE_LSB +: CONDITIONS]);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      winner[e] = match[e] & ~|(match & ((ENTRIES'(1) << e) - ENTRIES'(1)));
    end
  end

  always_comb begin
    commit = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      commit = commit | (action_word[e] & {SOURCES{winner[e]}});
    end
  end

endmodule
