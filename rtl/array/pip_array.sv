module pip_array (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          ctx_in_valid,
  input  logic [7:0]    ctx_in_ptr,
  input  logic [511:0]  ctx_in_data,
  output logic          ctx_out_valid,
  output logic [7:0]    ctx_out_ptr,
  output logic [511:0]  ctx_out_data,
  input  logic [7:0]    instr_valid,
  input  logic [2047:0] instr_data,
  output logic [7:0]    eng_req_valid,
  output logic [1023:0] eng_req_key,
  input  logic [7:0]    eng_rsp_valid,
  input  logic [511:0]  eng_rsp_data,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic core_reset_flag;
  logic core_reset_seen;
  logic core_reset_hold;
  logic config_rst_n;
  logic request;
  logic request_seen;
  logic ack;
  logic ack_seen;
  logic busy;
  logic busy_seen;
  logic [2:0] held_tile;
  logic [5:0] held_word;
  logic [31:0] held_data;
  logic [7:0] cfg_we;
  logic [3:0][5:0] cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [8:0] link_valid;
  logic [8:0][7:0] link_ptr;
  logic [8:0][511:0] link_data;
  logic [8:0][9:0] link_tag;
  logic [8:0] rsp_valid;
  logic [8:0][63:0] rsp_data;
  logic [8:0][15:0] scan_link;

  // reset synchronizers
  pip_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode,
    .q(core_rst_sync_n)
  );

  pip_reset_sync u_fab_reset (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .test_mode,
    .q(fab_rst_sync_n)
  );

  pip_reset_sync #(
    .ACTIVE_HIGH(1'b1)
  ) u_core_reset_flag (
    .clk(fab_clk),
    .rst_n(core_rst_n),
    .test_mode,
    .q(core_reset_flag)
  );

  // the configuration pipeline stays in reset until the fabric side has seen a core reset and
  // dropped any request raised before it, which takes two fab_clk edges beyond the flag
  pip_reset_sync #(
    .ACTIVE_HIGH(1'b1)
  ) u_core_reset_hold (
    .clk(fab_clk),
    .rst_n(!core_reset_flag),
    .test_mode,
    .q(core_reset_hold)
  );

  pip_reset_sync u_config_reset (
    .clk(core_clk),
    .rst_n(!core_reset_hold),
    .test_mode,
    .q(config_rst_n)
  );

  // clock domain crossings
  pip_sync2 u_core_reset_sync (
    .clk(fab_clk),
    .d(core_reset_flag),
    .q(core_reset_seen)
  );

  pip_sync2 u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  pip_sync2 u_ack_sync (
    .clk(fab_clk),
    .d(ack),
    .q(ack_seen)
  );

  pip_sync2 u_busy_sync (
    .clk(fab_clk),
    .d(busy),
    .q(busy_seen)
  );

  // configuration
  pip_ahb_slave u_ahb_slave (
    .clk(fab_clk),
    .rst_n(fab_rst_sync_n),
    .scan_en,
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .core_reset_seen,
    .ack_seen,
    .busy_seen,
    .request,
    .held_tile,
    .held_word,
    .held_data
  );

  pip_config_pipeline u_config_pipeline (
    .clk(core_clk),
    .rst_n(config_rst_n),
    .scan_en,
    .request_seen,
    .held_tile,
    .held_word,
    .held_data,
    .ack,
    .busy,
    .cfg_we,
    .cfg_addr,
    .cfg_wdata
  );

  // ingress
  pip_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en,
    .valid_in(ctx_in_valid),
    .ptr_in(ctx_in_ptr),
    .data_in(ctx_in_data),
    .valid_out(link_valid[0]),
    .ptr_out(link_ptr[0]),
    .data_out(link_data[0])
  );

  // tile 0 has no previous stage to merge
  assign link_tag[0] = '0;
  assign rsp_valid[0] = 1'b0;
  assign rsp_data[0] = '0;
  assign scan_link[0] = scan_in[15:0];

  // tiles with their instruction and engine retiming
  for (genvar i = 0; i < 8; i++) begin : g_tile
    logic instr_valid_q;
    logic [255:0] instr_q;
    logic req_valid;
    logic [127:0] req_key;

    pip_instr_retime u_instr_retime (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en,
      .valid_in(instr_valid[i]),
      .data_in(instr_data[256*i +: 256]),
      .valid_out(instr_valid_q),
      .data_out(instr_q)
    );

    pip_tile u_tile (
      .core_clk,
      .rst_n(core_rst_sync_n),
      .ctx_in_valid(link_valid[i]),
      .ctx_in_ptr(link_ptr[i]),
      .ctx_in_data(link_data[i]),
      .ctx_in_tag(link_tag[i]),
      .instr_valid(instr_valid_q),
      .instr_data(instr_q),
      .cfg_we(cfg_we[i]),
      .cfg_addr(cfg_addr[i/2]),
      .cfg_wdata(cfg_wdata[i/2]),
      .eng_req_valid(req_valid),
      .eng_req_key(req_key),
      .eng_rsp_valid(rsp_valid[i]),
      .eng_rsp_data(rsp_data[i]),
      .ctx_out_valid(link_valid[i+1]),
      .ctx_out_ptr(link_ptr[i+1]),
      .ctx_out_data(link_data[i+1]),
      .ctx_out_tag(link_tag[i+1]),
      .scan_en,
      .scan_in(scan_link[i]),
      .scan_out(scan_link[i+1])
    );

    pip_engine_retime u_engine_retime (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en,
      .req_valid_in(req_valid),
      .req_key_in(req_key),
      .req_valid_out(eng_req_valid[i]),
      .req_key_out(eng_req_key[128*i +: 128]),
      .rsp_valid_in(eng_rsp_valid[i]),
      .rsp_data_in(eng_rsp_data[64*i +: 64]),
      .rsp_valid_out(rsp_valid[i+1]),
      .rsp_data_out(rsp_data[i+1])
    );
  end

  // egress
  pip_egress u_egress (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en,
    .valid_in(link_valid[8]),
    .ptr_in(link_ptr[8]),
    .data_in(link_data[8]),
    .tag_in(link_tag[8]),
    .rsp_valid(rsp_valid[8]),
    .rsp_data(rsp_data[8]),
    .valid_out(ctx_out_valid),
    .ptr_out(ctx_out_ptr),
    .data_out(ctx_out_data)
  );

  // scan chain 16 and the top's own flops are stitched by the flow
  assign scan_out = {1'b0, scan_link[8]};

endmodule
