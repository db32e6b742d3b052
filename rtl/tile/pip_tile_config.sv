module pip_tile_config
  import pip_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]            cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]            cfg_wdata,
  output logic                                match_write,
  output logic                                action_write,
  output logic [ENTRY_BITS-1:0]               entry,
  output logic [MATCH_BITS-1:0]               table_data,
  output logic [CONSTANTS-1:0][WORD_BITS-1:0] constants
);

  // port register
  logic                     write_accept;
  logic                     port_clk;
  logic                     write_valid;
  logic [CFG_ADDR_BITS-1:0] address;
  logic [CFG_DATA_BITS-1:0] data;

  assign write_accept = cfg_we & rst_n;

  pip_clock_gate port_gate (
    .clk(core_clk),
    .enable(write_accept),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge core_clk) begin
    write_valid <= write_accept;
  end

  always_ff @(posedge port_clk) begin
    address <= cfg_addr;
    data <= cfg_wdata;
  end

  // word decode, words 40 to 63 select nothing
  logic                 table_write;
  logic [CONSTANTS-1:0] constant_write;

  assign table_write = write_valid & (address < CFG_ADDR_BITS'(CFG_CONSTANT_BASE));
  assign match_write = table_write & ~address[0];
  assign action_write = table_write & address[0];
  assign entry = address[1 +: ENTRY_BITS];
  assign table_data = data[MATCH_BITS-1:0];

  always_comb begin
    for (int n = 0; n < CONSTANTS; n++) begin
      constant_write[n] = write_valid & (address == CFG_ADDR_BITS'(CFG_CONSTANT_BASE + n));
    end
  end

  // constants, cleared through their clock gates in reset
  logic [CONSTANTS-1:0] constant_clk;
  logic [WORD_BITS-1:0] constant_data;

  assign constant_data = data & {WORD_BITS{rst_n}};

  for (genvar n = 0; n < CONSTANTS; n++) begin : constant_word
    pip_clock_gate gate (
      .clk(core_clk),
      .enable(constant_write[n] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(constant_clk[n])
    );

    logic [WORD_BITS-1:0] stored;

    always_ff @(posedge constant_clk[n]) begin
      stored <= constant_data;
    end

    assign constants[n] = stored;
  end

endmodule
