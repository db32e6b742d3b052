module pip_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic [7:0]   ptr_in,
  input  logic [511:0] data_in,
  input  logic [9:0]   tag_in,
  input  logic         rsp_valid,
  input  logic [63:0]  rsp_data,
  output logic         valid_out,
  output logic [7:0]   ptr_out,
  output logic [511:0] data_out
);

  logic [2:0] delay_valid;
  logic [2:0][7:0] delay_ptr;
  logic [2:0][511:0] delay_data;
  logic [2:0][9:0] delay_tag;
  logic [2:0][7:0] source_ptr;
  logic [2:0][511:0] source_data;
  logic [2:0][9:0] source_tag;
  logic [2:0] delay_load;
  logic merge_load;
  logic merge_clk;
  logic [511:0] merged_data;

  assign delay_load = {delay_valid[1:0], valid_in} & {3{rst_n}};
  assign merge_load = rst_n & delay_valid[2];

  always_ff @(posedge clk) begin
    delay_valid <= delay_load;
    valid_out <= merge_load;
  end

  // delay registers
  assign source_ptr = {delay_ptr[1:0], ptr_in};
  assign source_data = {delay_data[1:0], data_in};
  assign source_tag = {delay_tag[1:0], tag_in};

  for (genvar d = 0; d < 3; d++) begin : g_delay
    logic gated_clk;
    logic [7:0] ptr;
    logic [511:0] data;
    logic [9:0] tag;

    pip_clock_gate u_gate (
      .clk,
      .enable(delay_load[d]),
      .test_enable(scan_en),
      .gated_clk
    );

    always_ff @(posedge gated_clk) begin
      ptr <= source_ptr[d];
      data <= source_data[d];
      tag <= source_tag[d];
    end

    assign delay_ptr[d] = ptr;
    assign delay_data[d] = data;
    assign delay_tag[d] = tag;
  end

  // merge register
  pip_response_merge u_merge (
    .data_in(delay_data[2]),
    .tag(delay_tag[2]),
    .rsp_valid,
    .rsp_data,
    .data_out(merged_data)
  );

  pip_clock_gate u_merge_gate (
    .clk,
    .enable(merge_load),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    ptr_out <= delay_ptr[2];
    data_out <= merged_data;
  end

endmodule
