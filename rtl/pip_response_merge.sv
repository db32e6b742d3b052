module pip_response_merge
  import pip_pkg::*;
(
  input  logic [511:0] data_in,
  input  logic [9:0]   tag,
  input  logic         rsp_valid,
  input  logic [63:0]  rsp_data,
  output logic [511:0] data_out
);

  logic                       lo_enable;
  logic                       hi_enable;
  logic [WORD_INDEX_BITS-1:0] lo_word;
  logic [WORD_INDEX_BITS-1:0] hi_word;
  logic [WORDS-1:0]           lo_write;
  logic [WORDS-1:0]           hi_write;

  assign lo_enable = rsp_valid & tag[TAG_LO_ENABLE_BIT];
  assign hi_enable = rsp_valid & tag[TAG_HI_ENABLE_BIT];
  assign lo_word = tag[TAG_LO_WORD_LSB +: WORD_INDEX_BITS];
  assign hi_word = tag[TAG_HI_WORD_LSB +: WORD_INDEX_BITS];

  // word strobes, high half wins
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      hi_write[w] = hi_enable & (hi_word == WORD_INDEX_BITS'(w));
      lo_write[w] = lo_enable & (lo_word == WORD_INDEX_BITS'(w)) & ~hi_write[w];
    end
  end

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      data_out[WORD_BITS*w +: WORD_BITS] = (data_in[WORD_BITS*w +: WORD_BITS] & {WORD_BITS{~(lo_write[w] | hi_write[w])}})
                                         | (rsp_data[0 +: WORD_BITS] & {WORD_BITS{lo_write[w]}})
                                         | (rsp_data[WORD_BITS +: WORD_BITS] & {WORD_BITS{hi_write[w]}});
    end
  end

endmodule
