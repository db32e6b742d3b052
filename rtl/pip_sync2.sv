module pip_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset: a reset of the receiving domain lasts at least two of its
  // edges and flushes both stages
  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
