`timescale 1ns/1ps
module xprop_tb;

  reg core_clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg ctx_in_valid = 1'bx;
  reg [7:0] ctx_in_ptr = {8{1'bx}};
  reg [511:0] ctx_in_data = {512{1'bx}};
  reg [9:0] ctx_in_tag = {10{1'bx}};
  reg instr_valid = 1'bx;
  reg [255:0] instr_data = {256{1'bx}};
  reg cfg_we = 1'bx;
  reg [5:0] cfg_addr = {6{1'bx}};
  reg [31:0] cfg_wdata = {32{1'bx}};
  reg eng_rsp_valid = 1'bx;
  reg [63:0] eng_rsp_data = {64{1'bx}};
  reg [15:0] scan_in = {16{1'bx}};
  wire ctx_out_valid;
  wire [7:0] ctx_out_ptr;
  wire [511:0] ctx_out_data;
  wire [9:0] ctx_out_tag;
  wire eng_req_valid;
  wire [127:0] eng_req_key;
  wire [15:0] scan_out;

  pip_tile dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ctx_in_valid(ctx_in_valid),
    .ctx_in_ptr(ctx_in_ptr),
    .ctx_in_data(ctx_in_data),
    .ctx_in_tag(ctx_in_tag),
    .instr_valid(instr_valid),
    .instr_data(instr_data),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .eng_req_valid(eng_req_valid),
    .eng_req_key(eng_req_key),
    .eng_rsp_valid(eng_rsp_valid),
    .eng_rsp_data(eng_rsp_data),
    .ctx_out_valid(ctx_out_valid),
    .ctx_out_ptr(ctx_out_ptr),
    .ctx_out_data(ctx_out_data),
    .ctx_out_tag(ctx_out_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.445 core_clk = ~core_clk;

  // control outputs
  // The valid bits are loaded at every edge and cleared by reset, so they are known from the second
  // edge in reset on, whatever the data. The pointer, data, tag and key outputs are loaded only with
  // a valid packet or request and have no reset, and scan_out is the last flop of a chain: none of
  // them is checked.
  integer edges = 0;
  integer samples = 0;
  integer unknown [0:1];
  integer high [0:1];
  reg checking = 1'b0;

  always @(posedge core_clk)
    edges = edges + 1;

  task check(input integer index, input [8 * 16 - 1:0] name, input value);
    begin
      if (^value === 1'bx) begin
        unknown[index] = unknown[index] + 1;
        if (unknown[index] <= 5)
          $display("xprop: %0s is x after edge %0d", name, edges);
      end else if (value) begin
        high[index] = high[index] + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      check(0, "ctx_out_valid", ctx_out_valid);
      check(1, "eng_req_valid", eng_req_valid);
    end
  end

  // Reset with every input but the clock, the reset and the mode unknown, then packets, instructions,
  // responses and configuration writes at random, with every data input left unknown.
  integer cycle;
  integer word;
  integer index;
  initial begin
    for (index = 0; index < 2; index = index + 1) begin
      unknown[index] = 0;
      high[index] = 0;
    end
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < 300; cycle = cycle + 1) begin
      ctx_in_valid = $random;
      instr_valid = $random;
      for (word = 0; word < 8; word = word + 1)
        instr_data[32 * word +: 32] = $random;
      eng_rsp_valid = $random;
      cfg_we = ($random & 7) == 0;
      cfg_addr = $random;
      @(negedge core_clk);
    end
    $display("xprop: ctx_out_valid unknown in %0d of %0d samples, not zero in %0d", unknown[0], samples, high[0]);
    $display("xprop: eng_req_valid unknown in %0d of %0d samples, not zero in %0d", unknown[1], samples, high[1]);
    if (unknown[0] + unknown[1] == 0)
      $display("xprop: pass");
    else
      $display("xprop: FAIL, control outputs unknown after reset");
    $finish;
  end

endmodule
