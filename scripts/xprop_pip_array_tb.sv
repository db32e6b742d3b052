`timescale 1ns/1ps
module xprop_tb;

  reg core_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fab_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg ctx_in_valid = 1'bx;
  reg [7:0] ctx_in_ptr = {8{1'bx}};
  reg [511:0] ctx_in_data = {512{1'bx}};
  reg [7:0] instr_valid = {8{1'bx}};
  reg [2047:0] instr_data = {2048{1'bx}};
  reg [7:0] eng_rsp_valid = {8{1'bx}};
  reg [511:0] eng_rsp_data = {512{1'bx}};
  reg ahb_hsel = 1'bx;
  reg [11:0] ahb_haddr = {12{1'bx}};
  reg [1:0] ahb_htrans = {2{1'bx}};
  reg ahb_hwrite = 1'bx;
  reg [2:0] ahb_hsize = {3{1'bx}};
  reg [31:0] ahb_hwdata = {32{1'bx}};
  reg bus_looped = 1'b0;
  reg [16:0] scan_in = {17{1'bx}};
  wire ctx_out_valid;
  wire [7:0] ctx_out_ptr;
  wire [511:0] ctx_out_data;
  wire [7:0] eng_req_valid;
  wire [1023:0] eng_req_key;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [16:0] scan_out;

  // a single slave: the bus ready is its own HREADYOUT once the bus is out of reset
  wire ahb_hready = bus_looped ? ahb_hreadyout : 1'bx;

  pip_array dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ctx_in_valid(ctx_in_valid),
    .ctx_in_ptr(ctx_in_ptr),
    .ctx_in_data(ctx_in_data),
    .ctx_out_valid(ctx_out_valid),
    .ctx_out_ptr(ctx_out_ptr),
    .ctx_out_data(ctx_out_data),
    .instr_valid(instr_valid),
    .instr_data(instr_data),
    .eng_req_valid(eng_req_valid),
    .eng_req_key(eng_req_key),
    .eng_rsp_valid(eng_rsp_valid),
    .eng_rsp_data(eng_rsp_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.445 core_clk = ~core_clk;
  always #1.0 fab_clk = ~fab_clk;

  // control outputs
  // The valid bits are loaded at every edge and cleared by the core reset. HREADYOUT drops with the
  // fabric reset at once, and HRESP and HRDATA come from registers that the fabric reset clears;
  // HRDATA is zero outside the data phase of a status read, and the status bits have a reset. All
  // are known from the second edge of their clock in reset on, whatever the data. The pointer, data
  // and key outputs are loaded only with a valid packet or request and have no reset, and scan_out
  // is the last flop of a chain: none of them is checked.
  integer core_edges = 0;
  integer fab_edges = 0;
  integer samples = 0;
  integer unknown [0:4];
  integer high [0:4];
  reg checking = 1'b0;

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  always @(posedge fab_clk)
    fab_edges = fab_edges + 1;

  task check(input integer index, input [8 * 16 - 1:0] name, input [31:0] value);
    begin
      if (^value === 1'bx) begin
        unknown[index] = unknown[index] + 1;
        if (unknown[index] <= 5)
          $display("xprop: %0s is x after core edge %0d, fabric edge %0d", name, core_edges, fab_edges);
      end else if (value) begin
        high[index] = high[index] + 1;
      end
    end
  endtask

  always @(negedge core_clk or negedge fab_clk) begin
    if (checking) begin
      samples = samples + 1;
      check(0, "ctx_out_valid", {31'd0, ctx_out_valid});
      check(1, "eng_req_valid", {24'd0, eng_req_valid});
      check(2, "ahb_hreadyout", {31'd0, ahb_hreadyout});
      check(3, "ahb_hresp", {31'd0, ahb_hresp});
      check(4, "ahb_hrdata", ahb_hrdata);
    end
  end

  // One AHB transfer, from its address phase to the end of its data phase, with the write data
  // unknown. A slave that never answers ends the wait after 40 cycles.
  integer waited;
  task transfer(input [11:0] address, input write, input [2:0] size);
    begin
      @(negedge fab_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = size;
      waited = 0;
      @(posedge fab_clk);
      while (ahb_hreadyout !== 1'b1 && waited < 40) begin
        waited = waited + 1;
        @(posedge fab_clk);
      end
      @(negedge fab_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      @(posedge fab_clk);
      while (ahb_hreadyout !== 1'b1 && waited < 40) begin
        waited = waited + 1;
        @(posedge fab_clk);
      end
      $display("xprop: transfer at %h, write %b, hresp %b, hrdata %h, %0d wait cycles", address, write, ahb_hresp,
               ahb_hrdata, waited);
    end
  endtask

  // core traffic at random, with every data input unknown
  reg traffic = 1'b0;
  integer word;
  always @(negedge core_clk) begin
    if (traffic) begin
      ctx_in_valid = $random;
      instr_valid = $random;
      for (word = 0; word < 64; word = word + 1)
        instr_data[32 * word +: 32] = $random;
      eng_rsp_valid = $random;
    end
  end

  // Both resets with every input but the clocks, the resets and the modes unknown, then core traffic
  // and a status read, a tile write and an access with a bad size on the bus.
  integer index;
  initial begin
    for (index = 0; index < 5; index = index + 1) begin
      unknown[index] = 0;
      high[index] = 0;
    end
    repeat (2) @(posedge fab_clk);
    checking = 1'b1;
    repeat (6) @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    bus_looped = 1'b1;
    fab_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    traffic = 1'b1;
    repeat (8) @(posedge fab_clk);
    transfer(12'h800, 1'b0, 3'b010);
    transfer(12'h28c, 1'b1, 3'b010);
    transfer(12'h800, 1'b0, 3'b010);
    transfer(12'h004, 1'b1, 3'b000);
    repeat (100) @(posedge core_clk);
    $display("xprop: ctx_out_valid unknown in %0d of %0d samples, not zero in %0d", unknown[0], samples, high[0]);
    $display("xprop: eng_req_valid unknown in %0d of %0d samples, not zero in %0d", unknown[1], samples, high[1]);
    $display("xprop: ahb_hreadyout unknown in %0d of %0d samples, not zero in %0d", unknown[2], samples, high[2]);
    $display("xprop: ahb_hresp unknown in %0d of %0d samples, not zero in %0d", unknown[3], samples, high[3]);
    $display("xprop: ahb_hrdata unknown in %0d of %0d samples, not zero in %0d", unknown[4], samples, high[4]);
    if (unknown[0] + unknown[1] + unknown[2] + unknown[3] + unknown[4] == 0)
      $display("xprop: pass");
    else
      $display("xprop: FAIL, control outputs unknown after reset");
    $finish;
  end

endmodule
