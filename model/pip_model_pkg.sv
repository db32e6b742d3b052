package pip_model_pkg;

  localparam int ALU_SLOTS = pip_pkg::ALU_SLOTS;

  // tile reset release, in edges with rst_n sampled high
  localparam int TILE_INSTR_RELEASE = 1;
  localparam int TILE_CONTEXT_RELEASE = 2;

  // array reset release, in edges with core_rst_n sampled high
  localparam int ARRAY_INSTR_RELEASE = 3;
  localparam int ARRAY_CONTEXT_RELEASE = 4;

  localparam int ARRAY_LATENCY = 45;
  localparam int HISTORY = 64;

  typedef struct packed {
    logic [15:0][15:0] match_word;
    logic [15:0][7:0] action;
    logic [7:0][31:0] constant;
    logic staged;
    logic [3:0] staged_entry;
    logic [15:0] staged_match;
  } pip_tables_t;

  typedef struct packed {
    logic [511:0] data;
    logic [9:0] tag;
    logic request;
    logic [127:0] key;
    logic [7:0] condition;
    logic [7:0] commit;
    logic [4:0] match_count;
    logic [4:0] winner;
  } pip_stage_result_t;

  typedef struct packed {
    logic [511:0] data;
    logic [9:0] tag;
  } pip_candidate_t;

  typedef struct packed {
    logic [7:0] pointer;
    logic [511:0] data;
    logic [9:0] tag;
  } pip_output_t;

  // acceptable values, each kept once
  class pip_choices #(type T = logic);
    static function void add(ref T values[$], input T value);
      foreach (values[i])
        if (values[i] == value)
          return;
      values.push_back(value);
    endfunction

    // keep only the observed value if it is one of them
    static function bit narrow(ref T values[$], input T observed);
      foreach (values[i])
        if (values[i] == observed) begin
          values.delete();
          values.push_back(observed);
          return 1'b1;
        end
      return 1'b0;
    endfunction
  endclass

  // edges with the reset released, counted up to 8
  function automatic int pip_released_edges(input logic rst_n, input int edges);
    if (!rst_n)
      return 0;
    return edges < 8 ? edges + 1 : edges;
  endfunction

  // one stage

  function automatic logic [31:0] pip_word(input logic [511:0] data, input logic [3:0] index);
    return data[32*index +: 32];
  endfunction

  function automatic logic [511:0] pip_set_word(input logic [511:0] data, input logic [3:0] index,
                                                input logic [31:0] value);
    logic [511:0] result;
    result = data;
    result[32*index +: 32] = value;
    return result;
  endfunction

  function automatic logic [31:0] pip_select(input logic [511:0] data, input logic [7:0][31:0] constant,
                                             input logic [4:0] select);
    if (select[4])
      return constant[select[2:0]];
    return pip_word(data, select[3:0]);
  endfunction

  function automatic logic [31:0] pip_alu(input logic [2:0] operation, input logic [31:0] a, input logic [31:0] b);
    case (operation)
      3'd0: return a + b;
      3'd1: return a - b;
      3'd2: return a & b;
      3'd3: return a | b;
      3'd4: return a ^ b;
      3'd5: return {31'd0, a == b};
      3'd6: return {31'd0, a < b};
      default: return {31'd0, $signed(a) < $signed(b)};
    endcase
  endfunction

  function automatic logic [31:0] pip_rotate_right(input logic [31:0] value, input logic [4:0] amount);
    logic [63:0] doubled;
    doubled = {value, value} >> amount;
    return doubled[31:0];
  endfunction

  function automatic logic [127:0] pip_key(input logic [511:0] data, input logic [255:0] instr);
    logic [127:0] key;
    for (int k = 0; k < 4; k++)
      key[32*k +: 32] = pip_word(data, instr[164 + 4*k +: 4]);
    return key;
  endfunction

  function automatic logic pip_request(input logic instr_valid, input logic [255:0] instr);
    return instr_valid & instr[180];
  endfunction

  function automatic logic [9:0] pip_tag(input logic instr_valid, input logic [255:0] instr);
    if (!instr_valid)
      return '0;
    return {instr[190] & instr[180], instr[189:186], instr[185] & instr[180], instr[184:181]};
  endfunction

  function automatic logic [511:0] pip_merge_response(input logic [511:0] data, input logic [9:0] tag,
                                                      input logic response_valid, input logic [63:0] response);
    logic [511:0] result;
    result = data;
    if (response_valid && tag[4])
      result = pip_set_word(result, tag[3:0], response[31:0]);
    if (response_valid && tag[9])
      result = pip_set_word(result, tag[8:5], response[63:32]);
    return result;
  endfunction

  function automatic pip_stage_result_t pip_stage(
      input logic [511:0] data,
      input logic [9:0] tag_in,
      input logic instr_valid,
      input logic [255:0] instr,
      input logic [7:0][31:0] constant,
      input logic [15:0][15:0] match_word,
      input logic [15:0][7:0] action,
      input logic response_valid,
      input logic [63:0] response);
    pip_stage_result_t result;
    logic [7:0] flag;
    logic [7:0][31:0] value;
    logic [7:0][3:0] destination;
    logic [7:0] commit;
    logic [7:0] condition;
    logic [511:0] merged;
    int count;
    int winner;

    // execute
    flag = '0;
    value = '0;
    destination = '0;
    for (int s = 0; s < ALU_SLOTS; s++) begin
      logic [15:0] field;
      logic [31:0] a;
      logic [31:0] b;
      field = instr[16*s +: 16];
      a = pip_word(data, field[6:3]);
      b = pip_select(data, constant, field[11:7]);
      value[s] = pip_alu(field[2:0], a, b);
      flag[s] = (field[2:0] < 3'd5) ? (value[s] != 0) : value[s][0];
      destination[s] = field[15:12];
    end
    for (int u = 0; u < 2; u++) begin
      logic [17:0] field;
      logic [31:0] mask;
      field = instr[128 + 18*u +: 18];
      mask = pip_select(data, constant, field[13:9]);
      value[6+u] = pip_rotate_right(pip_word(data, field[3:0]), field[8:4]) & mask;
      flag[6+u] = value[6+u] != 0;
      destination[6+u] = field[17:14];
    end
    for (int c = 0; c < 8; c++)
      condition[c] = flag[instr[96 + 4*c +: 3]] ^ instr[96 + 4*c + 3];

    // branch table
    commit = '0;
    count = 0;
    winner = 16;
    for (int e = 0; e < 16; e++) begin
      if (((condition ^ match_word[e][15:8]) & match_word[e][7:0]) == 8'd0) begin
        if (winner == 16) begin
          winner = e;
          commit = action[e];
        end
        count++;
      end
    end
    if (!instr_valid)
      commit = '0;
    for (int s = ALU_SLOTS; s < 6; s++)
      commit[s] = 1'b0;

    // merge
    merged = data;
    for (int s = 0; s < ALU_SLOTS; s++)
      if (commit[s])
        merged = pip_set_word(merged, destination[s], value[s]);
    for (int u = 0; u < 2; u++)
      if (commit[6+u])
        merged = pip_set_word(merged, destination[6+u], value[6+u]);
    merged = pip_merge_response(merged, tag_in, response_valid, response);

    result.data = merged;
    result.tag = pip_tag(instr_valid, instr);
    result.request = pip_request(instr_valid, instr);
    result.key = pip_key(data, instr);
    result.condition = condition;
    result.commit = commit;
    result.match_count = 5'(count);
    result.winner = 5'(winner);
    return result;
  endfunction

  // configuration word write, word address as at the tile port
  function automatic pip_tables_t pip_table_write(input pip_tables_t tables, input logic [5:0] address,
                                                  input logic [31:0] data);
    pip_tables_t result;
    logic [3:0] entry;
    result = tables;
    entry = address[4:1];
    if (address < 6'd32) begin
      if (!address[0]) begin
        result.staged = 1'b1;
        result.staged_entry = entry;
        result.staged_match = data[15:0];
      end else begin
        if (tables.staged && tables.staged_entry == entry) begin
          result.match_word[entry] = tables.staged_match;
          result.staged = 1'b0;
        end
        result.action[entry] = data[7:0];
      end
    end else if (address < 6'd40) begin
      result.constant[address[2:0]] = data;
    end
    return result;
  endfunction

  // lookup engine
  function automatic logic [63:0] pip_engine_response(input logic [127:0] key, input int tile);
    logic [63:0] hash;
    hash = 64'h9E37_79B9_7F4A_7C15 ^ 64'(tile);
    for (int k = 0; k < 4; k++) begin
      hash = (hash ^ 64'(key[32*k +: 32])) * 64'hBF58_476D_1CE4_E5B9;
      hash = hash ^ (hash >> 29);
    end
    return hash;
  endfunction

  // tile with its cycle timing

  typedef struct packed {
    logic valid;
    logic [7:0] pointer;
    logic [511:0] data;
    logic [9:0] tag;
    logic instr_valid;
    logic [255:0] instr;
    logic [7:0][31:0] constant;
    logic [15:0][15:0] match_word;
    logic [15:0][7:0] action;
    logic response_valid;
    logic [63:0] response;
  } pip_tile_slot_t;

  class pip_tile_model;
    pip_tables_t tables;
    logic write_valid;
    logic [5:0] write_address;
    logic [31:0] write_data;
    logic instr_valid_q;
    logic [255:0] instr_q;
    pip_tile_slot_t slot[4];
    int high_edges;

    // expected outputs after the last edge
    logic out_valid;
    logic out_known;
    pip_output_t out_expected[$];
    logic request_valid;
    logic key_known;
    logic [127:0] key_expected[$];

    // the packet that left at the last edge
    logic result_valid;
    pip_stage_result_t result;
    pip_tile_slot_t result_slot;

    function new();
      tables = '0;
      write_valid = 1'b0;
      write_address = '0;
      write_data = '0;
      instr_valid_q = 1'b0;
      instr_q = '0;
      for (int s = 0; s < 4; s++)
        slot[s] = '0;
      high_edges = 0;
      out_valid = 1'b0;
      out_known = 1'b0;
      request_valid = 1'b0;
      key_known = 1'b0;
      result_valid = 1'b0;
      result = '0;
      result_slot = '0;
    endfunction

    // one core edge, with the inputs sampled at it
    function void clock(
        input logic rst_n,
        input logic ctx_valid,
        input logic [7:0] ctx_pointer,
        input logic [511:0] ctx_data,
        input logic [9:0] ctx_tag,
        input logic instr_valid,
        input logic [255:0] instr,
        input logic cfg_we,
        input logic [5:0] cfg_addr,
        input logic [31:0] cfg_wdata,
        input logic rsp_valid,
        input logic [63:0] rsp_data);
      pip_stage_result_t leaving;
      pip_output_t loaded;
      logic request;
      logic [127:0] key;

      high_edges = pip_released_edges(rst_n, high_edges);

      if (slot[3].valid)
        leaving = pip_stage(slot[3].data, slot[3].tag, slot[3].instr_valid, slot[3].instr, slot[3].constant,
                            slot[3].match_word, slot[3].action, slot[3].response_valid, slot[3].response);
      else
        leaving = '0;
      loaded = {slot[3].pointer, leaving.data, leaving.tag};
      request = slot[0].valid & pip_request(slot[0].instr_valid, slot[0].instr);
      key = pip_key(slot[0].data, slot[0].instr);
      result_valid = 1'b0;

      // the data registers may still take the packets of the first reset edge, as their load enables are the
      // valid bits from before it
      if (!rst_n) begin
        out_valid = 1'b0;
        request_valid = 1'b0;
        if (slot[3].valid && out_known)
          out_expected.push_back(loaded);
        if (request && key_known)
          key_expected.push_back(key);
        tables = '0;
        write_valid = 1'b0;
        instr_valid_q = 1'b0;
        for (int s = 0; s < 4; s++)
          slot[s].valid = 1'b0;
        return;
      end

      // output stage
      out_valid = slot[3].valid;
      if (slot[3].valid) begin
        out_known = 1'b1;
        out_expected.delete();
        out_expected.push_back(loaded);
        result_valid = 1'b1;
        result = leaving;
        result_slot = slot[3];
      end
      request_valid = request;
      if (request) begin
        key_known = 1'b1;
        key_expected.delete();
        key_expected.push_back(key);
      end

      // action stage reads the entries, operand stage the constants
      slot[3] = slot[2];
      if (slot[2].valid) begin
        slot[3].match_word = tables.match_word;
        slot[3].action = tables.action;
        slot[3].response_valid = rsp_valid;
        slot[3].response = rsp_data;
      end
      slot[2] = slot[1];
      slot[1] = slot[0];
      if (slot[0].valid)
        slot[1].constant = tables.constant;

      // input stage
      slot[0].valid = ctx_valid && high_edges >= TILE_CONTEXT_RELEASE;
      if (slot[0].valid) begin
        slot[0].pointer = ctx_pointer;
        slot[0].data = ctx_data;
        slot[0].tag = ctx_tag;
        slot[0].instr_valid = instr_valid_q;
        slot[0].instr = instr_q;
      end
      instr_valid_q = instr_valid && high_edges >= TILE_INSTR_RELEASE;
      if (instr_valid)
        instr_q = instr;

      // configuration port, applied one edge after it is sampled
      if (write_valid)
        tables = pip_table_write(tables, write_address, write_data);
      write_valid = cfg_we;
      write_address = cfg_addr;
      write_data = cfg_wdata;
    endfunction

    // compare, and hold on to the value seen
    function bit check_output(input pip_output_t observed);
      if (!out_known)
        return 1'b1;
      return pip_choices#(pip_output_t)::narrow(out_expected, observed);
    endfunction

    function bit check_key(input logic [127:0] observed);
      if (!key_known)
        return 1'b1;
      return pip_choices#(logic [127:0])::narrow(key_expected, observed);
    endfunction
  endclass

  // array with its cycle timing

  typedef struct packed {
    pip_tables_t tables;
    longint earliest;
    longint latest;
    int id;
  } pip_version_t;

  class pip_array_packet;
    longint entry_edge;
    logic [7:0] pointer;
    pip_candidate_t candidate[$];
    bit request_seen;
  endclass

  // a handle test stands alone, as the simulator has evaluated "flag && handle != null" wrongly
  function automatic bit present(input pip_array_packet p);
    bit result;
    result = p != null;
    return result;
  endfunction

  class pip_array_tile;
    pip_version_t version[$];
    pip_array_packet key_packet;
    logic [255:0] key_instr;
    logic [127:0] key_expected[$];
    logic key_known;
  endclass

  // a configuration write reaches its tile at an edge that the pins do not show. Each write is a table version
  // that may be in use from the edge its transfer is taken and must be in use a few edges after its OKAY; a
  // packet is evaluated with every version possible at its read edges, and the keys seen at the pins narrow
  // the candidates.
  class pip_array_model;
    int land_margin;
    int candidate_limit;
    longint edge_count;
    int high_edges;
    logic [7:0] instr_valid_history[HISTORY];
    logic [2047:0] instr_history[HISTORY];
    logic [7:0] response_valid_history[HISTORY];
    logic [511:0] response_history[HISTORY];
    pip_array_tile tile[8];
    pip_array_packet packet[$];
    int next_id;

    logic out_valid;
    logic out_known;
    pip_output_t out_expected[$];
    logic [7:0] request_valid;
    int largest_candidate_set;
    int winner_count[8][17];

    function new();
      land_margin = 6;
      candidate_limit = 256;
      edge_count = 0;
      high_edges = 0;
      next_id = 1;
      out_valid = 1'b0;
      out_known = 1'b0;
      request_valid = '0;
      largest_candidate_set = 1;
      for (int t = 0; t < 8; t++)
        for (int e = 0; e < 17; e++)
          winner_count[t][e] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        instr_valid_history[h] = '0;
        instr_history[h] = '0;
        response_valid_history[h] = '0;
        response_history[h] = '0;
      end
      for (int t = 0; t < 8; t++) begin
        pip_version_t initial_version;
        tile[t] = new();
        initial_version.tables = '0;
        initial_version.earliest = -1000;
        initial_version.latest = -1000;
        initial_version.id = 0;
        tile[t].version.push_back(initial_version);
        tile[t].key_known = 1'b0;
        tile[t].key_packet = null;
        tile[t].key_instr = '0;
      end
    endfunction

    // table versions

    function int write_start(input int tile_index, input logic [5:0] address, input logic [31:0] data);
      pip_version_t next;
      next.tables = pip_table_write(tile[tile_index].version[$].tables, address, data);
      next.earliest = edge_count;
      next.latest = -1;
      next.id = next_id;
      next_id++;
      tile[tile_index].version.push_back(next);
      return next.id;
    endfunction

    // writes are serial, so an OKAY also settles every earlier write still open
    function void write_done(input int id, input bit okay);
      for (int t = 0; t < 8; t++) begin
        int last;
        last = tile[t].version.size() - 1;
        if (!okay && tile[t].version[last].id == id && last > 0) begin
          tile[t].version.delete(last);
          continue;
        end
        if (okay)
          foreach (tile[t].version[v])
            if (tile[t].version[v].latest < 0 && tile[t].version[v].id <= id)
              tile[t].version[v].latest = edge_count + land_margin;
      end
    endfunction

    function void core_reset();
      for (int t = 0; t < 8; t++) begin
        pip_version_t cleared;
        cleared.tables = '0;
        cleared.earliest = edge_count;
        cleared.latest = edge_count;
        cleared.id = 0;
        tile[t].version.push_back(cleared);
        while (tile[t].version.size() > 32)
          tile[t].version.delete(0);
      end
    endfunction

    // versions that may be in use in the cycle before edge read_edge
    function void versions_at(input int tile_index, input longint read_edge, output pip_version_t result[$]);
      int count;
      result.delete();
      count = tile[tile_index].version.size();
      for (int v = 0; v < count; v++) begin
        bit possible;
        possible = tile[tile_index].version[v].earliest <= read_edge - 1;
        for (int w = v + 1; w < count; w++)
          if (tile[tile_index].version[w].latest >= 0 && tile[tile_index].version[w].latest <= read_edge - 1)
            possible = 1'b0;
        if (possible)
          result.push_back(tile[tile_index].version[v]);
      end
    endfunction

    function void prune_versions();
      for (int t = 0; t < 8; t++)
        while (tile[t].version.size() > 1 && tile[t].version[1].latest >= 0
               && tile[t].version[1].latest < edge_count - 2 * ARRAY_LATENCY)
          tile[t].version.delete(0);
    endfunction

    // tile stage's instruction for a packet that entered at entry_edge
    function void instruction(input longint entry_edge, input int stage, output logic instr_valid,
                              output logic [255:0] instr);
      longint instr_edge;
      instr_edge = entry_edge + 5 * stage - 1;
      instr_valid = instr_valid_history[instr_edge % HISTORY][stage];
      instr = instr_history[instr_edge % HISTORY][256*stage +: 256];
    endfunction

    // one stage of one packet, over every candidate and version
    function void evaluate_stage(input pip_array_packet p, input int stage);
      pip_candidate_t next[$];
      pip_version_t constant_version[$];
      pip_version_t entry_version[$];
      longint response_edge;
      logic instr_valid;
      logic [255:0] instr;
      logic response_valid;
      logic [63:0] response;

      instruction(p.entry_edge, stage, instr_valid, instr);
      response_edge = p.entry_edge + 5 * stage + 3;
      if (stage == 0) begin
        response_valid = 1'b0;
        response = '0;
      end else begin
        response_valid = response_valid_history[response_edge % HISTORY][stage-1];
        response = response_history[response_edge % HISTORY][64*(stage-1) +: 64];
      end
      versions_at(stage, p.entry_edge + 5 * stage + 2, constant_version);
      versions_at(stage, p.entry_edge + 5 * stage + 4, entry_version);

      foreach (p.candidate[c])
        foreach (constant_version[i])
          foreach (entry_version[j]) begin
            pip_stage_result_t r;
            pip_candidate_t n;
            r = pip_stage(p.candidate[c].data, p.candidate[c].tag, instr_valid, instr,
                          constant_version[i].tables.constant, entry_version[j].tables.match_word,
                          entry_version[j].tables.action, response_valid, response);
            n.data = r.data;
            n.tag = r.tag;
            if (c == 0 && i == 0 && j == 0 && instr_valid)
              winner_count[stage][r.winner]++;
            if (next.size() < candidate_limit)
              pip_choices#(pip_candidate_t)::add(next, n);
          end
      p.candidate = next;
      if (next.size() > largest_candidate_set)
        largest_candidate_set = next.size();
    endfunction

    // the key launch of stage i, the output of stage i-1 first
    function void launch(input pip_array_packet p, input int stage, input bit in_reset);
      logic instr_valid;
      logic [255:0] instr;

      if (stage > 0)
        evaluate_stage(p, stage - 1);
      instruction(p.entry_edge, stage, instr_valid, instr);
      if (!pip_request(instr_valid, instr))
        return;

      if (in_reset) begin
        if (tile[stage].key_known)
          foreach (p.candidate[c])
            tile[stage].key_expected.push_back(pip_key(p.candidate[c].data, instr));
        return;
      end
      request_valid[stage] = 1'b1;
      tile[stage].key_known = 1'b1;
      tile[stage].key_packet = p;
      tile[stage].key_instr = instr;
      tile[stage].key_expected.delete();
      foreach (p.candidate[c])
        pip_choices#(logic [127:0])::add(tile[stage].key_expected, pip_key(p.candidate[c].data, instr));
    endfunction

    function void egress(input pip_array_packet p, input bit in_reset);
      longint response_edge;
      logic response_valid;
      logic [63:0] response;

      evaluate_stage(p, 7);
      response_edge = p.entry_edge + ARRAY_LATENCY - 2;
      response_valid = response_valid_history[response_edge % HISTORY][7];
      response = response_history[response_edge % HISTORY][448 +: 64];
      if (!in_reset) begin
        out_valid = 1'b1;
        out_known = 1'b1;
        out_expected.delete();
      end else if (!out_known) begin
        return;
      end
      foreach (p.candidate[c]) begin
        pip_output_t o;
        o.pointer = p.pointer;
        o.data = pip_merge_response(p.candidate[c].data, p.candidate[c].tag, response_valid, response);
        o.tag = '0;
        pip_choices#(pip_output_t)::add(out_expected, o);
      end
    endfunction

    // one core edge, with the pins sampled at it
    function void clock(
        input logic core_rst_n,
        input logic ctx_valid,
        input logic [7:0] ctx_pointer,
        input logic [511:0] ctx_data,
        input logic [7:0] instr_valid,
        input logic [2047:0] instr,
        input logic [7:0] rsp_valid,
        input logic [511:0] rsp_data);
      bit in_reset;
      pip_array_packet remaining[$];

      edge_count++;
      instr_valid_history[edge_count % HISTORY] = instr_valid;
      instr_history[edge_count % HISTORY] = instr;
      response_valid_history[edge_count % HISTORY] = rsp_valid;
      response_history[edge_count % HISTORY] = rsp_data;

      if (!core_rst_n && high_edges != 0)
        core_reset();
      high_edges = pip_released_edges(core_rst_n, high_edges);
      in_reset = high_edges < ARRAY_INSTR_RELEASE;

      out_valid = 1'b0;
      request_valid = '0;
      foreach (packet[n]) begin
        pip_array_packet p;
        longint age;
        p = packet[n];
        age = edge_count - p.entry_edge;
        if (age >= 3 && age <= 38 && (age - 3) % 5 == 0)
          launch(p, int'((age - 3) / 5), in_reset);
        if (age == ARRAY_LATENCY - 1)
          egress(p, in_reset);
        else if (!in_reset)
          remaining.push_back(p);
      end
      packet = remaining;

      if (ctx_valid && high_edges >= ARRAY_CONTEXT_RELEASE) begin
        pip_array_packet p;
        pip_candidate_t first;
        p = new();
        p.entry_edge = edge_count;
        p.pointer = ctx_pointer;
        first.data = ctx_data;
        first.tag = '0;
        p.candidate.push_back(first);
        packet.push_back(p);
      end
      prune_versions();
    endfunction

    function bit check_output(input logic [7:0] pointer, input logic [511:0] data);
      pip_output_t observed;
      if (!out_known)
        return 1'b1;
      observed.pointer = pointer;
      observed.data = data;
      observed.tag = '0;
      return pip_choices#(pip_output_t)::narrow(out_expected, observed);
    endfunction

    // a key seen at the pins also narrows its packet's candidates
    function bit check_key(input int stage, input logic [127:0] observed, input bit launched);
      if (!tile[stage].key_known)
        return 1'b1;
      if (!pip_choices#(logic [127:0])::narrow(tile[stage].key_expected, observed))
        return 1'b0;
      if (launched && present(tile[stage].key_packet)) begin
        pip_candidate_t kept[$];
        foreach (tile[stage].key_packet.candidate[c])
          if (pip_key(tile[stage].key_packet.candidate[c].data, tile[stage].key_instr) == observed)
            kept.push_back(tile[stage].key_packet.candidate[c]);
        tile[stage].key_packet.candidate = kept;
        tile[stage].key_packet = null;
      end
      return 1'b1;
    endfunction

    function bit out_expected_has(input logic [7:0] pointer);
      foreach (out_expected[i])
        if (out_expected[i].pointer == pointer)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

endpackage
