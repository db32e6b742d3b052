module tb_pip_array;

  import pip_model_pkg::*;
  import pip_tb_pkg::*;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_BUSY = 1;
  localparam int STYLE_CONSTANT = 2;
  localparam int STYLE_COPY = 3;

  localparam real FAB_PERIOD = 2.0;
  localparam int WRITE_LOW_LIMIT = 20;

  logic core_clk;
  logic core_rst_n;
  logic fab_clk;
  logic fab_rst_n;
  logic ctx_in_valid;
  logic [7:0] ctx_in_ptr;
  logic [511:0] ctx_in_data;
  logic ctx_out_valid;
  logic [7:0] ctx_out_ptr;
  logic [511:0] ctx_out_data;
  logic [7:0] instr_valid;
  logic [2047:0] instr_data;
  logic [7:0] eng_req_valid;
  logic [1023:0] eng_req_key;
  logic [7:0] eng_rsp_valid;
  logic [511:0] eng_rsp_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // another slave's wait states pull the bus ready low
  logic other_slave_wait;
  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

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

  string test_name;
  int seed;
  longint generator_seed;
  real period_ns;
  real clock_high;
  real core_settle;
  real fab_settle;
  real fab_phase;
  pip_random random;
  pip_array_model model;
  int errors;
  bit verbose;

  // core side
  longint core_cycle;
  bit core_compare;
  bit traffic_on;
  int style;
  int copy_tile;
  int packet_percent;
  int instr_percent;
  int request_percent;
  int drop_percent;
  int noise_percent;
  int packet_number;
  logic plan_valid[64];
  logic [7:0] plan_pointer[64];
  logic [511:0] plan_data[64];
  logic [7:0] plan_instr_valid[64];
  logic [2047:0] plan_instr[64];
  logic [7:0] response_planned[8];
  logic [511:0] response_plan[8];

  // core reset history, for the flag that the fabric side sees
  real reset_fall[$];
  real reset_rise[$];
  real fab_reset_rise;
  bit core_reset_pulsed;

  // fabric side
  longint fab_cycle;
  int fab_high;
  ahb_transfer ahb_queue[$];
  ahb_transfer address_phase;
  ahb_transfer data_phase;
  int next_transfer;
  logic seen_hreadyout;
  logic seen_hresp;
  logic seen_hready;
  logic [31:0] ahb_hrdata_seen;
  bit write_okay_now;
  real last_write_end;
  int write_low_max;
  int writes_okay;
  int writes_error;

  // measurement and coverage
  bit measuring;
  pip_throughput throughput;
  pip_coverage coverage;

  // checks

  function automatic void mismatch(input string domain, input string port, input string expected, input string got);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("MISMATCH %s cycle %0d time %0.3f port %s expected %s got %s", domain,
               domain == "core" ? core_cycle : fab_cycle, $realtime, port, expected, got);
  endfunction

  // core reset flag as seen by the fabric logic: 1 set, 0 clear, 2 either
  function automatic int core_flag(input real time_ns);
    bit clear;
    clear = 1'b1;
    foreach (reset_fall[i]) begin
      real rise;
      rise = i < reset_rise.size() ? reset_rise[i] : 1.0e12;
      if (time_ns >= reset_fall[i] + 4 * FAB_PERIOD && time_ns <= rise + 2 * FAB_PERIOD)
        return 1;
      if (time_ns >= reset_fall[i] && time_ns <= rise + 6 * FAB_PERIOD)
        clear = 1'b0;
    end
    return clear ? 0 : 2;
  endfunction

  function automatic bit core_reset_near(input real from_ns, input real to_ns);
    foreach (reset_fall[i]) begin
      real rise;
      rise = i < reset_rise.size() ? reset_rise[i] : 1.0e12;
      if (reset_fall[i] <= to_ns && rise + 6 * FAB_PERIOD >= from_ns)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // core clock edges

  function automatic void compare_core();
    if (ctx_out_valid !== model.out_valid)
      mismatch("core", "ctx_out_valid", $sformatf("%b", model.out_valid), $sformatf("%b", ctx_out_valid));
    if (!model.check_output(ctx_out_ptr, ctx_out_data)) begin
      pip_output_t expected;
      expected = model.out_expected[0];
      if (expected.pointer !== ctx_out_ptr)
        mismatch("core", "ctx_out_ptr", $sformatf("%h", expected.pointer), $sformatf("%h", ctx_out_ptr));
      if (expected.data !== ctx_out_data)
        mismatch("core", "ctx_out_data", "(expected/got)", word_differences(expected.data, ctx_out_data));
      if (model.out_expected.size() > 1)
        $display("  %0d values were acceptable", model.out_expected.size());
    end
    for (int i = 0; i < 8; i++) begin
      logic [127:0] key;
      key = eng_req_key[128*i +: 128];
      if (eng_req_valid[i] !== model.request_valid[i])
        mismatch("core", $sformatf("eng_req_valid[%0d]", i), $sformatf("%b", model.request_valid[i]),
                 $sformatf("%b", eng_req_valid[i]));
      if (!model.check_key(i, key, model.request_valid[i] && eng_req_valid[i]))
        mismatch("core", $sformatf("eng_req_key[%0d]", i), $sformatf("%h", model.tile[i].key_expected[0]),
                 $sformatf("%h", key));
    end
  endfunction

  function automatic void measure();
    if (measuring && ctx_in_valid && model.high_edges >= ARRAY_CONTEXT_RELEASE)
      throughput.enter(core_cycle);
    if (measuring && ctx_out_valid && model.out_valid)
      if (!throughput.leave(core_cycle))
        mismatch("core", "ctx_out_valid", "no packet in flight", "1");
    if (model.out_valid)
      coverage.count("packet");
    for (int i = 0; i < 8; i++)
      if (model.request_valid[i])
        coverage.count($sformatf("request%0d", i));
  endfunction

  function automatic logic [255:0] make_instruction(input int tile);
    logic [255:0] instr;
    case (style)
      STYLE_BUSY: instr = busy_instruction(random);
      STYLE_CONSTANT: instr = constant_selects(random_instruction(random, request_percent), random, 80, 60);
      // slot 0 of the copy tile copies word 0 to word 1, which only an entry that commits slot 0 lets through
      STYLE_COPY: instr = tile == copy_tile ? set_alu(random_instruction(random, 0), 0, 3'd0, 4'd0, 5'h10, 4'd1)
                                            : random_instruction(random, request_percent);
      default: instr = random_instruction(random, request_percent);
    endcase
    return instr;
  endfunction

  // the engine answers five edges after the launch; in between it may drive noise that must not be taken
  function automatic void engine();
    for (int i = 0; i < 8; i++)
      if (eng_req_valid[i] === 1'b1 && core_compare) begin
        int slot;
        slot = int'((core_cycle + 5) % 8);
        response_planned[slot][i] = 1'b1;
        response_plan[slot][64*i +: 64] = pip_engine_response(eng_req_key[128*i +: 128], i);
      end
  endfunction

  function automatic void drive_core();
    int slot;
    int next;

    slot = int'((core_cycle + 1) % 64);
    ctx_in_valid = plan_valid[slot];
    ctx_in_ptr = plan_pointer[slot];
    ctx_in_data = plan_data[slot];

    next = int'((core_cycle + 2) % 64);
    plan_valid[next] = traffic_on && random.chance(packet_percent);
    plan_data[next] = random.header();
    plan_pointer[next] = 8'(packet_number);
    if (plan_valid[next])
      packet_number++;
    for (int i = 0; i < 8; i++) begin
      plan_instr_valid[next][i] = random.chance(instr_percent);
      plan_instr[next][256*i +: 256] = make_instruction(i);
    end

    for (int i = 0; i < 8; i++) begin
      int source;
      source = int'((core_cycle + 2 + 64 - 5 * i) % 64);
      if (plan_valid[source]) begin
        instr_valid[i] = plan_instr_valid[source][i];
        instr_data[256*i +: 256] = plan_instr[source][256*i +: 256];
      end else begin
        instr_valid[i] = random.chance(50);
        instr_data[256*i +: 256] = random_instruction(random, 50);
      end
    end

    slot = int'((core_cycle + 1) % 8);
    for (int i = 0; i < 8; i++) begin
      if (response_planned[slot][i]) begin
        eng_rsp_valid[i] = !random.chance(drop_percent);
        eng_rsp_data[64*i +: 64] = response_plan[slot][64*i +: 64];
      end else begin
        eng_rsp_valid[i] = random.chance(noise_percent);
        eng_rsp_data[64*i +: 64] = {random.word(), random.word()};
      end
    end
    response_planned[slot] = '0;
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge core_clk);
      #(core_settle);
      core_cycle++;

      // a pulse that fell and rose since the last edge still resets the model
      model.clock(core_rst_n && !core_reset_pulsed, ctx_in_valid, ctx_in_ptr, ctx_in_data, instr_valid, instr_data,
                  eng_rsp_valid, eng_rsp_data);
      core_reset_pulsed = 1'b0;
      if (core_cycle >= 2)
        core_compare = 1'b1;
      if (core_compare) begin
        compare_core();
        measure();
      end
      engine();
      drive_core();
    end
  endtask

  // AHB master and monitor

  // handle tests stand alone: the simulator has evaluated "handle == null && flag" wrongly
  function automatic bit absent(input ahb_transfer t);
    bit result;
    result = t == null;
    return result;
  endfunction

  function automatic bit status_phase();
    bit result;
    result = 1'b0;
    if (!absent(data_phase))
      result = data_phase.kind == KIND_STATUS_READ;
    return result;
  endfunction

  function automatic void classify(input ahb_transfer t);
    int flag;
    if (verbose)
      $display("%0.3f ns transfer %0d taken, flag %0d", $realtime, t.id, core_flag($realtime));
    t.taken = 1'b1;
    t.taken_time = $realtime;
    t.taken_edge = model.edge_count;
    flag = core_flag($realtime);
    if (t.size != 3'b010 || t.address[1:0] != 2'b00)
      t.kind = KIND_ERROR;
    else if (t.address[11])
      t.kind = t.address == 12'h800 && !t.write ? KIND_STATUS_READ : KIND_ERROR;
    else if (t.address[7:2] >= 6'd40)
      t.kind = KIND_ERROR;
    else
      t.kind = t.write ? KIND_TILE_WRITE : KIND_TILE_READ;

    case (t.kind)
      KIND_ERROR: t.expected = RESPONSE_ERROR;
      KIND_STATUS_READ: begin
        int later;
        t.expected = RESPONSE_OKAY;
        t.checked_bits = 32'hFFFF_FFFC;
        t.expected_data = '0;
        later = core_flag($realtime + FAB_PERIOD);
        if (flag != 2 && later == flag) begin
          t.checked_bits[0] = 1'b1;
          t.expected_data[0] = flag == 1;
        end
        // a core reset only clears the core side's acknowledge and busy, so it needs no quiet time of its own
        if (write_okay_now) begin
          t.checked_bits[1] = 1'b1;
          t.expected_data[1] = 1'b1;
        end else if (absent(data_phase) && $realtime - last_write_end >= 16 * FAB_PERIOD
                     && $realtime - fab_reset_rise >= 16 * FAB_PERIOD) begin
          t.checked_bits[1] = 1'b1;
          t.expected_data[1] = 1'b0;
        end
      end
      KIND_TILE_READ: begin
        t.expected = flag == 1 ? RESPONSE_ERROR : flag == 0 ? RESPONSE_OKAY : RESPONSE_EITHER;
        t.checked_bits = 32'hFFFF_FFFF;
      end
      default: begin
        t.expected = flag == 1 ? RESPONSE_ERROR : flag == 0 ? RESPONSE_OKAY : RESPONSE_EITHER;
        t.version_id = model.write_start(int'(t.address[10:8]), t.address[7:2], t.data);
        coverage.count("write_taken");
      end
    endcase
  endfunction

  function automatic void complete(input ahb_transfer t, input logic response, input logic [31:0] read_data);
    string name;
    name = $sformatf("transfer %0d at %h", t.id, t.address);
    if (verbose)
      $display("%0.3f ns transfer %0d %s %h size %0d kind %0d expected %0d got %s data %h after %0d cycles", $realtime,
               t.id, t.write ? "write" : "read", t.address, t.size, t.kind, t.expected, response ? "ERROR" : "OKAY",
               read_data, t.cycles);
    t.done = 1'b1;
    t.response = response ? RESPONSE_ERROR : RESPONSE_OKAY;
    t.read_data = read_data;

    if (t.kind == KIND_TILE_WRITE) begin
      bit okay_required;
      okay_required = t.expected == RESPONSE_OKAY && !core_reset_near(t.taken_time, $realtime);
      last_write_end = $realtime;
      if (t.low_cycles > write_low_max)
        write_low_max = t.low_cycles;
      if (!response) begin
        writes_okay++;
        write_okay_now = 1'b1;
        if (t.expected == RESPONSE_ERROR)
          mismatch("fab", "ahb_hresp", $sformatf("ERROR for %s", name), "OKAY");
        if (t.low_cycles < 1)
          mismatch("fab", "ahb_hreadyout", $sformatf("wait states for %s", name), "none");
        if (t.error_started)
          mismatch("fab", "ahb_hresp", $sformatf("OKAY after the first ERROR cycle for %s", name), "OKAY");
        model.write_done(t.version_id, 1'b1);
      end else begin
        writes_error++;
        if (okay_required)
          mismatch("fab", "ahb_hresp", $sformatf("OKAY for %s", name), "ERROR");
        if (t.expected == RESPONSE_ERROR && t.cycles != 2)
          mismatch("fab", "ahb_hreadyout", $sformatf("a two-cycle ERROR for %s", name),
                   $sformatf("%0d cycles", t.cycles));
        model.write_done(t.version_id, 1'b0);
      end
      return;
    end

    if (t.expected == RESPONSE_OKAY && response)
      mismatch("fab", "ahb_hresp", $sformatf("OKAY for %s", name), "ERROR");
    if (t.expected == RESPONSE_ERROR && !response)
      mismatch("fab", "ahb_hresp", $sformatf("ERROR for %s", name), "OKAY");
    if (!response && t.cycles != 1)
      mismatch("fab", "ahb_hreadyout", $sformatf("no wait state for %s", name), $sformatf("%0d", t.cycles - 1));
    if (response && t.cycles != 2)
      mismatch("fab", "ahb_hreadyout", $sformatf("a two-cycle ERROR for %s", name),
               $sformatf("%0d cycles", t.cycles));
    if (!response && ((read_data ^ t.expected_data) & t.checked_bits) != 0)
      mismatch("fab", "ahb_hrdata", $sformatf("%h (bits %h) for %s", t.expected_data, t.checked_bits, name),
               $sformatf("%h", read_data));
    if (t.kind == KIND_STATUS_READ)
      coverage.count($sformatf("status_%0d", read_data[1:0]));
  endfunction

  function automatic void abandon();
    if (!absent(data_phase)) begin
      data_phase.done = 1'b1;
      data_phase.response = RESPONSE_ABANDONED;
      last_write_end = $realtime;
      data_phase = null;
    end
    if (!absent(address_phase)) begin
      address_phase.done = 1'b1;
      address_phase.response = RESPONSE_ABANDONED;
      address_phase = null;
    end
    while (ahb_queue.size() > 0) begin
      ahb_transfer t;
      t = ahb_queue.pop_front();
      t.done = 1'b1;
      t.response = RESPONSE_ABANDONED;
    end
  endfunction

  function automatic void drive_address();
    if (absent(address_phase) && ahb_queue.size() > 0 && fab_rst_n) begin
      address_phase = ahb_queue.pop_front();
      address_phase.presented_time = $realtime;
    end
    if (!absent(address_phase)) begin
      ahb_hsel = address_phase.select;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_haddr = address_phase.address;
      ahb_hsize = address_phase.size;
      other_slave_wait = absent(data_phase) && address_phase.other_wait > 0;
      if (other_slave_wait)
        address_phase.other_wait--;
    end else begin
      ahb_hsel = random.chance(20);
      ahb_htrans = random.chance(50) ? 2'b00 : 2'b01;
      ahb_hwrite = random.chance(50);
      ahb_haddr = 12'(random.word());
      ahb_hsize = 3'(random.word());
      other_slave_wait = 1'b0;
    end
    ahb_hwdata = random.word();
    if (!absent(data_phase))
      if (data_phase.write && (data_phase.cycles <= 1 || !data_phase.scramble))
        ahb_hwdata = data_phase.data;
    seen_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;
  endfunction

  function automatic void fab_edge();
    fab_cycle++;
    fab_high = pip_released_edges(fab_rst_n, fab_high);
    write_okay_now = 1'b0;

    // the edge just taken
    if (fab_high == 0) begin
      abandon();
    end else begin
      if (!absent(data_phase) && seen_hreadyout) begin
        complete(data_phase, seen_hresp, ahb_hrdata_seen);
        data_phase = null;
      end
      if (!absent(address_phase)) begin
        bit sampled;
        sampled = seen_hready && address_phase.presented_time < $realtime - fab_settle;
        if (sampled && address_phase.select && address_phase.trans[1]) begin
          classify(address_phase);
          data_phase = address_phase;
          address_phase = null;
        end else if (sampled) begin
          address_phase.done = 1'b1;
          address_phase = null;
        end
      end
    end

    // the data phase cycle now running
    seen_hreadyout = ahb_hreadyout;
    seen_hresp = ahb_hresp;
    ahb_hrdata_seen = ahb_hrdata;
    if (fab_high < 2) begin
      if (ahb_hreadyout !== 1'b0)
        mismatch("fab", "ahb_hreadyout", "0 in reset", $sformatf("%b", ahb_hreadyout));
    end else if (absent(data_phase)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        mismatch("fab", "ahb_hreadyout/ahb_hresp", "1/0 with no transfer",
                 $sformatf("%b/%b", ahb_hreadyout, ahb_hresp));
    end else begin
      data_phase.cycles++;
      if (data_phase.error_started && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
        mismatch("fab", "ahb_hreadyout/ahb_hresp", "1/1 in the second ERROR cycle",
                 $sformatf("%b/%b", ahb_hreadyout, ahb_hresp));
      if (!data_phase.error_started && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
        mismatch("fab", "ahb_hreadyout/ahb_hresp", "0/1 in the first ERROR cycle", "1/1");
      if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)
        data_phase.error_started = 1'b1;
      if (ahb_hreadyout === 1'b0) begin
        data_phase.low_cycles++;
        if (data_phase.low_cycles == WRITE_LOW_LIMIT + 1)
          mismatch("fab", "ahb_hreadyout", $sformatf("high within %0d cycles", WRITE_LOW_LIMIT), "still low");
      end
    end
    if (fab_high >= 2 && !(!absent(data_phase) && status_phase()) && ahb_hrdata !== '0)
      mismatch("fab", "ahb_hrdata", "0 outside a status read", $sformatf("%h", ahb_hrdata));

    // the next cycle's address phase
    drive_address();
  endfunction

  task automatic fab_loop();
    forever begin
      @(posedge fab_clk);
      #(fab_settle);
      fab_edge();
    end
  endtask

  // sequencing helpers

  function automatic void number(input ahb_transfer t);
    t.id = next_transfer;
    next_transfer++;
  endfunction

  function automatic ahb_transfer queued(input ahb_transfer t);
    number(t);
    ahb_queue.push_back(t);
    return t;
  endfunction

  function automatic ahb_transfer issue(input logic write, input logic [11:0] address, input logic [31:0] data);
    return queued(new_transfer(1'b1, 2'b10, write, address, 3'b010, data));
  endfunction

  function automatic ahb_transfer issue_raw(input logic select, input logic [1:0] trans, input logic write,
                                            input logic [11:0] address, input logic [2:0] size);
    return queued(new_transfer(select, trans, write, address, size, random.word()));
  endfunction

  // a transfer presented at the edge right after a reset release
  function automatic void present_first(input ahb_transfer first);
    if (absent(first))
      return;
    number(first);
    ahb_queue.push_front(first);
    drive_address();
  endfunction

  // status reads until the core reset flag is seen clear
  task automatic wait_flag_clear();
    ahb_transfer probe;
    int polls;
    polls = 0;
    do begin
      probe = issue(1'b0, 12'h800, 0);
      wait_transfer(probe);
      polls++;
    end while (probe.read_data[0] && polls < 20);
    if (probe.read_data[0])
      mismatch("fab", "ahb_hrdata", "core_reset clear", "still set");
  endtask

  task automatic wait_transfer(input ahb_transfer t);
    while (!t.done)
      @(posedge fab_clk);
  endtask

  task automatic wait_bus_idle();
    while (ahb_queue.size() > 0 || !absent(address_phase) || !absent(data_phase))
      @(posedge fab_clk);
    @(posedge fab_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles)
      @(posedge fab_clk);
  endtask

  task automatic write_entry(input int tile, input int entry, input logic [31:0] match, input logic [31:0] action);
    void'(issue(1'b1, match_address(tile, entry), match));
    void'(issue(1'b1, action_address(tile, entry), action));
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(period_ns / 2.0);
    core_rst_n = 1'b0;
    reset_fall.push_back($realtime);
    if (verbose)
      $display("%0.3f ns core_rst_n falls", $realtime);
  endtask

  task automatic core_reset_release(input ahb_transfer first);
    @(posedge core_clk);
    #(period_ns / 2.0);
    core_rst_n = 1'b1;
    reset_rise.push_back($realtime);
    if (verbose)
      $display("%0.3f ns core_rst_n rises", $realtime);
    present_first(first);
  endtask

  // core_rst_n low for width ns, delay ns from now, at any time between clock edges
  task automatic core_reset_pulse(input real delay, input real width);
    if (delay > 0.0)
      #(delay);
    core_rst_n = 1'b0;
    core_reset_pulsed = 1'b1;
    reset_fall.push_back($realtime);
    #(width);
    core_rst_n = 1'b1;
    reset_rise.push_back($realtime);
    if (verbose)
      $display("%0.3f ns core_rst_n pulse of %0.3f ns ends", $realtime, width);
  endtask

  // fab_rst_n falls and rises between fabric edges
  task automatic fab_reset_assert();
    @(posedge fab_clk);
    #(FAB_PERIOD / 2.0);
    fab_reset_fall();
  endtask

  task automatic fab_reset_fall();
    fab_rst_n = 1'b0;
    abandon();
    #(fab_settle);
    if (ahb_hreadyout !== 1'b0)
      mismatch("fab", "ahb_hreadyout", "0 at once when fab_rst_n falls", $sformatf("%b", ahb_hreadyout));
    coverage.count("fab_reset");
  endtask

  task automatic fab_reset_release(input ahb_transfer first);
    @(posedge fab_clk);
    #(FAB_PERIOD / 2.0);
    fab_rst_n = 1'b1;
    fab_reset_rise = $realtime;
    present_first(first);
  endtask

  task automatic traffic(input int selected_style, input int packets, input int instrs, input int requests,
                         input int drops, input int noise);
    style = selected_style;
    packet_percent = packets;
    instr_percent = instrs;
    request_percent = requests;
    drop_percent = drops;
    noise_percent = noise;
    traffic_on = 1'b1;
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    wait_core(ARRAY_LATENCY + 8);
  endtask

  // tests

  task automatic test_workload();
    for (int t = 0; t < 8; t++) begin
      write_entry(t, 0, 32'h0000_0000, 32'h0000_00FF);
      void'(issue(1'b1, constant_address(t, random.below(8)), random.word()));
    end
    wait_bus_idle();
    measuring = 1'b1;
    traffic(STYLE_BUSY, 100, 100, 100, 0, 0);
    wait_core(1500);
    drain();
    measuring = 1'b0;
    if (throughput.packets < 1000)
      mismatch("core", "ctx_out_valid", "1000 packets or more", $sformatf("%0d", throughput.packets));
    if (throughput.latency_min != throughput.latency_max)
      mismatch("core", "ctx_out_valid", "one latency",
               $sformatf("%0d to %0d", throughput.latency_min, throughput.latency_max));
    throughput.figures("array_latency_cycles");
    for (int i = 0; i < 8; i++)
      coverage.require($sformatf("request%0d", i), 1000);
  endtask

  // every entry of every tile is loaded, with care masks wide enough that high entries also win
  task automatic test_random();
    logic [7:0] action[8][16];
    traffic(STYLE_RANDOM, 70, 85, 60, 15, 20);
    for (int t = 0; t < 8; t++) begin
      for (int e = 0; e < 16; e++) begin
        action[t][e] = 8'(random.word());
        write_entry(t, e, random_match(random, 4 + random.below(3)), random.word() & 32'hFFFF_FF00 | 32'(action[t][e]));
      end
      for (int n = 0; n < 8; n++) begin
        ahb_transfer w;
        w = issue(1'b1, constant_address(t, n), random.word());
        w.scramble = 1'b1;
      end
    end
    wait_bus_idle();
    traffic(STYLE_RANDOM, 100, 90, 60, 15, 20);
    wait_core(1000);

    // every commit bit of every entry both ways
    for (int t = 0; t < 8; t++)
      for (int e = 0; e < 16; e++)
        void'(issue(1'b1, action_address(t, e), random.word() & 32'hFFFF_FF00 | 32'(~action[t][e])));
    wait_bus_idle();
    wait_core(1000);
    drain();
    coverage.require("packet", 3000);
    if (verbose)
      for (int t = 0; t < 8; t++) begin
        string line;
        line = "";
        for (int e = 0; e <= 16; e++)
          line = {line, $sformatf(" %0d", model.winner_count[t][e])};
        $display("tile %0d winners%s", t, line);
      end
    for (int t = 0; t < 8; t++)
      for (int e = 0; e <= 16; e++)
        if (model.winner_count[t][e] < 1) begin
          errors++;
          $display("COVERAGE tile %0d entry %0d won %0d times", t, e, model.winner_count[t][e]);
        end
  endtask

  task automatic test_config();
    int tiles[2];
    tiles[0] = 0;
    tiles[1] = 7;
    traffic(STYLE_RANDOM, 100, 100, 50, 10, 10);
    for (int t = 1; t < 7; t++)
      void'(issue(1'b1, action_address(t, 0), 32'hFF));
    foreach (tiles[n]) begin
      for (int e = 1; e < 15; e++)
        write_entry(tiles[n], e, random.word() | 32'hFF, random.word());
      write_entry(tiles[n], 0, random_match(random, 1), random.word());
      write_entry(tiles[n], 15, random.word() & 32'hFFFF_FF00, random.word());
    end
    wait_bus_idle();
    for (int n = 0; n < 40; n++) begin
      int t;
      t = tiles[random.below(2)];
      case (random.below(3))
        0: write_entry(t, 0, random_match(random, 1), random.word());
        1: write_entry(t, 15, random.word() & 32'hFFFF_FF00, random.word());
        default: void'(issue(1'b1, action_address(t, random.chance(50) ? 0 : 15), random.word()));
      endcase
      wait_bus_idle();
      wait_core(random.below(20));
    end
    wait_core(60);
    drain();
    coverage.require("write_taken", 120);
  endtask

  // status reads back to back from a core reset until 24 fabric cycles after status bit 0 reads 0 again
  task automatic status_across_core_reset(input int low_cycles);
    ahb_transfer reads[$];
    int rises;
    int polls;
    int after_clear;

    // no write within 16 fabric cycles
    wait_bus_idle();
    while ($realtime - last_write_end < 16 * FAB_PERIOD)
      @(posedge fab_clk);

    rises = reset_rise.size();
    polls = 0;
    after_clear = -1;
    fork
      begin
        // reads already running at the fall
        wait_fab(2);
        core_reset_assert();
        wait_core(low_cycles);
        core_reset_release(null);
      end
      while (after_clear < 24 && polls < 100) begin
        if (ahb_queue.size() == 0)
          reads.push_back(issue(1'b0, 12'h800, 0));
        @(posedge fab_clk);
        while (reads.size() > 0 && reads[0].done) begin
          ahb_transfer read;
          read = reads.pop_front();
          polls++;
          if (read.checked_bits[1])
            coverage.count(test_mode ? "pending_checked_reset_test_mode" : "pending_checked_reset");
          if (after_clear >= 0)
            after_clear++;
          else if (reset_rise.size() > rises && read.taken_time > reset_rise[$] && read.read_data[0] === 1'b0)
            after_clear = 0;
        end
      end
    join
    if (after_clear < 24)
      mismatch("fab", "ahb_hrdata", "core_reset clear", "still set");
    wait_bus_idle();
  endtask

  task automatic test_core_reset();
    traffic(STYLE_RANDOM, 100, 100, 60, 10, 10);
    for (int n = 0; n < 4; n++) begin
      ahb_transfer probe;
      for (int t = 0; t < 8; t++)
        void'(issue(1'b1, action_address(t, 0), 32'hFF));
      void'(issue(1'b1, constant_address(random.below(8), random.below(8)), random.word()));
      wait_bus_idle();
      packet_percent = n % 2 == 0 ? 100 : 70;
      wait_core(40 + random.below(30));
      core_reset_assert();
      if (n % 2 == 1) begin
        wait_core(1 + random.below(6));
      end else begin
        wait_fab(5);
        probe = issue(1'b0, 12'h800, 0);
        wait_transfer(probe);
        probe = issue(1'b1, constant_address(random.below(8), random.below(8)), random.word());
        wait_transfer(probe);
        probe = issue(1'b0, 12'(256 * random.below(8) + 4 * random.below(40)), 0);
        wait_transfer(probe);
      end
      // a tile access in the first fabric cycle after the reset
      probe = new_transfer(1'b1, 2'b10, random.chance(50), 12'(256 * random.below(8) + 4 * random.below(40)), 3'b010,
                  random.word());
      core_reset_release(probe);
      wait_transfer(probe);
      coverage.count(probe.response == RESPONSE_ERROR ? "first_access_error" : "first_access_okay");
      wait_flag_clear();
      wait_core(50);
    end
    status_across_core_reset(1 + random.below(8));
    drain();

    // in test mode the reset port acts directly; no packet is near the release, as its edges differ
    test_mode = 1'b1;
    wait_core(4);
    status_across_core_reset(3);
    wait_fab(8);
    for (int t = 0; t < 8; t++)
      void'(issue(1'b1, action_address(t, 0), 32'hFF));
    wait_bus_idle();
    traffic(STYLE_RANDOM, 100, 100, 60, 10, 10);
    wait_core(100);
    drain();
    test_mode = 1'b0;

    coverage.require("status_1", 1);
    coverage.require("status_0", 1);
    coverage.require("first_access_error", 2);
    coverage.require("pending_checked_reset", 27);
    coverage.require("pending_checked_reset_test_mode", 27);
  endtask

  task automatic test_fab_reset();
    traffic(STYLE_RANDOM, 100, 100, 60, 10, 10);
    for (int t = 0; t < 8; t++)
      write_entry(t, 0, 32'h0, 32'hFF);
    wait_bus_idle();
    for (int n = 0; n < 6; n++) begin
      ahb_transfer first;
      wait_fab(3 + random.below(6));
      fab_reset_assert();
      wait_fab(random.below(3));
      case (n % 3)
        0: first = new_transfer(1'b1, 2'b10, 1'b0, 12'h800, 3'b010, 0);
        1: first = new_transfer(1'b1, 2'b10, 1'b1, constant_address(random.below(8), random.below(8)), 3'b010,
                       random.word());
        default: first = new_transfer(1'b1, 2'b10, 1'b1, action_address(random.below(8), random.below(16)), 3'b010,
                             random.word());
      endcase
      fab_reset_release(first);
      wait_transfer(first);
      if (first.response != RESPONSE_OKAY)
        mismatch("fab", "ahb_hresp", "OKAY for the first access after a fabric reset", "ERROR");
      wait_bus_idle();
      wait_core(30);
    end
    drain();
    coverage.require("fab_reset", 6);
  endtask

  task automatic test_reset_sweep();
    traffic(STYLE_CONSTANT, 100, 100, 50, 10, 10);
    for (int t = 0; t < 8; t++) begin
      void'(issue(1'b1, action_address(t, 0), 32'hFF));
      for (int n = 0; n < 8; n++)
        void'(issue(1'b1, constant_address(t, n), random.word()));
    end
    wait_bus_idle();
    for (int offset = 0; offset < 26; offset++) begin
      int tile;
      int index;
      ahb_transfer first;
      ahb_transfer probe;
      tile = offset % 8;
      index = random.below(8);
      first = issue(1'b1, constant_address(tile, index), random.word());
      while (!first.taken)
        @(posedge core_clk);
      while (model.edge_count < first.taken_edge + offset)
        @(posedge core_clk);
      core_reset_assert();
      wait_core(16 + random.below(4));
      wait_transfer(first);
      coverage.count(first.response == RESPONSE_OKAY ? "sweep_okay" : "sweep_error");

      // a write in the first fabric cycle after the reset
      probe = new_transfer(1'b1, 2'b10, 1'b1, action_address(tile, 0), 3'b010, 32'h0F);
      core_reset_release(probe);
      wait_transfer(probe);
      if (probe.response != RESPONSE_ERROR)
        mismatch("fab", "ahb_hresp", "ERROR in the first fabric cycle after a core reset", "OKAY");
      if (probe.taken_time - reset_rise[$] > FAB_PERIOD + fab_settle)
        mismatch("fab", "ahb_hreadyout", "the access taken at the first fabric edge after the reset",
                 $sformatf("taken %0.3f ns after", probe.taken_time - reset_rise[$]));

      wait_flag_clear();
      void'(issue(1'b1, action_address(tile, 0), 32'hFF));
      void'(issue(1'b1, constant_address(tile, index), random.word()));
      wait_bus_idle();
      wait_core(20);
    end
    drain();
    coverage.require("sweep_okay", 1);
    coverage.require("sweep_error", 1);
  endtask

  task automatic test_ahb();
    ahb_transfer t;
    traffic(STYLE_RANDOM, 80, 90, 50, 10, 10);

    // status and tile reads
    void'(issue(1'b0, 12'h800, 0));
    void'(issue(1'b0, 12'h000, 0));
    void'(issue(1'b0, 12'h79C, 0));
    void'(issue(1'b0, constant_address(3, 7), 0));

    // errors
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        void'(issue_raw(1'b1, 2'b10, 1'b1, constant_address(random.below(8), random.below(8)), 3'(size)));
        void'(issue_raw(1'b1, 2'b10, 1'b0, 12'h800, 3'(size)));
      end
    for (int offset = 1; offset < 4; offset++) begin
      void'(issue(1'b1, 12'(constant_address(random.below(8), random.below(8)) + offset), random.word()));
      void'(issue(1'b0, 12'(12'h800 + offset), 0));
    end
    for (int word = 40; word < 64; word += 3) begin
      void'(issue(1'b1, 12'(256 * random.below(8) + 4 * word), random.word()));
      void'(issue(1'b0, 12'(256 * random.below(8) + 4 * word), 0));
    end
    void'(issue(1'b1, 12'h800, random.word()));
    void'(issue(1'b0, 12'h804, 0));
    void'(issue(1'b1, 12'h804, random.word()));
    void'(issue(1'b0, 12'hFFC, 0));
    void'(issue(1'b1, 12'h9A0, random.word()));
    wait_bus_idle();

    // IDLE, BUSY, unselected and SEQ transfers, and another slave's wait states
    void'(issue_raw(1'b1, 2'b00, 1'b1, constant_address(0, 0), 3'b010));
    void'(issue_raw(1'b1, 2'b01, 1'b1, constant_address(0, 1), 3'b010));
    void'(issue_raw(1'b0, 2'b10, 1'b1, constant_address(0, 2), 3'b010));
    void'(issue_raw(1'b0, 2'b11, 1'b0, 12'h800, 3'b010));
    t = issue(1'b0, 12'h800, 0);
    t.other_wait = 3;
    t = issue_raw(1'b1, 2'b11, 1'b1, constant_address(1, 3), 3'b010);
    t.other_wait = 2;
    t = issue(1'b1, constant_address(2, 4), random.word());
    t.other_wait = 1;
    t.scramble = 1'b1;
    void'(issue(1'b0, 12'h800, 0));
    wait_bus_idle();

    // back-to-back writes to every tile, the status read right behind
    for (int n = 0; n < 16; n++) begin
      t = issue(1'b1, random.chance(50) ? constant_address(n % 8, random.below(8))
                                        : 12'(256 * (n % 8) + 4 * random.below(32)), random.word());
      t.scramble = random.chance(50);
      if (n % 4 == 3)
        void'(issue(1'b0, 12'h800, 0));
    end
    wait_bus_idle();
    wait_fab(20);
    void'(issue(1'b0, 12'h800, 0));
    void'(issue(1'b0, 12'h804, 0));
    void'(issue(1'b0, 12'h800, 0));
    wait_bus_idle();
    wait_core(60);
    drain();
    coverage.require("status_0", 2);
    coverage.require("status_2", 3);
  endtask

  task automatic test_engine();
    for (int t = 0; t < 8; t++)
      write_entry(t, 0, 32'h0, 32'hFF);
    traffic(STYLE_RANDOM, 100, 95, 80, 10, 100);
    wait_bus_idle();
    wait_core(1000);
    drain();
    for (int i = 0; i < 8; i++)
      coverage.require($sformatf("request%0d", i), 400);
  endtask

  // a fabric reset while a write is in the handshake lands the write whole or not at all
  task automatic test_fab_write_reset();
    traffic(STYLE_CONSTANT, 100, 100, 50, 10, 10);
    for (int t = 0; t < 8; t++)
      void'(issue(1'b1, action_address(t, 0), 32'hFF));
    wait_bus_idle();
    for (int n = 0; n < 10; n++) begin
      ahb_transfer w;
      ahb_transfer again;
      int tile;
      int index;
      logic [31:0] value;
      tile = random.below(8);
      index = random.below(8);
      value = random.word();
      w = issue(1'b1, constant_address(tile, index), value);
      while (!w.taken)
        @(posedge fab_clk);
      wait_fab(n % 8);
      fab_reset_assert();
      if (w.response == RESPONSE_ABANDONED)
        coverage.count("write_abandoned");
      wait_fab(1 + random.below(2));
      fab_reset_release(null);
      wait_core(80);
      again = issue(1'b0, 12'h800, 0);
      wait_transfer(again);
      if (again.read_data[1] !== 1'b0)
        mismatch("fab", "ahb_hrdata", "write_pending clear after the fabric reset", "set");

      // the same write again settles the table whichever way the first went
      again = issue(1'b1, constant_address(tile, index), value);
      wait_transfer(again);
      if (again.response != RESPONSE_OKAY)
        mismatch("fab", "ahb_hresp", "OKAY for a write after a fabric reset", "ERROR");

      // the handshake is idle again
      wait_fab(18);
      again = issue(1'b0, 12'h800, 0);
      wait_transfer(again);
      if (again.read_data[1] !== 1'b0)
        mismatch("fab", "ahb_hrdata", "write_pending clear", "set");
      wait_core(30);
    end

    // a fabric reset before the write data is captured, behind an earlier write: no request was raised, so
    // the write is not made
    for (int n = 0; n < 4; n++) begin
      ahb_transfer first;
      ahb_transfer second;
      first = issue(1'b1, constant_address(n, random.below(8)), random.word());
      second = issue(1'b1, constant_address(7 - n, random.below(8)), random.word());
      while (!second.taken)
        #(fab_settle / 4.0);
      #(FAB_PERIOD / 2.0 - fab_settle);
      fab_reset_fall();
      if (first.response != RESPONSE_OKAY)
        mismatch("fab", "ahb_hresp", "OKAY for the write before the fabric reset", "none");
      if (second.response == RESPONSE_ABANDONED) begin
        coverage.count("write_dropped");
        model.write_done(second.version_id, 1'b0);
      end
      wait_fab(1 + random.below(2));
      fab_reset_release(null);
      wait_core(150);
    end
    drain();
    coverage.require("write_abandoned", 5);
    coverage.require("write_dropped", 4);
  endtask

  // packets pass the copy tile unchanged unless its entry 0 commits slot 0, which is then cleared
  task automatic copy_through(input int tile, output bit made);
    int errors_before;
    errors_before = errors;
    copy_tile = tile;
    traffic(STYLE_COPY, 100, 100, 30, 10, 10);
    wait_core(6);
    drain();
    made = errors > errors_before;
    if (made)
      void'(issue(1'b1, action_address(tile, 0), 32'h0));

    // the handshake is idle again
    void'(issue(1'b0, 12'h800, 0));
  endtask

  // a short core reset just after a write's address phase ends the write with ERROR, and the write is not made
  // after the reset, so entry 0 still commits nothing once status bit 0 reads 0
  task automatic test_short_core_reset();
    real widths[11];
    real offsets[12];
    int points;
    int landed;

    // 0.4 ns steps where the pulse can end before the core side sees the request, coarser beyond
    widths = '{0.2, 0.6, 1.0, 1.4, 1.8, 2.2, 2.6, 3.0, 3.4, 4.2, 5.0};
    offsets = '{0.0, 0.4, 0.8, 1.2, 1.6, 2.0, 2.4, 2.8, 3.2, 3.6, 4.8, 6.0};
    points = 0;
    landed = 0;
    foreach (offsets[o])
      foreach (widths[w]) begin
        ahb_transfer transfer;
        real address_edge;
        int reset_edge;
        int end_edge;
        bit made;

        // action word committing slot 0, presented now and taken at the next edge
        wait_bus_idle();
        transfer = issue(1'b1, action_address(0, 0), 32'h1);
        @(posedge fab_clk);
        address_edge = $realtime;
        core_reset_pulse(offsets[o], widths[w]);

        // status bit 0 is trusted from the sixth fabric edge after the rise
        wait_fab(5);
        wait_transfer(transfer);
        if (!transfer.taken || transfer.taken_time > address_edge + fab_settle + 0.001)
          mismatch("fab", "ahb_hreadyout", $sformatf("the write taken at %0.3f ns", address_edge),
                   $sformatf("taken %b at %0.3f ns", transfer.taken, transfer.taken_time - fab_settle));

        // the synchronized flag ends the write two or three edges after the first edge at or after the fall
        reset_edge = int'($ceil(offsets[o] / FAB_PERIOD - 0.001));
        end_edge = int'((last_write_end - address_edge - fab_settle) / FAB_PERIOD)
                   - (transfer.response == RESPONSE_ERROR ? 2 : 1);
        if (transfer.response == RESPONSE_ERROR ? end_edge < reset_edge + 2 || end_edge > reset_edge + 3
                                                : end_edge > reset_edge + 3)
          mismatch("fab", "ahb_hresp",
                   $sformatf("ERROR at edge %0d or %0d after the address edge (%0.1f ns pulse %0.1f ns after it)",
                             reset_edge + 2, reset_edge + 3, widths[w], offsets[o]),
                   $sformatf("%s at edge %0d", transfer.response == RESPONSE_ERROR ? "ERROR" : "OKAY", end_edge));
        if (verbose)
          $display("pulse %0.1f ns at %0.1f ns: reset edge %0d, write ended at edge %0d", widths[w], offsets[o],
                   reset_edge, end_edge);
        wait_flag_clear();

        copy_through(0, made);
        points++;
        if (made) begin
          landed++;
          $display("write made after a %0.1f ns core reset %0.1f ns after the address edge", widths[w], offsets[o]);
        end
      end
    wait_bus_idle();
    $display("short core reset: %0d points, write made after the reset at %0d", points, landed);

    short_core_reset_test_mode();
  endtask

  function automatic real core_edge_after(input real time_ns);
    real first;
    first = period_ns - clock_high;
    return first + period_ns * ($floor((time_ns - first) / period_ns) + 1.0);
  endfunction

  function automatic real core_edge_distance(input real time_ns);
    real next;
    next = core_edge_after(time_ns);
    return next - time_ns < time_ns - (next - period_ns) ? next - time_ns : time_ns - (next - period_ns);
  endfunction

  // in test mode core_rst_n resets the configuration pipeline directly, so a short pulse after the core side has
  // started a write to tile 6 or 7 drops it, and the write ends with ERROR
  task automatic short_core_reset_test_mode();
    real offsets[12];
    real width;
    int last_edges[8];
    int points;
    int landed;

    // falls from 5.8 ns come after the core side has started the write (request at fabric edge 2, two core
    // flops), and rises by 9.1 ns come before the seventh core edge after the request, where tiles 6 and 7 take
    // the last pipeline register
    // each pulse also spans fabric edge 3 or 4: the fabric side misses a pulse between its edges, and its write
    // would then wait forever on a core side that dropped it
    offsets = '{5.82, 5.88, 6.95, 7.05, 7.15, 7.25, 7.35, 7.45, 7.55, 7.65, 7.75, 7.85};
    width = 1.2;
    last_edges = '{default: 0};
    points = 0;
    landed = 0;
    test_mode = 1'b1;
    wait_core(4);

    foreach (offsets[o]) begin
      ahb_transfer transfer;
      real address_edge;
      real fall;
      int tile;
      int last_edge;
      int reset_edge;
      int end_edge;
      bit made;

      // action word committing slot 0, taken at the next edge
      tile = 7 - o % 2;
      wait_bus_idle();
      transfer = issue(1'b1, action_address(tile, 0), 32'h1);
      @(posedge fab_clk);
      address_edge = $realtime;

      // a fall or rise within 30 ps of a core edge moves 60 ps toward the middle of the window
      fall = offsets[o];
      if (core_edge_distance(address_edge + fall) < 0.03 || core_edge_distance(address_edge + fall + width) < 0.03)
        fall += fall < 7.4 ? 0.06 : -0.06;
      last_edge = int'($floor((address_edge + fall + width - core_edge_after(address_edge + 2 * FAB_PERIOD))
                              / period_ns)) + 1;
      last_edges[last_edge]++;
      core_reset_pulse(fall, width);

      wait_transfer(transfer);
      if (!transfer.taken || transfer.taken_time > address_edge + fab_settle + 0.001)
        mismatch("fab", "ahb_hreadyout", $sformatf("the write taken at %0.3f ns", address_edge),
                 $sformatf("taken %b at %0.3f ns", transfer.taken, transfer.taken_time - fab_settle));

      // the bypassed flag is two flops from the fabric logic, so ERROR starts two edges after the one in the pulse
      reset_edge = int'($ceil(fall / FAB_PERIOD));
      end_edge = int'((last_write_end - address_edge - fab_settle) / FAB_PERIOD)
                 - (transfer.response == RESPONSE_ERROR ? 2 : 1);
      if (transfer.response != RESPONSE_ERROR || end_edge != reset_edge + 2)
        mismatch("fab", "ahb_hresp",
                 $sformatf("ERROR at edge %0d after the address edge (%0.1f ns pulse %0.2f ns after it, test mode)",
                           reset_edge + 2, width, fall),
                 $sformatf("%s at edge %0d", transfer.response == RESPONSE_ERROR ? "ERROR" : "OKAY", end_edge));
      if (verbose)
        $display("test mode pulse at %0.2f ns, tile %0d: reset to core edge %0d after the request, write ended at %0d",
                 fall, tile, last_edge, end_edge);
      wait_flag_clear();

      copy_through(tile, made);
      points++;
      if (made) begin
        landed++;
        $display("test mode: write to tile %0d made after a %0.1f ns core reset %0.2f ns after the address edge",
                 tile, width, fall);
      end
    end
    wait_bus_idle();
    copy_tile = 0;
    wait_core(4);
    test_mode = 1'b0;
    $display("short core reset in test mode: %0d points, to core edge 3/4/5/6 at %0d/%0d/%0d/%0d, writes made %0d",
             points, last_edges[3], last_edges[4], last_edges[5], last_edges[6], landed);
  endtask

  // power-up

  initial begin
    errors = 0;
    core_cycle = 0;
    core_compare = 1'b0;
    traffic_on = 1'b0;
    style = STYLE_RANDOM;
    copy_tile = 0;
    packet_percent = 0;
    instr_percent = 0;
    request_percent = 0;
    drop_percent = 0;
    noise_percent = 0;
    packet_number = 0;
    fab_cycle = 0;
    fab_high = 0;
    address_phase = null;
    data_phase = null;
    next_transfer = 1;
    seen_hreadyout = 1'b0;
    seen_hresp = 1'b0;
    seen_hready = 1'b0;
    ahb_hrdata_seen = '0;
    write_okay_now = 1'b0;
    last_write_end = 0.0;
    fab_reset_rise = 0.0;
    core_reset_pulsed = 1'b0;
    write_low_max = 0;
    writes_okay = 0;
    writes_error = 0;
    measuring = 1'b0;
    for (int s = 0; s < 64; s++) begin
      plan_valid[s] = 1'b0;
      plan_pointer[s] = '0;
      plan_data[s] = '0;
      plan_instr_valid[s] = '0;
      plan_instr[s] = '0;
    end
    for (int s = 0; s < 8; s++) begin
      response_planned[s] = '0;
      response_plan[s] = '0;
    end

    read_plusargs(test_name, seed, period_ns, clock_high);
    verbose = $test$plusargs("verbose");
    core_settle = period_ns / 8.0;
    fab_settle = FAB_PERIOD / 8.0;
    generator_seed = seed + 1000 * test_name.len();
    random = new(generator_seed);
    model = new();
    throughput = new();
    coverage = new();
    fab_phase = 0.3 + real'(random.below(1000)) / 1000.0;

    core_clk = 1'b0;
    fab_clk = 1'b0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ctx_in_valid = 1'b0;
    ctx_in_ptr = '0;
    ctx_in_data = '0;
    instr_valid = '0;
    instr_data = '0;
    eng_rsp_valid = '0;
    eng_rsp_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    other_slave_wait = 1'b0;

    $display("test %s seed %0d period %0.3f ns fabric phase %0.3f ns", test_name, seed, period_ns, fab_phase);

    // both resets fall before the first edges
    #(0.1);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    reset_fall.push_back($realtime);

    fork
      clock_wave(core_clk, period_ns - clock_high, period_ns, clock_high);
      clock_wave(fab_clk, fab_phase, FAB_PERIOD, FAB_PERIOD / 2.0);
      core_loop();
      fab_loop();
    join_none

    wait_core(10);
    core_reset_release(null);
    fab_reset_release(null);
    wait_fab(12);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "config": test_config();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "reset_sweep": test_reset_sweep();
      "ahb": test_ahb();
      "engine": test_engine();
      "fab_write_reset": test_fab_write_reset();
      "short_core_reset": test_short_core_reset();
      default: begin
        errors++;
        $display("unknown test %s", test_name);
      end
    endcase

    $display("writes %0d OKAY %0d ERROR, longest HREADYOUT low %0d fabric cycles, largest candidate set %0d",
             writes_okay, writes_error, write_low_max, model.largest_candidate_set);
    finish_run(errors + coverage.missed);
  end

  initial begin
    #(40000.0);
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
