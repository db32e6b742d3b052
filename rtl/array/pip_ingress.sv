module pip_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic [7:0]   ptr_in,
  input  logic [511:0] data_in,
  output logic         valid_out,
  output logic [7:0]   ptr_out,
  output logic [511:0] data_out
);

  logic accept;
  logic load;
  logic gated_clk;

  // packets are accepted one edge after the instruction path leaves reset,
  // so that the first packet always finds its instruction in tile 0
  always_ff @(posedge clk) begin
    accept <= rst_n;
  end

  assign load = rst_n & accept & valid_in;

  always_ff @(posedge clk) begin
    valid_out <= load;
  end

  pip_clock_gate u_gate (
    .clk,
    .enable(load),
    .test_enable(scan_en),
    .gated_clk
  );

  always_ff @(posedge gated_clk) begin
    ptr_out <= ptr_in;
    data_out <= data_in;
  end

endmodule
