module pip_instr_retime (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic [255:0] data_in,
  output logic         valid_out,
  output logic [255:0] data_out
);

  localparam int SLOTS_HIGH = pip_pkg::ALU_SLOTS * pip_pkg::SLOT_BITS - 1;
  localparam int FIELDS_LOW = pip_pkg::CONDITION_LSB;
  localparam int FIELDS_HIGH = pip_pkg::RESERVED_LSB - 1;

  logic load;
  logic gated_clk;
  logic [SLOTS_HIGH:0] slots;
  logic [FIELDS_HIGH:FIELDS_LOW] fields;

  assign load = rst_n & valid_in;

  always_ff @(posedge clk) begin
    valid_out <= load;
  end

  // the tile reads no instruction bit while valid is low, so the bits are
  // held then and the register is clock gated
  pip_clock_gate u_gate (
    .clk,
    .enable(load),
    .test_enable(scan_en),
    .gated_clk
  );

  always_ff @(posedge gated_clk) begin
    slots <= data_in[SLOTS_HIGH:0];
    fields <= data_in[FIELDS_HIGH:FIELDS_LOW];
  end

  // reserved bits reach the tile as zero
  always_comb begin
    data_out = '0;
    data_out[SLOTS_HIGH:0] = slots;
    data_out[FIELDS_HIGH:FIELDS_LOW] = fields;
  end

endmodule
