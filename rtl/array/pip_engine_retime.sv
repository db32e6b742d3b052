module pip_engine_retime (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_valid_in,
  input  logic [127:0] req_key_in,
  output logic         req_valid_out,
  output logic [127:0] req_key_out,
  input  logic         rsp_valid_in,
  input  logic [63:0]  rsp_data_in,
  output logic         rsp_valid_out,
  output logic [63:0]  rsp_data_out
);

  logic request_load;
  logic request_clk;
  logic response_clk;

  assign request_load = rst_n & req_valid_in;

  // the response valid has no reset: a response acts only on a packet, and
  // a core reset drops every packet
  always_ff @(posedge clk) begin
    req_valid_out <= request_load;
    rsp_valid_out <= rsp_valid_in;
  end

  // request key
  pip_clock_gate u_request_gate (
    .clk,
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_key_out <= req_key_in;
  end

  // response data
  pip_clock_gate u_response_gate (
    .clk,
    .enable(rsp_valid_in),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data_out <= rsp_data_in;
  end

endmodule
