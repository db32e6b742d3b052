module pip_reset_sync #(
  // 1 gives a flag that reads 1 while rst_n is low, instead of a reset
  parameter bit ACTIVE_HIGH = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic q
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= {2{ACTIVE_HIGH}};
    end else begin
      stages <= {stages[0], !ACTIVE_HIGH};
    end
  end

  // test mode bypass
  assign q = test_mode ? (rst_n ^ ACTIVE_HIGH) : stages[1];

endmodule
