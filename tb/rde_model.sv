package rde_model_pkg;

  import rde_pkg::KEY_BYTES;

  localparam int PROGRAM_WORDS = 64;
  localparam int TABLE_WAYS = 4;
  localparam int TABLE_ENTRIES = 256;
  localparam int PASS_LIMIT = 9;

  typedef bit [511:0] header_t;
  typedef bit [255:0] program_word_t;
  typedef bit [127:0] key_t;

  typedef struct {
    int version;
    program_word_t word;
  } program_record_t;

  typedef struct {
    int version;
    key_t key;
    bit [31:0] action;
    bit valid;
    bit written;
  } entry_record_t;

  typedef struct {
    header_t header;
    bit [5:0] next_pc;
    bit finish;
    bit hit;
    int way;
    bit unknown_program;
  } pass_result_t;

  typedef struct {
    header_t header;
    int passes;
    bit limited;
    bit unknown_program;
  } outcome_t;

  typedef struct {
    header_t header;
    bit [5:0] pc;
    int passes;
    int low;
  } search_state_t;

  // program word fields
  function automatic bit [5:0] select_of(program_word_t word, int k);
    return word[6 * k +: 6];
  endfunction

  function automatic bit [31:0] seed_of(program_word_t word);
    return word[127:96];
  endfunction

  function automatic bit [6:0] action_form_of(program_word_t word, int j);
    return word[128 + 7 * j +: 7];
  endfunction

  function automatic program_word_t make_program(bit [95:0] select, bit [31:0] seed, bit [27:0] action_form,
                                                 bit [5:0] hit_pc, bit hit_finish, bit [5:0] miss_pc, bit miss_finish);
    program_word_t word = '0;
    word[95:0] = select;
    word[127:96] = seed;
    word[155:128] = action_form;
    word[161:156] = hit_pc;
    word[162] = hit_finish;
    word[168:163] = miss_pc;
    word[169] = miss_finish;
    return word;
  endfunction

  // hash
  function automatic bit [7:0] rotl8(bit [7:0] value, int amount);
    bit [15:0] shifted = {value, value} << (amount % 8);
    return shifted[15:8];
  endfunction

  function automatic bit [7:0] way_index(int way, key_t key, bit [31:0] seed);
    bit [7:0] index = seed[8 * way +: 8];
    for (int k = 0; k < 16; k++)
      index ^= rotl8(key[8 * k +: 8], (k + 3 * way) % 8);
    return index;
  endfunction

  function automatic key_t extract_key(header_t header, program_word_t word);
    key_t key = '0;
    for (int k = 0; k < KEY_BYTES; k++)
      key[8 * k +: 8] = header[8 * select_of(word, k) +: 8];
    return key;
  endfunction

  function automatic header_t merge_action(header_t header, program_word_t word, bit [31:0] action);
    header_t merged = header;
    for (int j = 0; j < 4; j++) begin
      bit [6:0] form = action_form_of(word, j);
      if (form[6])
        merged[8 * form[5:0] +: 8] = action[8 * j +: 8];
    end
    return merged;
  endfunction

  // deterministic generator, so that both simulators draw the same traffic
  class rde_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] word();
      bit [63:0] value = next();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      bit [63:0] value = next();
      return low + int'(value[62:0] % 63'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

    function header_t header();
      header_t value;
      for (int i = 0; i < 8; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

  class rde_model;
    // memories, with one record per commit so that a pass may be evaluated at any version
    int version;
    program_record_t program_history[PROGRAM_WORDS][$];
    entry_record_t entry_history[TABLE_WAYS][TABLE_ENTRIES][$];

    // registers
    bit [31:0] stage[8];
    bit stage_known[8];
    bit enable;

    function new();
      version = 0;
      enable = 1'b0;
      for (int i = 0; i < 8; i++) begin
        stage[i] = '0;
        stage_known[i] = 1'b0;
      end
    endfunction

    function program_word_t staged_word();
      program_word_t word;
      for (int i = 0; i < 8; i++)
        word[32 * i +: 32] = stage[i];
      return word;
    endfunction

    function bit program_known(int pc);
      return program_history[pc].size() > 0;
    endfunction

    function program_word_t program_at(int pc, int at_version, output bit known);
      for (int i = program_history[pc].size() - 1; i >= 0; i--) begin
        if (program_history[pc][i].version <= at_version) begin
          known = 1'b1;
          return program_history[pc][i].word;
        end
      end
      known = 1'b0;
      return '0;
    endfunction

    function program_word_t program_now(int pc);
      bit known;
      return program_at(pc, version, known);
    endfunction

    function entry_record_t entry_at(int way, int index, int at_version);
      entry_record_t none;
      for (int i = entry_history[way][index].size() - 1; i >= 0; i--)
        if (entry_history[way][index][i].version <= at_version)
          return entry_history[way][index][i];
      none.version = 0;
      none.key = '0;
      none.action = '0;
      none.valid = 1'b0;
      none.written = 1'b0;
      return none;
    endfunction

    function entry_record_t entry_now(int way, int index);
      return entry_at(way, index, version);
    endfunction

    // memory commits
    function void commit_program(int pc);
      program_record_t record;
      version++;
      record.version = version;
      record.word = staged_word();
      program_history[pc].push_back(record);
    endfunction

    function void commit_entry(int way, int index, bit valid);
      entry_record_t record;
      version++;
      record.version = version;
      record.key = {stage[3], stage[2], stage[1], stage[0]};
      record.action = stage[4];
      record.valid = valid;
      record.written = 1'b1;
      entry_history[way][index].push_back(record);
    endfunction

    // an interrupted commit that turned out not to have been made
    function void forget_last_program(int pc);
      if (program_history[pc].size() > 0)
        void'(program_history[pc].pop_back());
    endfunction

    function void forget_last_entry(int way, int index);
      if (entry_history[way][index].size() > 0)
        void'(entry_history[way][index].pop_back());
    endfunction

    // a core reset clears the valid bits and drops every packet, so older records are no longer needed
    function void core_reset();
      version++;
      enable = 1'b0;
      for (int pc = 0; pc < PROGRAM_WORDS; pc++)
        while (program_history[pc].size() > 1)
          void'(program_history[pc].pop_front());
      for (int way = 0; way < TABLE_WAYS; way++) begin
        for (int index = 0; index < TABLE_ENTRIES; index++) begin
          while (entry_history[way][index].size() > 1)
            void'(entry_history[way][index].pop_front());
          if (entry_history[way][index].size() > 0 && entry_history[way][index][0].valid) begin
            entry_record_t record = entry_history[way][index][0];
            record.version = version;
            record.valid = 1'b0;
            entry_history[way][index].push_back(record);
          end
        end
      end
    endfunction

    // register port; returns 1 when the access takes an issue slot
    function bit write_register(bit [15:0] address, bit [31:0] data);
      if (address == 16'h0000) begin
        enable = data[0];
      end else if (address >= 16'h0008 && address <= 16'h000f) begin
        stage[address[2:0]] = data;
        stage_known[address[2:0]] = 1'b1;
      end else if (address >= 16'h1000 && address <= 16'h11ff) begin
        commit_program(address[8:3]);
        return 1'b1;
      end else if (address >= 16'h2000 && address <= 16'h3fff) begin
        commit_entry(address[12:11], address[10:3], data[0]);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit is_memory(bit [15:0] address);
      return address >= 16'h1000 && address <= 16'h11ff || address >= 16'h2000 && address <= 16'h3fff;
    endfunction

    // counters and STATUS follow the traffic, so their value is left to the caller
    function bit is_dynamic(bit [15:0] address);
      return address >= 16'h0001 && address <= 16'h0004;
    endfunction

    // expected read data; known is 0 where the memory was never written
    function bit [31:0] read_register(bit [15:0] address, output bit known);
      known = 1'b1;
      if (address == 16'h0000)
        return {31'b0, enable};
      if (address >= 16'h0008 && address <= 16'h000f) begin
        known = stage_known[address[2:0]];
        return stage[address[2:0]];
      end
      if (address >= 16'h1000 && address <= 16'h11ff) begin
        program_word_t word = program_at(address[8:3], version, known);
        return word[32 * address[2:0] +: 32];
      end
      if (address >= 16'h2000 && address <= 16'h3fff) begin
        entry_record_t entry = entry_now(address[12:11], address[10:3]);
        case (address[2:0])
          3'd0, 3'd1, 3'd2, 3'd3: begin
            known = entry.written;
            return entry.key[32 * address[1:0] +: 32];
          end
          3'd4: begin
            known = entry.written;
            return entry.action;
          end
          3'd5: return {31'b0, entry.valid};
          default: return '0;
        endcase
      end
      return '0;
    endfunction

    // one pass
    function pass_result_t pass_at(header_t header, bit [5:0] pc, int at_version);
      pass_result_t result;
      bit known;
      program_word_t word = program_at(pc, at_version, known);
      key_t key = extract_key(header, word);
      result.header = header;
      result.hit = 1'b0;
      result.way = -1;
      result.unknown_program = !known;
      for (int way = 0; way < TABLE_WAYS && !result.hit; way++) begin
        entry_record_t entry = entry_at(way, way_index(way, key, seed_of(word)), at_version);
        if (entry.valid && entry.key == key) begin
          result.hit = 1'b1;
          result.way = way;
          result.header = merge_action(header, word, entry.action);
        end
      end
      result.next_pc = result.hit ? word[161:156] : word[168:163];
      result.finish = result.hit ? word[162] : word[169];
      return result;
    endfunction

    // every departing header the engine may legally send for a packet whose passes ran while the memories
    // went from version low to version high; the passes of one packet see non-decreasing versions
    function void predict(header_t header, bit [5:0] pc, int low, int high, ref outcome_t outcomes[$]);
      search_state_t pending[$];
      search_state_t start;
      outcomes.delete();
      start.header = header;
      start.pc = pc;
      start.passes = 0;
      start.low = low;
      pending.push_back(start);
      while (pending.size() > 0) begin
        search_state_t state = pending.pop_back();
        pass_result_t previous;
        bit have_previous = 1'b0;
        for (int at = state.low; at <= high; at++) begin
          pass_result_t result = pass_at(state.header, state.pc, at);
          if (have_previous && result.header == previous.header && result.next_pc == previous.next_pc
              && result.finish == previous.finish && result.unknown_program == previous.unknown_program)
            continue;
          have_previous = 1'b1;
          previous = result;
          if (result.finish || state.passes + 1 == PASS_LIMIT || result.unknown_program) begin
            outcome_t outcome;
            bit seen = 1'b0;
            outcome.header = result.header;
            outcome.passes = state.passes + 1;
            outcome.limited = !result.finish;
            outcome.unknown_program = result.unknown_program;
            foreach (outcomes[i])
              if (outcomes[i].header == outcome.header && outcomes[i].passes == outcome.passes)
                seen = 1'b1;
            if (!seen)
              outcomes.push_back(outcome);
          end else begin
            search_state_t next;
            next.header = result.header;
            next.pc = result.next_pc;
            next.passes = state.passes + 1;
            next.low = at;
            pending.push_back(next);
          end
        end
      end
    endfunction

    function outcome_t predict_now(header_t header, bit [5:0] pc);
      outcome_t outcomes[$];
      predict(header, pc, version, version, outcomes);
      return outcomes[0];
    endfunction
  endclass

endpackage
