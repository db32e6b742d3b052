package pip_tb_pkg;

  import pip_model_pkg::*;

  // the bench keeps its own generator, so a run repeats from its seed whatever the simulator does to $urandom
  class pip_random;
    logic [63:0] state;

    function new(input longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function int below(input int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide256();
      logic [255:0] value;
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = word();
      return value;
    endfunction

    function logic [511:0] wide512();
      logic [511:0] value;
      for (int w = 0; w < 16; w++)
        value[32*w +: 32] = word();
      return value;
    endfunction

    // header words drawn so that equal, zero, signed and unsigned cases are frequent
    function logic [511:0] header();
      logic [511:0] value;
      logic [3:0][31:0] pool;
      for (int p = 0; p < 4; p++)
        pool[p] = word();
      for (int w = 0; w < 16; w++) begin
        int kind;
        kind = below(10);
        case (kind)
          0, 1, 2, 3: value[32*w +: 32] = word();
          4, 5, 6: value[32*w +: 32] = pool[below(4)];
          7: value[32*w +: 32] = 32'(below(4));
          8: value[32*w +: 32] = below(2) == 0 ? 32'hFFFF_FFFF : 32'h8000_0000;
          default: value[32*w +: 32] = pool[below(4)] ^ (32'h1 << below(32));
        endcase
      end
      return value;
    endfunction
  endclass

  // instruction fields

  function automatic logic [255:0] set_alu(input logic [255:0] instr, input int slot, input logic [2:0] operation,
                                           input logic [3:0] a, input logic [4:0] b, input logic [3:0] destination);
    logic [255:0] result;
    result = instr;
    result[16*slot +: 16] = {destination, b, a, operation};
    return result;
  endfunction

  function automatic logic [255:0] set_shift_mask(input logic [255:0] instr, input int unit, input logic [3:0] source,
                                                  input logic [4:0] amount, input logic [4:0] mask,
                                                  input logic [3:0] destination);
    logic [255:0] result;
    result = instr;
    result[128 + 18*unit +: 18] = {destination, mask, amount, source};
    return result;
  endfunction

  function automatic logic [255:0] set_engine(input logic [255:0] instr, input logic request,
                                              input logic low_enable, input logic [3:0] low_word,
                                              input logic high_enable, input logic [3:0] high_word);
    logic [255:0] result;
    result = instr;
    result[180] = request;
    result[185:181] = {low_enable, low_word};
    result[190:186] = {high_enable, high_word};
    return result;
  endfunction

  // a fully random instruction, reserved bits included
  function automatic logic [255:0] random_instruction(input pip_random random, input int request_percent);
    logic [255:0] instr;
    instr = random.wide256();
    instr[180] = random.chance(request_percent);
    return instr;
  endfunction

  // operand B and mask selects turned to constants
  function automatic logic [255:0] constant_selects(input logic [255:0] instr, input pip_random random,
                                                    input int alu_percent, input int mask_percent);
    logic [255:0] result;
    result = instr;
    for (int s = 0; s < 6; s++)
      if (random.chance(alu_percent))
        result[16*s + 11] = 1'b1;
    for (int u = 0; u < 2; u++)
      if (random.chance(mask_percent))
        result[128 + 18*u + 13] = 1'b1;
    return result;
  endfunction

  // every slot, both shift-mask units and the engine port in use
  function automatic logic [255:0] busy_instruction(input pip_random random);
    logic [255:0] instr;
    instr = random.wide256();
    instr[180] = 1'b1;
    instr[185] = 1'b1;
    instr[190] = 1'b1;
    return instr;
  endfunction

  // match word {value, care} with a sparse care mask
  function automatic logic [31:0] random_match(input pip_random random, input int care_bits);
    logic [7:0] care;
    logic [31:0] match;
    care = '0;
    for (int b = 0; b < care_bits; b++)
      care[random.below(8)] = 1'b1;
    match = random.word();
    match[7:0] = care;
    return match;
  endfunction

  // AHB transfers

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABANDONED = 2;
  localparam int RESPONSE_EITHER = 3;

  localparam int KIND_IDLE = 0;
  localparam int KIND_ERROR = 1;
  localparam int KIND_STATUS_READ = 2;
  localparam int KIND_TILE_READ = 3;
  localparam int KIND_TILE_WRITE = 4;

  class ahb_transfer;
    int id;
    logic select;
    logic [1:0] trans;
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    int other_wait;
    bit scramble;
    bit taken;
    bit done;
    int kind;
    int expected;
    logic [31:0] expected_data;
    logic [31:0] checked_bits;
    real presented_time;
    real taken_time;
    longint taken_edge;
    int version_id;
    int cycles;
    int low_cycles;
    bit error_started;
    int response;
    logic [31:0] read_data;

    function new();
      select = 1'b0;
      trans = 2'b00;
      write = 1'b0;
      address = '0;
      size = 3'b010;
      data = '0;
      other_wait = 0;
      scramble = 1'b0;
      taken = 1'b0;
      done = 1'b0;
      kind = KIND_IDLE;
      expected = RESPONSE_OKAY;
      expected_data = '0;
      checked_bits = '0;
      presented_time = 0.0;
      taken_time = 0.0;
      taken_edge = 0;
      version_id = 0;
      cycles = 0;
      low_cycles = 0;
      error_started = 1'b0;
      response = RESPONSE_OKAY;
      read_data = '0;
    endfunction
  endclass

  // a function result passed straight to a constructor arrives as zero in the simulator, so transfers are
  // filled in here
  function automatic ahb_transfer new_transfer(input logic select, input logic [1:0] trans, input logic write,
                                               input logic [11:0] address, input logic [2:0] size,
                                               input logic [31:0] data);
    ahb_transfer t;
    t = new();
    t.select = select;
    t.trans = trans;
    t.write = write;
    t.address = address;
    t.size = size;
    t.data = data;
    return t;
  endfunction

  function automatic logic [11:0] match_address(input int tile, input int entry);
    return 12'(256 * tile + 8 * entry);
  endfunction

  function automatic logic [11:0] action_address(input int tile, input int entry);
    return 12'(256 * tile + 8 * entry + 4);
  endfunction

  function automatic logic [11:0] constant_address(input int tile, input int index);
    return 12'(256 * tile + 128 + 4 * index);
  endfunction

  // run settings

  function automatic void read_plusargs(output string test_name, output int seed, output real period_ns,
                                        output real clock_high);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clock_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
  endfunction

  // rises first at first_rise, then once a period
  task automatic clock_wave(ref logic clock, input real first_rise, input real period_ns, input real high_ns);
    #(first_rise);
    forever begin
      clock = 1'b1;
      #(high_ns);
      clock = 1'b0;
      #(period_ns - high_ns);
    end
  endtask

  // checks and measures

  localparam int ERROR_LIMIT = 20;

  function automatic string word_differences(input logic [511:0] expected, input logic [511:0] got);
    string text;
    text = "";
    for (int w = 0; w < 16; w++)
      if (expected[32*w +: 32] !== got[32*w +: 32])
        text = {text, $sformatf(" w%0d:%h/%h", w, expected[32*w +: 32], got[32*w +: 32])};
    return text;
  endfunction

  class pip_coverage;
    int covered[string];
    int missed;

    function new();
      missed = 0;
    endfunction

    function void count(input string name);
      if (covered.exists(name))
        covered[name]++;
      else
        covered[name] = 1;
    endfunction

    function int reached(input string name);
      return covered.exists(name) ? covered[name] : 0;
    endfunction

    function void require(input string name, input int minimum);
      if (reached(name) < minimum) begin
        missed++;
        $display("COVERAGE %s reached %0d times, %0d needed", name, reached(name), minimum);
      end
    endfunction
  endclass

  // packets of the sustained run, in and out
  class pip_throughput;
    longint entry_cycle[$];
    int packets;
    longint first_out;
    longint last_out;
    int latency_min;
    int latency_max;

    function new();
      packets = 0;
      first_out = 0;
      last_out = 0;
      latency_min = 1 << 30;
      latency_max = 0;
    endfunction

    function void enter(input longint cycle);
      entry_cycle.push_back(cycle);
    endfunction

    // a packet out after edge cycle; 0 when none was in flight
    function bit leave(input longint cycle);
      int latency;
      if (entry_cycle.size() == 0)
        return 1'b0;
      latency = int'(cycle + 1 - entry_cycle.pop_front());
      if (packets == 0)
        first_out = cycle;
      last_out = cycle;
      packets++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      return 1'b1;
    endfunction

    function void figures(input string latency_figure);
      $display("FIGURE packets_per_cycle %0.4f", real'(packets) / real'(last_out - first_out + 1));
      $display("FIGURE %s %0d", latency_figure, latency_max);
    endfunction
  endclass

  function automatic void finish_run(input int errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

endpackage
