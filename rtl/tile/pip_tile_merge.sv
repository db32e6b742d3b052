module pip_tile_merge
  import pip_pkg::*;
#(
  parameter int SLOTS = pip_pkg::ALU_SLOTS
) (
  input  logic [DATA_BITS-1:0]                                   data_in,
  input  logic [SLOTS+SHIFT_MASK_UNITS-1:0][WORD_BITS-1:0]       result,
  input  logic [SLOTS+SHIFT_MASK_UNITS-1:0][WORD_INDEX_BITS-1:0] dest,
  input  logic [SLOTS+SHIFT_MASK_UNITS-1:0]                      commit,
  input  logic                                                   execute,
  input  logic [TAG_BITS-1:0]                                    tag,
  input  logic                                                   rsp_valid,
  input  logic [RESPONSE_BITS-1:0]                               rsp_data,
  output logic [DATA_BITS-1:0]                                   data_out
);

  localparam int SOURCES = SLOTS + SHIFT_MASK_UNITS;

  // word strobes, the last source in merge order wins
  logic [WORDS-1:0][SOURCES-1:0] write;
  logic [WORDS-1:0][SOURCES-1:0] select;
  logic [WORDS-1:0][SOURCES:0]   later;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      later[w][SOURCES] = 1'b0;
      for (int s = SOURCES - 1; s >= 0; s--) begin
        write[w][s] = execute & commit[s] & (dest[s] == WORD_INDEX_BITS'(w));
        select[w][s] = write[w][s] & ~later[w][s+1];
        later[w][s] = later[w][s+1] | write[w][s];
      end
    end
  end

  // committed results
  logic [DATA_BITS-1:0] committed;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      committed[WORD_BITS*w +: WORD_BITS] = data_in[WORD_BITS*w +: WORD_BITS] & {WORD_BITS{~later[w][0]}};
      for (int s = 0; s < SOURCES; s++) begin
        committed[WORD_BITS*w +: WORD_BITS] = committed[WORD_BITS*w +: WORD_BITS] | (result[s] & {WORD_BITS{select[w][s]}});
      end
    end
  end

  // engine response over the results
  pip_response_merge response (
    .data_in(committed),
    .tag(tag),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .data_out(data_out)
  );

endmodule
