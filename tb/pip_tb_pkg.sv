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

endpackage
