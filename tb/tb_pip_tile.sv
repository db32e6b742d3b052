module tb_pip_tile;

  import pip_model_pkg::*;
  import pip_tb_pkg::*;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_BUSY = 1;
  localparam int STYLE_BRANCH = 2;
  localparam int STYLE_MERGE = 3;
  localparam int STYLE_CROSSBAR = 4;

  logic core_clk;
  logic rst_n;
  logic ctx_in_valid;
  logic [7:0] ctx_in_ptr;
  logic [511:0] ctx_in_data;
  logic [9:0] ctx_in_tag;
  logic instr_valid;
  logic [255:0] instr_data;
  logic cfg_we;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic eng_req_valid;
  logic [127:0] eng_req_key;
  logic eng_rsp_valid;
  logic [63:0] eng_rsp_data;
  logic ctx_out_valid;
  logic [7:0] ctx_out_ptr;
  logic [511:0] ctx_out_data;
  logic [9:0] ctx_out_tag;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  string test_name;
  int seed;
  longint generator_seed;
  real period_ns;
  real clock_high;
  real settle;
  pip_random random;
  pip_tile_model model;
  longint cycle_count;
  int errors;

  // traffic settings
  bit traffic_on;
  int style;
  int packet_percent;
  int instr_percent;
  int request_percent;
  int response_percent;
  int tag_percent;
  int config_percent;
  int constant_percent;
  logic rst_n_before;
  logic rst_n_twice_before;
  int packet_number;

  // the constant of the last write, if it wrote a non-zero constant, and that constant after a reset until it
  // is written again
  int port_constant;
  int cleared_constant;

  // the packet after the one on the pins, whose instruction is on the pins
  logic next_valid;
  logic [7:0] next_pointer;
  logic [511:0] next_data;
  logic [9:0] next_tag;
  logic next_instr_valid;
  logic [255:0] next_instr;

  logic [37:0] config_queue[$];

  // measurement and coverage
  bit measuring;
  pip_throughput throughput;
  pip_coverage coverage;

  // checks

  function automatic void mismatch(input string port, input string expected, input string got);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("MISMATCH cycle %0d port %s expected %s got %s", cycle_count, port, expected, got);
  endfunction

  function automatic void compare();
    pip_output_t observed;
    if (ctx_out_valid !== model.out_valid)
      mismatch("ctx_out_valid", $sformatf("%b", model.out_valid), $sformatf("%b", ctx_out_valid));
    observed = {ctx_out_ptr, ctx_out_data, ctx_out_tag};
    if (!model.check_output(observed)) begin
      pip_output_t expected;
      expected = model.out_expected[0];
      if (expected.pointer !== observed.pointer)
        mismatch("ctx_out_ptr", $sformatf("%h", expected.pointer), $sformatf("%h", observed.pointer));
      if (expected.tag !== observed.tag)
        mismatch("ctx_out_tag", $sformatf("%h", expected.tag), $sformatf("%h", observed.tag));
      if (expected.data !== observed.data)
        mismatch("ctx_out_data", "(expected/got)", word_differences(expected.data, observed.data));
      if (model.out_expected.size() > 1)
        $display("  %0d values were acceptable", model.out_expected.size());
    end
    if (eng_req_valid !== model.request_valid)
      mismatch("eng_req_valid", $sformatf("%b", model.request_valid), $sformatf("%b", eng_req_valid));
    if (!model.check_key(eng_req_key))
      mismatch("eng_req_key", $sformatf("%h", model.key_expected[0]), $sformatf("%h", eng_req_key));
  endfunction

  // what the packet that left did, for coverage
  function automatic void account();
    pip_stage_result_t r;
    pip_tile_slot_t s;
    logic [7:0][3:0] destination;
    logic [15:0] written;
    logic response_low;
    logic response_high;

    if (ctx_out_valid && model.out_valid && measuring)
      if (!throughput.leave(cycle_count))
        mismatch("ctx_out_valid", "no packet in flight", "1");

    if (!model.result_valid)
      return;
    r = model.result;
    s = model.result_slot;
    coverage.count("packet");
    if (!s.instr_valid)
      coverage.count("instr_invalid");
    if (r.winner == 5'd16)
      coverage.count("no_match");
    else
      coverage.count($sformatf("winner_%0d", r.winner));
    if (r.match_count > 1)
      coverage.count("several_match");
    if (r.match_count > 1 && r.winner != 0)
      coverage.count("several_match_lowest_above_zero");

    for (int s_index = 0; s_index < 6; s_index++)
      destination[s_index] = s.instr[16*s_index + 12 +: 4];
    destination[6] = s.instr[128 + 14 +: 4];
    destination[7] = s.instr[146 + 14 +: 4];
    written = '0;
    for (int u = 0; u < 8; u++) begin
      if (!r.commit[u])
        continue;
      if (written[destination[u]])
        coverage.count("result_on_result");
      if (u == 7 && r.commit[6] && destination[6] == destination[7])
        coverage.count("shift_mask_on_shift_mask");
      written[destination[u]] = 1'b1;
    end
    response_low = s.response_valid & s.tag[4];
    response_high = s.response_valid & s.tag[9];
    if (response_low && written[s.tag[3:0]])
      coverage.count("response_on_result");
    if (response_high && written[s.tag[8:5]])
      coverage.count("response_on_result");
    if (response_low && response_high && s.tag[3:0] == s.tag[8:5])
      coverage.count("response_halves_one_word");
    if (response_low && s.tag[3:0] == 4'd15 || response_high && s.tag[8:5] == 4'd15)
      coverage.count("response_word_15");
    if (response_low && s.tag[3:0] == 4'd0 || response_high && s.tag[8:5] == 4'd0)
      coverage.count("response_word_0");
    if (!s.response_valid && (s.tag[4] || s.tag[9]))
      coverage.count("tag_without_response");
    if (s.response_valid && !s.tag[4] && !s.tag[9])
      coverage.count("response_without_tag");

    if (r.commit != 0) begin
      for (int slot = 0; slot < ALU_SLOTS; slot++) begin
        logic [15:0] field;
        field = s.instr[16*slot +: 16];
        if (!r.commit[slot])
          continue;
        coverage.count($sformatf("alu%0d_a%0d", slot, field[6:3]));
        if (field[11] && int'(field[9:7]) == cleared_constant)
          coverage.count($sformatf("cleared_constant%0d_operand", cleared_constant));
        if (field[11])
          coverage.count($sformatf("alu%0d_constant%0d", slot, field[9:7]));
        else
          coverage.count($sformatf("alu%0d_word%0d", slot, field[10:7]));
        coverage.count($sformatf("operation%0d", field[2:0]));
      end
      for (int u = 0; u < 2; u++) begin
        logic [17:0] field;
        field = s.instr[128 + 18*u +: 18];
        if (!r.commit[6+u])
          continue;
        coverage.count($sformatf("shift_mask%0d_source%0d", u, field[3:0]));
        if (field[13] && int'(field[11:9]) == cleared_constant)
          coverage.count($sformatf("cleared_constant%0d_mask", cleared_constant));
        if (field[13])
          coverage.count($sformatf("shift_mask%0d_constant%0d", u, field[11:9]));
        else
          coverage.count($sformatf("shift_mask%0d_word%0d", u, field[12:9]));
      end
    end
    if (r.request)
      for (int k = 0; k < 4; k++)
        coverage.count($sformatf("key%0d_word%0d", k, s.instr[164 + 4*k +: 4]));
  endfunction

  // clock edges

  task automatic cycle();
    @(posedge core_clk);
    #(settle);
    cycle_count++;
    model.clock(rst_n, ctx_in_valid, ctx_in_ptr, ctx_in_data, ctx_in_tag, instr_valid, instr_data,
                cfg_we, cfg_addr, cfg_wdata, eng_rsp_valid, eng_rsp_data);
    if (measuring && ctx_in_valid && rst_n)
      throughput.enter(cycle_count);
    if (rst_n && !rst_n_before && ctx_in_valid)
      coverage.count("packet_at_release");
    if (rst_n && rst_n_before && !rst_n_twice_before && ctx_in_valid)
      coverage.count("packet_after_release");
    if (!rst_n && rst_n_before)
      cleared_constant = port_constant;
    if (rst_n && cfg_we) begin
      port_constant = cfg_addr >= 6'd32 && cfg_addr < 6'd40 && cfg_wdata != 0 ? int'(cfg_addr) - 32 : -1;
      if (cleared_constant >= 0 && cfg_addr == 6'(32 + cleared_constant))
        cleared_constant = -1;
    end
    rst_n_twice_before = rst_n_before;
    rst_n_before = rst_n;
    compare();
    account();
  endtask

  // instructions

  function automatic logic [255:0] make_instruction();
    logic [255:0] instr;
    case (style)
      STYLE_BUSY: instr = busy_instruction(random);
      STYLE_BRANCH: begin
        instr = random_instruction(random, request_percent);
        for (int s = 0; s < 6; s++)
          if (random.chance(60))
            instr[16*s +: 3] = 3'(5 + random.below(3));
        for (int s = 0; s < 6; s++)
          if (random.chance(30))
            instr[16*s + 7 +: 5] = {1'b0, instr[16*s + 3 +: 4]};
      end
      STYLE_MERGE: begin
        int shape;
        instr = random_instruction(random, request_percent);
        shape = random.below(4);
        case (shape)
          0: begin
            int first;
            int second;
            first = random.below(ALU_SLOTS);
            second = random.below(ALU_SLOTS);
            instr[16*second + 12 +: 4] = instr[16*first + 12 +: 4];
          end
          1: instr[128 + 14 +: 4] = instr[16*random.below(ALU_SLOTS) + 12 +: 4];
          2: instr[146 + 14 +: 4] = instr[128 + 14 +: 4];
          default: instr[146 + 14 +: 4] = instr[16*random.below(ALU_SLOTS) + 12 +: 4];
        endcase
      end
      STYLE_CROSSBAR: begin
        int n;
        n = packet_number;
        instr = random_instruction(random, 100);
        for (int s = 0; s < 6; s++) begin
          logic [4:0] b;
          if ((n / 16) % 3 == 2)
            b = {1'b1, random.below(2) == 1, 3'((n + s) % 8)};
          else
            b = {1'b0, 4'((n + 5 * s) % 16)};
          instr = set_alu(instr, s, instr[16*s +: 3], 4'((n + 3 * s) % 16), b, instr[16*s + 12 +: 4]);
        end
        for (int u = 0; u < 2; u++) begin
          logic [4:0] mask;
          if ((n / 16) % 3 == 1)
            mask = {1'b1, random.below(2) == 1, 3'((n + 3 * u) % 8)};
          else
            mask = {1'b0, 4'((n + 9 * u) % 16)};
          instr = set_shift_mask(instr, u, 4'((n + 7 * u) % 16), 5'(random.below(32)), mask,
                                 instr[128 + 18*u + 14 +: 4]);
        end
        for (int k = 0; k < 4; k++)
          instr[164 + 4*k +: 4] = 4'((n + 4 * k + n / 16) % 16);
      end
      default: instr = constant_selects(random_instruction(random, request_percent), random, constant_percent,
                                        constant_percent);
    endcase
    return instr;
  endfunction

  function automatic logic [9:0] make_tag();
    logic [9:0] tag;
    tag = 10'(random.word());
    tag[4] = random.chance(tag_percent);
    tag[9] = random.chance(tag_percent);
    if (style == STYLE_MERGE) begin
      case (random.below(6))
        0: tag[8:5] = tag[3:0];
        1: begin
          tag[3:0] = 4'd15;
          tag[8:5] = 4'd0;
        end
        2: begin
          tag[3:0] = 4'd0;
          tag[8:5] = 4'd15;
        end
        default: ;
      endcase
    end
    return tag;
  endfunction

  // inputs for the coming edge
  task automatic drive();
    ctx_in_valid = next_valid;
    ctx_in_ptr = next_pointer;
    ctx_in_data = next_data;
    ctx_in_tag = next_tag;

    next_valid = traffic_on && random.chance(packet_percent);
    next_data = random.header();
    next_tag = make_tag();
    if (next_valid) begin
      next_pointer = 8'(packet_number);
      packet_number++;
      next_instr_valid = random.chance(instr_percent);
      next_instr = make_instruction();
      instr_valid = next_instr_valid;
      instr_data = next_instr;
    end else begin
      next_pointer = 8'(random.word());
      instr_valid = random.chance(50);
      instr_data = random_instruction(random, 50);
    end

    eng_rsp_valid = random.chance(response_percent);
    eng_rsp_data = {random.word(), random.word()};

    if (config_queue.size() > 0) begin
      logic [37:0] write;
      write = config_queue.pop_front();
      cfg_we = 1'b1;
      cfg_addr = write[37:32];
      cfg_wdata = write[31:0];
    end else if (config_percent > 0 && random.chance(config_percent)) begin
      cfg_we = 1'b1;
      cfg_addr = 6'(random.below(64));
      cfg_wdata = cfg_addr[0] || cfg_addr >= 6'd32 ? random.word() : random_match(random, random.below(4));
    end else begin
      cfg_we = 1'b0;
      cfg_addr = 6'(random.below(64));
      cfg_wdata = random.word();
    end
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      cycle();
      drive();
    end
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    run(8);
  endtask

  task automatic run_until_config_done();
    while (config_queue.size() > 0)
      run(1);
    run(1);
  endtask

  // configuration

  function automatic void write_word(input logic [5:0] address, input logic [31:0] data);
    config_queue.push_back({address, data});
  endfunction

  function automatic void write_entry(input int entry, input logic [31:0] match, input logic [31:0] action);
    write_word(6'(2 * entry), match);
    write_word(6'(2 * entry + 1), action);
  endfunction

  function automatic void write_constants();
    for (int n = 0; n < 8; n++)
      write_word(6'(32 + n), random.word());
  endfunction

  function automatic void write_random_table(input int care_bits_limit);
    for (int e = 0; e < 16; e++)
      write_entry(e, random_match(random, random.below(care_bits_limit + 1)), random.word());
  endfunction

  // tests

  task automatic traffic(input int selected_style, input int packets, input int instrs, input int requests,
                         input int responses, input int tags);
    style = selected_style;
    packet_percent = packets;
    instr_percent = instrs;
    request_percent = requests;
    response_percent = responses;
    tag_percent = tags;
    traffic_on = 1'b1;
  endtask

  task automatic test_workload();
    write_entry(0, 32'h0000_0000, 32'h0000_00FF);
    for (int e = 1; e < 16; e++)
      write_entry(e, random_match(random, 2), random.word());
    write_constants();
    run_until_config_done();
    measuring = 1'b1;
    traffic(STYLE_BUSY, 100, 100, 100, 100, 100);
    run(1500);
    traffic_on = 1'b0;
    run(12);
    measuring = 1'b0;
    if (throughput.packets < 1000)
      mismatch("ctx_out_valid", "1000 packets or more", $sformatf("%0d", throughput.packets));
    if (throughput.latency_min != throughput.latency_max)
      mismatch("ctx_out_valid", "one latency",
               $sformatf("%0d to %0d", throughput.latency_min, throughput.latency_max));
    throughput.figures("tile_latency_cycles");
  endtask

  task automatic test_random();
    write_random_table(3);
    write_constants();
    run_until_config_done();
    traffic(STYLE_RANDOM, 75, 85, 60, 70, 60);
    config_percent = 4;
    run(2500);
    config_percent = 0;
    traffic(STYLE_RANDOM, 100, 100, 100, 100, 100);
    run(500);
    drain();
    coverage.require("packet", 2000);
    coverage.require("instr_invalid", 20);
  endtask

  task automatic test_branch();
    write_constants();
    traffic(STYLE_BRANCH, 100, 95, 50, 50, 50);

    // several entries match
    write_random_table(2);
    run(600);

    // few entries match
    for (int e = 0; e < 16; e++)
      write_entry(e, random_match(random, 8) | 32'hFF, random.word());
    run(600);

    // care masks of every width, catch-all entries high in the table
    for (int e = 0; e < 16; e++) begin
      logic [31:0] match;
      match = random.word();
      if (e >= 12 && random.chance(50))
        match[7:0] = 8'h00;
      write_entry(e, match, random.word());
    end
    run(600);

    // every care and value bit of every entry, with the other entries set to match rarely
    for (int e = 0; e < 16; e++)
      write_entry(e, random.word() | 32'hFF, random.word());
    for (int e = 0; e < 16; e++) begin
      for (int b = 0; b < 8; b++)
        for (int value = 0; value < 2; value++) begin
          write_entry(e, (random.word() & 32'hFFFF_0000) | 32'(value << (b + 8)) | 32'(1 << b),
                      random.word() | 32'h01);
          run(10);
        end
      write_entry(e, random.word() | 32'hFF, random.word());
    end
    run(20);
    drain();

    coverage.require("no_match", 50);
    coverage.require("several_match", 50);
    coverage.require("several_match_lowest_above_zero", 10);
    coverage.require("winner_0", 10);
    coverage.require("winner_15", 1);
    for (int op = 0; op < 8; op++)
      coverage.require($sformatf("operation%0d", op), 5);
  endtask

  task automatic test_merge();
    write_constants();
    for (int e = 0; e < 16; e++)
      write_entry(e, random_match(random, 1 + random.below(2)), random.chance(50) ? 32'hFF : random.word());
    run_until_config_done();
    traffic(STYLE_MERGE, 100, 95, 60, 75, 70);
    run(1500);
    drain();
    coverage.require("result_on_result", 50);
    coverage.require("shift_mask_on_shift_mask", 10);
    coverage.require("response_on_result", 50);
    coverage.require("response_halves_one_word", 20);
    coverage.require("response_word_15", 20);
    coverage.require("response_word_0", 20);
    coverage.require("tag_without_response", 20);
    coverage.require("response_without_tag", 20);
  endtask

  task automatic test_config();
    logic [31:0] match;

    // entry 0 matches about half of the packets and entry 15 takes the rest
    write_constants();
    write_entry(0, random_match(random, 1), random.word());
    for (int e = 1; e < 15; e++)
      write_entry(e, random.word() | 32'hFF, random.word());
    write_entry(15, random.word() & 32'hFFFF_FF00, random.word());
    run_until_config_done();
    traffic(STYLE_RANDOM, 100, 100, 50, 50, 50);
    for (int n = 0; n < 60; n++) begin
      run(2 + random.below(6));
      case (random.below(5))
        0: write_entry(0, random_match(random, 1), random.word());
        1: write_entry(15, random.word() & 32'hFFFF_FF00, random.word());
        2: write_word(6'd1, random.word());
        3: write_word(6'd31, random.word());
        default: write_word(6'(32 + random.below(8)), random.word());
      endcase
    end
    run(20);

    // a lone action word after a full table
    write_random_table(2);
    run(30);
    for (int n = 0; n < 8; n++) begin
      write_word(6'(2 * random.below(16) + 1), random.word());
      run(10 + random.below(10));
    end

    // match 3, match 4, action 3, later action 4
    for (int n = 0; n < 6; n++) begin
      write_word(6'd6, random_match(random, 1 + random.below(2)));
      write_word(6'd8, random_match(random, 1 + random.below(2)));
      write_word(6'd7, random.word());
      run(15 + random.below(10));
      write_word(6'd9, random.word());
      run(15 + random.below(10));
      write_word(6'd7, random.word());
      run(10);
    end

    // two match words, then the action of the second
    write_word(6'd10, random_match(random, 1));
    write_word(6'd12, random_match(random, 1));
    write_word(6'd13, random.word());
    run(30);

    // unmapped words are ignored
    for (int n = 0; n < 24; n++)
      write_word(6'(40 + n), random.word());
    run(60);
    drain();
    coverage.require("winner_0", 100);
    coverage.require("winner_15", 100);
  endtask

  task automatic test_constants();
    write_entry(0, 32'h0000_0000, 32'hFF);
    write_constants();
    run_until_config_done();
    traffic(STYLE_CROSSBAR, 100, 100, 100, 50, 50);
    for (int n = 0; n < 120; n++) begin
      run(1 + random.below(6));
      write_word(6'(32 + random.below(8)), random.word());
    end
    run(200);
    drain();
    for (int s = 0; s < ALU_SLOTS; s++)
      for (int w = 0; w < 16; w++) begin
        coverage.require($sformatf("alu%0d_a%0d", s, w), 1);
        coverage.require($sformatf("alu%0d_word%0d", s, w), 1);
        if (w < 8)
          coverage.require($sformatf("alu%0d_constant%0d", s, w), 1);
      end
    for (int u = 0; u < 2; u++)
      for (int w = 0; w < 16; w++) begin
        coverage.require($sformatf("shift_mask%0d_source%0d", u, w), 1);
        coverage.require($sformatf("shift_mask%0d_word%0d", u, w), 1);
        if (w < 8)
          coverage.require($sformatf("shift_mask%0d_constant%0d", u, w), 1);
      end
    for (int k = 0; k < 4; k++)
      for (int w = 0; w < 16; w++)
        coverage.require($sformatf("key%0d_word%0d", k, w), 1);
  endtask

  task automatic test_reset();
    int hold;
    constant_percent = 60;
    for (int n = 0; n < 16; n++) begin
      write_entry(1 + random.below(15), random_match(random, 2), random.word());
      write_entry(0, 32'h0000_0000, 32'hFF);
      write_constants();

      // the last write before the reset sets a constant to a non-zero value
      write_word(6'(32 + n % 8), random.word() | 32'h1);
      run_until_config_done();
      traffic(STYLE_RANDOM, n % 3 == 0 ? 60 : 100, 100, 60, 70, 70);
      run(20 + random.below(20));

      // rst_n is synchronous: low for one to four edges, in the second pass with writes while it is low, which
      // are dropped
      hold = 1 + random.below(4);
      rst_n = 1'b0;
      if (n >= 8)
        for (int w = 1; w < hold; w++)
          write_word(6'(32 + random.below(8)), random.word());
      run(hold);
      rst_n = 1'b1;
      coverage.count("reset");

      // the tables are clear: entry 0 matches every packet and commits nothing
      run(20);

      // the constants are clear too, the one last written included
      write_word(6'd1, 32'hFF);
      run(40);
    end
    drain();
    coverage.require("reset", 16);
    coverage.require("packet_at_release", 5);
    coverage.require("packet_after_release", 5);
    for (int k = 0; k < 8; k++) begin
      coverage.require($sformatf("cleared_constant%0d_operand", k), 10);
      coverage.require($sformatf("cleared_constant%0d_mask", k), 4);
    end
  endtask

  // power-up

  initial begin
    cycle_count = 0;
    errors = 0;
    traffic_on = 1'b0;
    style = STYLE_RANDOM;
    packet_percent = 0;
    instr_percent = 0;
    request_percent = 0;
    response_percent = 0;
    tag_percent = 0;
    config_percent = 0;
    constant_percent = 0;
    rst_n_before = 1'b0;
    rst_n_twice_before = 1'b0;
    packet_number = 0;
    port_constant = -1;
    cleared_constant = -1;
    measuring = 1'b0;
    next_valid = 1'b0;
    next_pointer = '0;
    next_data = '0;
    next_tag = '0;
    next_instr_valid = 1'b0;
    next_instr = '0;

    read_plusargs(test_name, seed, period_ns, clock_high);
    settle = period_ns / 8.0;
    generator_seed = seed + 1000 * test_name.len();
    random = new(generator_seed);
    model = new();
    throughput = new();
    coverage = new();

    core_clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ctx_in_valid = 1'b0;
    ctx_in_ptr = '0;
    ctx_in_data = '0;
    ctx_in_tag = '0;
    instr_valid = 1'b0;
    instr_data = '0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    eng_rsp_valid = 1'b0;
    eng_rsp_data = '0;

    fork
      clock_wave(core_clk, period_ns - clock_high, period_ns, clock_high);
    join_none

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run(4);
    rst_n = 1'b1;
    run(3);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "branch": test_branch();
      "merge": test_merge();
      "config": test_config();
      "constants": test_constants();
      "reset": test_reset();
      default: begin
        errors++;
        $display("unknown test %s", test_name);
      end
    endcase

    finish_run(errors + coverage.missed);
  end

  initial begin
    #(20000.0);
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
