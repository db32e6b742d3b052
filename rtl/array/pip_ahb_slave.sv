module pip_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_reset_seen,
  input  logic        ack_seen,
  input  logic        busy_seen,
  output logic        request,
  output logic [2:0]  held_tile,
  output logic [5:0]  held_word,
  output logic [31:0] held_data
);

  logic take;
  logic aligned;
  logic status_address;
  logic tile_address;
  logic access_error;
  logic tile_write;
  logic status_read;
  logic write_pending;
  logic finish;
  logic raise;
  logic ready;
  logic error;
  logic [1:0] status_data;
  logic write_active;
  logic write_first;
  logic [2:0] staged_tile;
  logic [5:0] staged_word;
  logic [31:0] staged_data;
  logic address_clk;
  logic data_clk;
  logic held_clk;

  // address decode
  assign take = hsel & hready & htrans[1];
  assign aligned = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign status_address = haddr[11] & (haddr[10:2] == 9'd0);
  assign tile_address = !haddr[11] & (!haddr[7] | (haddr[6:5] == 2'b00));
  assign access_error = !aligned
                      | !(status_address | tile_address)
                      | (status_address & hwrite)
                      | (tile_address & core_reset_seen);
  assign tile_write = take & !access_error & tile_address & hwrite;
  assign status_read = take & !access_error & status_address;

  // a read is never taken during a write's data phase, so only the return
  // of the handshake is left to show
  assign write_pending = ack_seen | busy_seen;

  // handshake, fabric side
  assign finish = request & ack_seen;
  assign raise = write_active & !write_first & !request & !ack_seen & !busy_seen & !core_reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
      error <= 1'b0;
      status_data <= '0;
      write_active <= 1'b0;
      write_first <= 1'b0;
      request <= 1'b0;
    end else if (write_active) begin
      write_first <= 1'b0;
      if (finish | core_reset_seen) begin
        ready <= finish;
        error <= !finish;
        write_active <= 1'b0;
        request <= 1'b0;
      end else if (raise) begin
        request <= 1'b1;
      end
    end else if (error & !ready) begin
      ready <= 1'b1;
    end else begin
      ready <= !(take & (access_error | tile_write));
      error <= take & access_error;
      status_data <= {2{status_read}} & {write_pending, core_reset_seen};
      write_active <= tile_write;
      write_first <= tile_write;
    end
  end

  // the reset drops HREADYOUT at once, not at the next edge
  assign hreadyout = ready & rst_n;
  assign hresp = error;
  assign hrdata = {30'd0, status_data};

  // staging registers
  // a write taken while the previous one is still returning waits here,
  // because the holding registers change only when the handshake is idle
  pip_clock_gate u_address_gate (
    .clk,
    .enable(tile_write),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    staged_tile <= haddr[10:8];
    staged_word <= haddr[7:2];
  end

  pip_clock_gate u_data_gate (
    .clk,
    .enable(write_first),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    staged_data <= hwdata;
  end

  // holding registers
  // no reset, so that a fabric reset cannot tear a write that the core side
  // is taking
  pip_clock_gate u_held_gate (
    .clk,
    .enable(raise),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_tile <= staged_tile;
    held_word <= staged_word;
    held_data <= staged_data;
  end

endmodule
