module pip_config_pipeline (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            request_seen,
  input  logic [2:0]      held_tile,
  input  logic [5:0]      held_word,
  input  logic [31:0]     held_data,
  output logic            ack,
  output logic            busy,
  output logic [7:0]      cfg_we,
  output logic [3:0][5:0] cfg_addr,
  output logic [3:0][31:0] cfg_wdata
);

  logic armed;
  logic start;
  logic [3:0] stage_valid;
  logic [7:0] stage0_we;
  logic [7:2] stage1_we;
  logic [7:4] stage2_we;
  logic [7:6] stage3_we;
  logic [3:0] stage_load;
  logic [3:0][5:0] source_addr;
  logic [3:0][31:0] source_data;

  // handshake, core side
  assign start = armed & !busy & request_seen;

  // after a reset the request must be seen low once before a write starts,
  // so that a request left over from before the reset is not taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
    end else begin
      armed <= armed | !request_seen;
      busy <= start | (busy & !(ack & !request_seen));
      ack <= stage_valid[3] | (ack & request_seen);
    end
  end

  // write enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage0_we <= '0;
      stage1_we <= '0;
      stage2_we <= '0;
      stage3_we <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], start};
      stage0_we <= {8{start}} & (8'd1 << held_tile);
      stage1_we <= stage0_we[7:2];
      stage2_we <= stage1_we[7:4];
      stage3_we <= stage2_we[7:6];
    end
  end

  assign cfg_we = {stage3_we[7:6], stage2_we[5:4], stage1_we[3:2], stage0_we[1:0]};

  // address and data, one stage for each pair of tiles
  assign stage_load = {stage_valid[2:0], start};
  assign source_addr = {cfg_addr[2:0], held_word};
  assign source_data = {cfg_wdata[2:0], held_data};

  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic gated_clk;
    logic [5:0] addr;
    logic [31:0] data;

    pip_clock_gate u_gate (
      .clk,
      .enable(stage_load[s]),
      .test_enable(scan_en),
      .gated_clk
    );

    always_ff @(posedge gated_clk) begin
      addr <= source_addr[s];
      data <= source_data[s];
    end

    assign cfg_addr[s] = addr;
    assign cfg_wdata[s] = data;
  end

endmodule
