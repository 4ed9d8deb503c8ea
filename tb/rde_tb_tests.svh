  // model self-check, with index values worked out by hand and by an independent script
  task automatic check_model();
    key_t key;
    program_word_t word;
    header_t header;
    header_t merged;
    bit [7:0] expected_single[4] = '{8'h80, 8'h0e, 8'h63, 8'h07};
    bit [7:0] expected_full[4] = '{8'hfe, 8'h19, 8'hea, 8'hec};
    rde_model scratch = new();
    outcome_t outcome;
    bit known;

    if (rotl8(8'b1000_0001, 1) != 8'b0000_0011 || rotl8(8'h81, 6) != 8'h60 || rotl8(8'h5a, 0) != 8'h5a)
      fail("model: rotl8");

    key = '0;
    key[7:0] = 8'h81;
    for (int way = 0; way < 4; way++)
      if (way_index(way, key, 32'h0403_0201) != expected_single[way])
        fail($sformatf("model: way %0d index of a one-byte key", way));

    key = 128'haa55_7f80_01f0_debc_9a78_5634_12ff_003c;
    for (int way = 0; way < 4; way++)
      if (way_index(way, key, 32'ha5c3_3c5a) != expected_full[way])
        fail($sformatf("model: way %0d index of a sixteen-byte key", way));

    // key byte k from header byte 63 - 3k; bytes from KEY_BYTES up read 0
    for (int n = 0; n < 64; n++)
      header[8 * n +: 8] = 8'(n);
    word = '0;
    for (int k = 0; k < 16; k++)
      word[6 * k +: 6] = 6'(63 - 3 * k);
    key = extract_key(header, word);
    for (int k = 0; k < 16; k++)
      if (key[8 * k +: 8] != (k < KEY_BYTES ? 8'(63 - 3 * k) : 8'h00))
        fail($sformatf("model: key byte %0d", k));

    // two enabled bytes on one offset: the higher-numbered one wins
    word[155:128] = {1'b1, 6'd63, 1'b0, 6'd6, 1'b1, 6'd5, 1'b1, 6'd5};
    merged = merge_action(header, word, 32'hddcc_bbaa);
    if (merged[8 * 5 +: 8] != 8'hbb || merged[8 * 6 +: 8] != 8'h06 || merged[8 * 63 +: 8] != 8'hdd
        || merged[8 * 4 +: 8] != 8'h04)
      fail("model: action merge");

    // a two-program chain that misses, and a loop that stops at the pass limit
    begin
      program_word_t programs[3];
      programs[0] = make_program('0, '0, '0, 6'd0, 1'b1, 6'd0, 1'b1);
      programs[1] = make_program('0, '0, '0, 6'd1, 1'b0, 6'd1, 1'b0);
      programs[2] = make_program('0, '0, '0, 6'd3, 1'b0, 6'd3, 1'b0);
      for (int pc = 1; pc <= 3; pc++) begin
        for (int i = 0; i < 8; i++)
          void'(scratch.write_register(16'h0008 + 16'(i), programs[pc - 1][32 * i +: 32]));
        void'(scratch.write_register(16'h1000 | 16'(pc) << 3 | 16'(pc), 32'h0));
      end
    end
    outcome = scratch.predict_now(header, 6'd2);
    if (outcome.passes != 2 || outcome.limited || outcome.header != header)
      fail("model: two-pass chain");
    outcome = scratch.predict_now(header, 6'd3);
    if (outcome.passes != 9 || !outcome.limited)
      fail("model: pass limit");

    // an entry that matches the key of program 1 turns the miss into a hit
    key = extract_key(header, scratch.program_now(1));
    for (int i = 0; i < 4; i++)
      void'(scratch.write_register(16'h0008 + 16'(i), key[32 * i +: 32]));
    void'(scratch.write_register(16'h000c, 32'h1122_3344));
    void'(scratch.write_register(16'h2000 | 16'd2 << 11 | 16'(way_index(2, key, 32'h0)) << 3 | 16'd6, 32'h1));
    outcome = scratch.predict_now(header, 6'd1);
    if (outcome.passes != 1 || outcome.header != header)
      fail("model: a hit with no action byte enabled changes nothing");
    if (scratch.read_register(16'h2000 | 16'd2 << 11 | 16'(way_index(2, key, 32'h0)) << 3 | 16'd4, known) != 32'h1122_3344
        || !known)
      fail("model: action data read back");
    if (errors > 0)
      fatal("the reference model fails its own check");
  endtask

  task automatic test_workload();
    real one_pass_rate;
    real mixed_rate;
    time_limit_ns = 150000.0;
    start_up();
    load_chain(5);
    for (int pc = 1; pc <= 5; pc++)
      repeat (2)
        make_flow(6'(pc), 60);
    set_enable(1'b1);
    feed_flow_percent = 50;
    feed_range(1, 1);
    queue_packets(2400);
    feed_range(1, 5);
    queue_packets(6000);
    wait_accepted(200, 10000);
    measure_rate(2000, one_pass_rate);
    wait_accepted(2700, 10000);
    measure_rate(15000, mixed_rate);
    $display("FIGURE pass_rate_pct %.2f", mixed_rate);
    $display("FIGURE one_pass_rate_pct %.2f", one_pass_rate);
    if (mixed_rate < 99.5)
      fail($sformatf("pass rate %.2f%% with one to five passes, below 99.5%%", mixed_rate));
    if (one_pass_rate < 99.5)
      fail($sformatf("pass rate %.2f%% with one-pass packets, below 99.5%%", one_pass_rate));
    drain(20000);
    check_idle();
  endtask

  task automatic test_latency();
    time_limit_ns = 60000.0;
    start_up();
    load_chain(1);
    repeat (3)
      make_flow(6'd1, 100);
    make_flow(6'd1, 0);
    set_enable(1'b1);
    feed_range(1, 1);
    feed_flow_percent = 75;
    latency_tracking = 1'b1;
    for (int n = 1; n <= 24; n++) begin
      queue_packets(1);
      wait_accepted(n, 200);
      wait_in_flight_empty(200);
      wait_cycles(rng.range(12, 30));
    end
    latency_tracking = 1'b0;
    $display("FIGURE single_pass_latency_cycles %0d", latency_max);
    $display("rde_tb: one-pass latency from %0d to %0d cycles", latency_min, latency_max);
    if (latency_max < 0)
      fail("no latency was measured");
    else if (latency_max > 11)
      fail($sformatf("one-pass latency %0d cycles exceeds the bound of 11", latency_max));
    drain(1000);
    check_idle();
  endtask

  task automatic test_registers();
    bit [15:0] unmapped[$] = '{16'h0005, 16'h0006, 16'h0007, 16'h0010, 16'h0018, 16'h00ff, 16'h0808, 16'h0fff, 16'h1200,
                               16'h1e08, 16'h1fff, 16'h4000, 16'h5008, 16'h6000, 16'h8008, 16'ha000, 16'hffff};
    int entry_ways[$];
    int entry_indexes[$];
    time_limit_ns = 150000.0;
    start_up();

    // reset values
    check_read(CONTROL);
    check_idle();

    // staging registers, and CONTROL holding only ENABLE
    for (int i = 0; i < 8; i++)
      register_write(STAGE + 16'(i), rng.word());
    for (int i = 0; i < 8; i++)
      check_read(STAGE + 16'(i));
    register_write(CONTROL, 32'hffff_fffe);
    check_read(CONTROL);

    // memories, read back whole
    load_program(0, random_program(6'd0, 1'b1, 6'd0, 1'b1));
    load_chain(3);
    load_specials();
    make_flow(6'd3, 100);
    make_flow(PC_BRANCH, 100);
    make_flow(PC_BRANCH, 0);
    for (int n = 0; n < 4; n++) begin
      int way = n;
      int index = n == 0 ? 0 : rng.range(0, 255);
      if (reserved[way][index])
        continue;
      load_entry(way, index, {rng.word(), rng.word(), rng.word(), rng.word()}, rng.word(), rng.percent(50));
      entry_ways.push_back(way);
      entry_indexes.push_back(index);
    end
    for (int pc = 0; pc <= 3; pc++)
      for (int w = 0; w < 8; w++)
        check_read(program_address(pc, w));
    foreach (entry_ways[n])
      for (int field = 0; field < 8; field++)
        check_read(entry_address(entry_ways[n], entry_indexes[n], field));

    // a header waits while ENABLE is clear
    feed_range(1, 3);
    feed_pcs.push_back(PC_BRANCH);
    queue_packets(1);
    wait_cycles(200);
    if (accepted_total != 0)
      fail("a header was accepted before CONTROL.ENABLE was set");

    // read-only and unmapped addresses
    foreach (unmapped[n])
      check_read(unmapped[n]);
    for (bit [15:0] address = STATUS; address <= PASS_LIMIT_COUNT; address++)
      register_write(address, rng.word());
    foreach (unmapped[n])
      register_write(unmapped[n], rng.word());
    for (int i = 0; i < 8; i++)
      check_read(STAGE + 16'(i));
    for (int w = 0; w < 8; w++)
      check_read(program_address(0, w));
    for (int field = 0; field < 8; field++)
      check_read(entry_address(0, 0, field));
    check_read(CONTROL);
    check_idle();

    // ENABLE cleared and set again while packets flow
    set_enable(1'b1);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 85;
    feed_on = 1'b1;
    wait_cycles(400);
    check_read(ARRIVALS);
    check_read(DEPARTURES);
    check_read(STATUS);
    set_enable(1'b0);
    wait_in_flight_empty(3000);
    wait_cycles(100);
    check_idle();
    set_enable(1'b1);
    wait_cycles(400);
    sink_mode = SINK_READY;
    drain(5000);
    check_idle();
  endtask

  task automatic revalidate_entries(int count);
    for (int way = 0; way < TABLE_WAYS && count > 0; way++) begin
      for (int index = 0; index < TABLE_ENTRIES && count > 0; index++) begin
        if (reserved[way][index]) begin
          entry_record_t entry = model.entry_now(way, index);
          if (!entry.valid) begin
            load_entry(way, index, entry.key, entry.action, 1'b1);
            count--;
          end
        end
      end
    end
  endtask

  task automatic pick_reserved(output int way, output int index);
    int ways[$];
    int indexes[$];
    int choice;
    for (int w = 0; w < TABLE_WAYS; w++)
      for (int i = 0; i < TABLE_ENTRIES; i++)
        if (reserved[w][i]) begin
          ways.push_back(w);
          indexes.push_back(i);
        end
    if (ways.size() == 0)
      fatal("no table entry was loaded for the flows");
    choice = rng.range(0, ways.size() - 1);
    way = ways[choice];
    index = indexes[choice];
  endtask

  task automatic test_core_reset();
    int way;
    int index;
    program_word_t word;
    time_limit_ns = 250000.0;
    start_up();
    load_chain(5);
    for (int pc = 1; pc <= 5; pc++)
      make_flow(6'(pc), 70);
    set_enable(1'b1);
    feed_range(1, 5);
    feed_flow_percent = 60;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    feed_on = 1'b1;

    // in mid-traffic; contents survive, valid bits do not
    repeat (5) begin
      wait_cycles(rng.range(60, 300));
      core_reset_pulse(rng.range(1, 12));
      check_read(program_address(rng.range(1, 5), rng.range(0, 7)));
      pick_reserved(way, index);
      check_read(entry_address(way, index, rng.range(0, 4)));
      check_read(entry_address(way, index, 5));
      check_idle();
      set_enable(1'b1);
      revalidate_entries(2);
    end

    // pulses shorter than a cycle, which the port gates must still cover
    repeat (3) begin
      wait_cycles(rng.range(60, 300));
      core_reset_glitch();
      check_idle();
      set_enable(1'b1);
      revalidate_entries(2);
    end

    // a program commit pending at any point of its request
    repeat (4) begin
      word = random_program(6'd2, 1'b0, 6'd2, 1'b0);
      for (int i = 0; i < 8; i++)
        write_stage(i, word[32 * i +: 32]);
      fork
        register_write(program_address(3, rng.range(0, 7)), rng.word());
        begin
          wait (cfg_req === 1'b1);
          #(1.0 * rng.range(0, 50));
          core_reset_pulse(rng.range(1, 8));
        end
      join
      for (int w = 0; w < 8; w++)
        check_read(program_address(3, w));
      set_enable(1'b1);
    end

    // a program read held by a long reset from any cycle of its request, served after it with the stored word.
    // the sweep runs twice because the request reaches the core a cycle earlier or later as the two clocks drift.
    for (int step = 0; step < 80; step++) begin
      int offset = step % 40;
      fork
        check_read(program_address(rng.range(1, 5), rng.range(0, 7)));
        begin
          wait (cfg_req === 1'b1);
          repeat (offset)
            @(posedge clk);
          core_reset_pulse(48);
        end
      join
      set_enable(1'b1);
    end

    // a reset right after the request rises, before the core can see it: served after the reset
    fork
      set_enable(1'b1);
      begin
        wait (cfg_req === 1'b1);
        #(period_ns * 0.3);
        core_reset_pulse(4);
      end
    join
    check_read(CONTROL);
    pick_reserved(way, index);
    begin
      entry_record_t entry = model.entry_now(way, index);
      for (int i = 0; i < 4; i++)
        write_stage(i, entry.key[32 * i +: 32]);
      write_stage(4, entry.action);
    end
    fork
      register_write(entry_address(way, index, rng.range(0, 7)), 32'h1);
      begin
        wait (cfg_req === 1'b1);
        #(period_ns * 0.3);
        core_reset_pulse(4);
      end
    join
    check_read(entry_address(way, index, 5));
    set_enable(1'b1);

    // a reset after the acknowledge while cfg_req is still high: no second acknowledge, no repeated write
    ack_hold_cycles = 4;
    fork
      register_write(entry_address(way, index, rng.range(0, 7)), 32'h1);
      begin
        wait (cfg_req === 1'b1);
        wait (request_acked);
        #(period_ns * 1.3);
        core_reset_pulse(3);
      end
    join
    check_read(entry_address(way, index, 5));
    fork
      set_enable(1'b1);
      begin
        wait (cfg_req === 1'b1);
        wait (request_acked);
        #(period_ns * 0.7);
        core_reset_pulse(3);
      end
    join
    check_read(CONTROL);
    fork
      check_read(program_address(2, rng.range(0, 7)));
      begin
        wait (cfg_req === 1'b1);
        wait (request_acked);
        #(period_ns * 2.1);
        core_reset_pulse(2);
      end
    join
    ack_hold_cycles = 0;

    // staging registers kept through a reset between the staging writes
    word = random_program(6'd1, 1'b0, 6'd1, 1'b0);
    for (int i = 0; i < 4; i++)
      register_write(STAGE + 16'(i), word[32 * i +: 32]);
    core_reset_pulse(5);
    for (int i = 4; i < 8; i++)
      register_write(STAGE + 16'(i), word[32 * i +: 32]);
    for (int i = 0; i < 8; i++)
      check_read(STAGE + 16'(i));
    register_write(program_address(2, rng.range(0, 7)), rng.word());
    for (int w = 0; w < 8; w++)
      check_read(program_address(2, w));

    // an access and a header in the first cycles after the reset ends, with the end swept across the request
    for (int offset = 0; offset < 11; offset++) begin
      @(posedge clk);
      #(period_ns * 0.6);
      assert_core_reset();
      fork
        begin
          @(posedge cfg_clk);
          if (offset % 2 == 0)
            set_enable(1'b1);
          else
            check_read(program_address(rng.range(1, 5), rng.range(0, 7)));
        end
        begin
          @(posedge cfg_clk);
          repeat (6 + offset)
            @(posedge clk);
          #(period_ns * 0.6);
          rst_n = 1'b1;
        end
      join
      check_read(CONTROL);
      set_enable(1'b1);
      wait_accepted(accepted_total + 1, 2000);
    end

    // a reset held while out_ready is low from before the reset until after it ends
    sink_mode = SINK_STALL;
    wait_cycles(300);
    if (!out_held)
      fail("the engine held no packet at the east link after 300 stalled cycles");
    core_reset_pulse(6);
    wait_cycles(40);
    sink_mode = SINK_READY;
    set_enable(1'b1);
    wait_cycles(300);
    drain(10000);
    check_idle();
  endtask

  task automatic resolve_stage(int i, bit [31:0] old_value);
    bit [31:0] data;
    read_register(STAGE + 16'(i), data);
    if (data == old_value)
      model.stage[i] = old_value;
    else if (data != model.stage[i])
      fail($sformatf("STAGE%0d reads %08h after an interrupted write, neither old %08h nor new %08h", i, data, old_value, model.stage[i]));
  endtask

  task automatic resolve_program(int pc, program_word_t old_value, int records_before);
    program_word_t word;
    for (int w = 0; w < 8; w++) begin
      bit [31:0] data;
      read_register(program_address(pc, w), data);
      word[32 * w +: 32] = data;
    end
    if (word == model.program_now(pc))
      return;
    if (word == old_value && model.program_history[pc].size() > records_before)
      model.forget_last_program(pc);
    else
      fail($sformatf("program word %0d after an interrupted commit is neither the old nor the new word", pc));
    committed_version = model.version;
  endtask

  task automatic resolve_entry(int way, int index, entry_record_t old_value, int records_before);
    bit [31:0] data[6];
    entry_record_t now = model.entry_now(way, index);
    bit is_now;
    bit is_before;
    for (int field = 0; field < 6; field++)
      read_register(entry_address(way, index, field), data[field]);
    is_now = {data[3], data[2], data[1], data[0]} == now.key && data[4] == now.action && data[5] == {31'b0, now.valid};
    is_before = {data[3], data[2], data[1], data[0]} == old_value.key && data[4] == old_value.action && data[5] == {31'b0, old_value.valid};
    if (!is_now) begin
      if (is_before && model.entry_history[way][index].size() > records_before)
        model.forget_last_entry(way, index);
      else
        fail($sformatf("entry %0d/%0d after an interrupted commit is neither the old nor the new entry", way, index));
    end
    committed_version = model.version;
  endtask

  task automatic test_cfg_reset();
    longint departed;
    int free_index;
    time_limit_ns = 250000.0;
    start_up();
    load_chain(5);
    for (int pc = 1; pc <= 5; pc++)
      make_flow(6'(pc), 60);
    load_program(40, random_program(6'd1, 1'b1, 6'd1, 1'b1));
    free_index = rng.range(0, 255);
    while (reserved[3][free_index])
      free_index = (free_index + 1) % TABLE_ENTRIES;
    load_entry(3, free_index, {rng.word(), rng.word(), rng.word(), rng.word()}, rng.word(), 1'b1);
    set_enable(1'b1);
    feed_range(1, 5);
    feed_flow_percent = 60;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    feed_on = 1'b1;
    wait_cycles(200);

    // an idle port, and a request in the first cfg_clk cycle after the reset ends
    repeat (3) begin
      departed = departures;
      cfg_reset_pulse(rng.range(1, 4));
      check_read(program_address(rng.range(1, 5), rng.range(0, 7)), 1'b1);
      if (departures == departed)
        fail("no packet left during a register-port reset");
    end

    // pulses shorter than a cfg_clk cycle
    repeat (2) begin
      cfg_reset_glitch();
      check_read(program_address(rng.range(1, 5), rng.range(0, 7)), 1'b1);
    end

    // a reset at any point of a request
    for (int round = 0; round < 16; round++) begin
      int kind = round % 4;
      int stage_index = rng.range(0, 7);
      bit [31:0] stage_before = model.stage[stage_index];
      program_word_t program_before = model.program_now(40);
      int program_records = model.program_history[40].size();
      entry_record_t entry_before = model.entry_now(3, free_index);
      int entry_records = model.entry_history[3][free_index].size();
      program_word_t word = random_program(6'd1, 1'b1, 6'd1, 1'b1);
      bit [31:0] commit_data = rng.word();
      if (kind == 1)
        for (int i = 0; i < 8; i++)
          write_stage(i, word[32 * i +: 32]);
      if (kind == 3) begin
        for (int i = 0; i < 5; i++)
          write_stage(i, rng.word());
        entry_before = model.entry_now(3, free_index);
      end
      stage_before = model.stage[stage_index];
      departed = departures;
      fork
        case (kind)
          0: register_write(STAGE + 16'(stage_index), rng.word());
          1: register_write(program_address(40, rng.range(0, 7)), rng.word());
          2: check_read(program_address(rng.range(1, 5), rng.range(0, 7)));
          default: register_write(entry_address(3, free_index, rng.range(0, 7)), commit_data);
        endcase
        begin
          wait (cfg_req === 1'b1);
          #(1.0 * rng.range(0, 60));
          cfg_reset_pulse(rng.range(1, 3));
        end
      join
      check_read(program_address(rng.range(1, 5), rng.range(0, 7)), 1'b1);
      if (departures == departed)
        fail("no packet left during a register-port reset");
      case (kind)
        0: resolve_stage(stage_index, stage_before);
        1: resolve_program(40, program_before, program_records);
        3: resolve_entry(3, free_index, entry_before, entry_records);
        default: ;
      endcase
    end

    // a reset after the acknowledge with cfg_req high, and one while cfg_ack falls
    ack_hold_cycles = 3;
    fork
      check_read(program_address(1, rng.range(0, 7)));
      begin
        wait (cfg_req === 1'b1);
        wait (request_acked);
        #2.0;
        cfg_reset_pulse(2);
      end
    join
    ack_hold_cycles = 0;
    check_read(STAGE + 16'(rng.range(0, 7)), 1'b1);
    fork
      check_read(program_address(2, rng.range(0, 7)));
      begin
        wait (cfg_req === 1'b1);
        wait (request_acked);
        wait (cfg_req === 1'b0);
        #(1.0 * rng.range(0, 15));
        cfg_reset_pulse(2);
      end
    join
    check_read(CONTROL, 1'b1);

    // a reset with the core clock stopped, and a request raised in the first cfg_clk cycle after it,
    // before the clock runs again. from the fourth round a core reset is given with the clock stopped
    // too, as at a power-up whose core clock starts last.
    drain(10000);
    for (int round = 0; round < 6; round++) begin
      clk_stopped = 1'b1;
      repeat (2)
        @(posedge cfg_clk);
      if (round >= 3) begin
        assert_core_reset();
        #(1.0 * rng.range(2, 30));
        rst_n = 1'b1;
      end
      cfg_reset_pulse(rng.range(0, 3));
      fork
        if (round % 2 == 0)
          check_read(CONTROL, 1'b1);
        else
          check_read(program_address(rng.range(1, 5), rng.range(0, 7)), 1'b1);
        begin
          repeat (rng.range(1, 20))
            @(posedge cfg_clk);
          #(1.0 * rng.range(0, 9));
          clk_stopped = 1'b0;
        end
      join
      if (round >= 3) begin
        set_enable(1'b1);
        revalidate_entries(1000);
      end
      queue_packets(20);
      drain(2000);
    end

    // staging registers and memories kept
    for (int i = 0; i < 8; i++)
      check_read(STAGE + 16'(i));
    for (int w = 0; w < 8; w++)
      check_read(program_address(40, w));
    drain(10000);
    check_idle();
  endtask

  task automatic test_collide();
    bit [95:0] select;
    bit [95:0] permuted;
    bit [31:0] seed_value;
    program_word_t old_word;
    program_word_t new_word;
    header_t headers[2];
    key_t keys[2];
    int slot;
    time_limit_ns = 250000.0;
    start_up();

    // keys come from bytes 0 to 31 and actions write bytes 32 to 63, so every pass of a packet looks up one key
    for (int k = 0; k < 16; k++) begin
      select[6 * k +: 6] = 6'(rng.range(0, 31));
      permuted[6 * (15 - k) +: 6] = select[6 * k +: 6];
    end
    seed_value = rng.word();
    load_program(1, make_program(select, seed_value, high_actions(), 6'd0, 1'b1, 6'd0, 1'b1));
    load_program(2, make_program(select, seed_value, high_actions(), 6'd1, 1'b0, 6'd1, 1'b0));
    load_program(3, make_program(select, seed_value, high_actions(), 6'd2, 1'b0, 6'd2, 1'b0));
    old_word = make_program(select, seed_value, high_actions(), 6'd1, 1'b0, 6'd0, 1'b1);
    new_word = make_program(permuted, rng.word(), high_actions(), 6'd0, 1'b1, 6'd2, 1'b0);
    load_program(4, old_word);

    // two keys that share one entry of way 1
    headers[0] = rng.header();
    keys[0] = extract_key(headers[0], model.program_now(1));
    slot = way_index(1, keys[0], seed_value);
    do begin
      headers[1] = rng.header();
      keys[1] = extract_key(headers[1], model.program_now(1));
    end while (way_index(1, keys[1], seed_value) != slot || keys[1] == keys[0]);
    reserved[1][slot] = 1'b1;
    for (int n = 0; n < 2; n++) begin
      install_key(extract_key(headers[n], new_word), new_word);
      for (int pc = 1; pc <= 4; pc++) begin
        flow_t flow;
        flow.pc = 6'(pc);
        flow.bytes = headers[n];
        flow.mask = '0;
        flow.mask[255:0] = '1;
        flows.push_back(flow);
        flows_by_pc[pc].push_back(flows.size() - 1);
      end
    end
    load_entry(1, slot, keys[0], rng.word(), 1'b1);
    set_enable(1'b1);
    feed_range(1, 4);
    feed_flow_percent = 85;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 90;
    feed_on = 1'b1;

    // rewrites of the entry and of program 4 while their packets are in flight
    for (int round = 0; round < 30; round++) begin
      if (round % 3 == 2)
        load_program(4, round % 2 ? old_word : new_word);
      else
        load_entry(1, slot, keys[rng.range(0, 1)], rng.word(), rng.percent(85));
      if (rng.percent(40))
        check_read(entry_address(1, slot, rng.range(0, 7)));
      if (rng.percent(20))
        check_read(program_address(4, rng.range(0, 7)));
      wait_cycles(rng.range(0, 120));
    end
    drain(10000);
    for (int field = 0; field < 8; field++)
      check_read(entry_address(1, slot, field));
    for (int w = 0; w < 8; w++)
      check_read(program_address(4, w));
    check_idle();
  endtask

  function automatic bit [27:0] high_actions();
    bit [27:0] form;
    for (int j = 0; j < 4; j++)
      form[7 * j +: 7] = {rng.percent(85), 6'(rng.range(32, 63))};
    return form;
  endfunction

  task automatic test_backpressure();
    time_limit_ns = 250000.0;
    start_up();
    load_chain(5);
    for (int pc = 1; pc <= 5; pc++)
      make_flow(6'(pc), 60);
    set_enable(1'b1);
    feed_range(1, 5);
    feed_on = 1'b1;

    // long stalls with traffic queued behind them
    repeat (4) begin
      sink_mode = SINK_STALL;
      wait_cycles(rng.range(300, 700));
      if (!out_held)
        fail("no packet waited at the east link during a long stall");
      sink_mode = SINK_READY;
      wait_cycles(rng.range(100, 300));
    end

    // a sink that raises out_ready only after it sees out_valid
    sink_mode = SINK_LAZY;
    wait_cycles(2000);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 15;
    wait_cycles(1000);
    source_idle_percent = 50;
    sink_mode = SINK_LAZY;
    wait_cycles(1000);
    drain(20000);
    check_idle();
  endtask

  task automatic test_contexts();
    bit polling = 1'b1;
    time_limit_ns = 250000.0;
    start_up();
    load_chain(9);
    load_specials();
    for (int pc = 5; pc <= 9; pc++)
      make_flow(6'(pc), 40);
    make_flow(PC_LOOP, 40);
    set_enable(1'b1);
    feed_range(5, 9);
    feed_pcs.push_back(PC_LOOP);
    feed_on = 1'b1;
    fork
      while (polling)
        check_read(STATUS);
      begin
        repeat (12) begin
          sink_mode = SINK_STALL;
          wait_cycles(rng.range(100, 400));
          sink_mode = SINK_RANDOM;
          sink_ready_percent = 30;
          wait_cycles(rng.range(50, 300));
        end
        polling = 1'b0;
      end
    join
    sink_mode = SINK_READY;
    drain(20000);
    stall_fill();
    slot_fill();
    $display("FIGURE peak_contexts_in_use %0d", status_peak);
    check_idle();
  endtask

  // a stalled sink parks packets only once the egress holds every credit, so up to ten one-pass packets go
  // ahead of nine-pass ones and the stall is held until the engine settles. every other round ends in a
  // core reset with those contexts in use.
  task automatic stall_fill();
    for (int lead = 0; lead <= 10; lead++) begin
      sink_mode = SINK_STALL;
      repeat (lead)
        source_queue.push_back(packet_for(6'd1, 0));
      repeat (12)
        source_queue.push_back(packet_for(PC_LOOP, 40));
      wait_cycles(150);
      check_read(STATUS);
      if (lead % 2 == 1) begin
        core_reset_pulse(rng.range(1, 6));
        check_idle();
        set_enable(1'b1);
        revalidate_entries(4);
      end
      sink_mode = SINK_READY;
      drain(5000);
    end
  endtask

  // a register-port commit takes the slot of a pass, so a park in that cycle joins its list with no pop.
  // commits of one unchanged entry, one slot each, run back to back while multi-pass packets circulate
  // and the sink is stalled and released around them.
  task automatic slot_fill();
    bit running = 1'b1;
    int way;
    int index;
    entry_record_t entry;
    pick_reserved(way, index);
    entry = model.entry_now(way, index);
    feed_range(2, 9);
    feed_pcs.push_back(PC_LOOP);
    feed_on = 1'b1;
    fork
      begin
        repeat (80)
          load_entry(way, index, entry.key, entry.action, 1'b1);
        running = 1'b0;
      end
      while (running) begin
        sink_mode = SINK_STALL;
        wait_cycles(rng.range(5, 80));
        sink_mode = SINK_READY;
        wait_cycles(rng.range(5, 80));
      end
    join
    sink_mode = SINK_READY;
    drain(10000);
    check_read(entry_address(way, index, 5));
  endtask

  task automatic test_pass_limit();
    time_limit_ns = 200000.0;
    start_up();
    load_chain(9);
    load_specials();
    repeat (2) begin
      make_flow(6'd9, 50);
      make_flow(PC_LOOP, 50);
    end
    make_flow(PC_HIT_LOOP, 100);
    make_flow(PC_HIT_LOOP, 70);
    set_enable(1'b1);
    feed_range(8, 9);
    feed_pcs.push_back(PC_LOOP);
    feed_pcs.push_back(PC_HIT_LOOP);
    feed_flow_percent = 70;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 85;
    feed_on = 1'b1;
    repeat (6) begin
      wait_cycles(rng.range(300, 800));
      check_read(PASS_LIMIT_COUNT);
    end
    drain(20000);
    check_idle();
    if (limited == 0)
      fail("no packet reached the pass limit");
    $display("rde_tb: %0d of %0d packets left at the pass limit", limited, departures);
  endtask

  // a packet is never held back by younger ones, so its stay with a burst of younger one-pass packets behind it
  // equals its stay alone, wherever the burst starts and whatever the packet's timestamp
  task automatic check_older_first();
    longint alone[int];
    sink_mode = SINK_READY;
    drain(10000);
    sojourn_watch = 1'b1;
    for (int passes = 2; passes <= 3; passes++) begin
      packet_t older = new_packet(6'(passes), rng.header());
      source_queue.push_back(older);
      drain(1000);
      alone[passes] = sojourn_of[older.meta[31:6]];
    end
    for (int trial = 0; trial < 32; trial++) begin
      int start = 1 + trial % 16;
      int passes = 2 + trial % 2;
      int stamp_low = (5 * trial + 8 * (trial / 16)) % 16;
      packet_t older;
      while (arrivals % 16 != stamp_low) begin
        source_queue.push_back(new_packet(6'd1, rng.header()));
        wait_accepted(accepted_total + 1, 200);
      end
      drain(1000);
      older = new_packet(6'(passes), rng.header());
      source_queue.push_back(older);
      wait_accepted(accepted_total + 1, 200);
      wait_cycles(start);
      repeat (8)
        source_queue.push_back(new_packet(6'd1, rng.header()));
      drain(1000);
      if (sojourn_of[older.meta[31:6]] != alone[passes])
        fail($sformatf("packet %0d with %0d passes stayed %0d cycles behind a burst starting %0d cycles after it, %0d alone",
                       older.meta[31:6], passes, sojourn_of[older.meta[31:6]], start, alone[passes]));
    end
    sojourn_watch = 1'b0;
    sojourn_of.delete();
  endtask

  task automatic test_ready_lists();
    time_limit_ns = 200000.0;
    start_up();
    load_chain(9);
    for (int pc = 2; pc <= 9; pc++)
      make_flow(6'(pc), 40);
    set_enable(1'b1);
    feed_flow_percent = 40;
    for (int burst = 0; burst < 40; burst++) begin
      int style = burst % 4;
      feed_pcs.delete();
      feed_pcs.push_back(6'(rng.range(2, 9)));
      if (style == 2)
        feed_pcs.push_back(6'(rng.range(2, 9)));
      if (style == 3)
        feed_range(1, 9);
      sink_mode = style == 1 ? SINK_STALL : style == 3 ? SINK_LAZY : SINK_READY;
      queue_packets(rng.range(1, 48));
      if (style == 1) begin
        wait_cycles(rng.range(20, 200));
        sink_mode = SINK_READY;
      end
      // most bursts start on an empty engine, the others on the tail of the last one
      if (rng.percent(70)) begin
        drain(5000);
        wait_cycles(rng.range(0, 20));
      end else begin
        wait_cycles(rng.range(0, 30));
      end
    end
    check_older_first();
    drain(10000);
    check_idle();
  endtask

  task automatic test_wrap();
    time_limit_ns = 400000.0;
    start_up();
    load_chain(2);
    make_flow(6'd1, 100);
    make_flow(6'd2, 100);
    make_flow(6'd2, 50);
    set_enable(1'b1);
    sojourn_limit_per_pass = 40;
    wrap_plan = 1'b1;
    feed_flow_percent = 30;
    sink_mode = SINK_READY;
    feed_on = 1'b1;
    wait_accepted(66536, 80000);
    drain(2000);
    check_idle();
  endtask

  task automatic test_random();
    bit running = 1'b1;
    int way;
    int index;
    time_limit_ns = 250000.0;
    start_up();
    load_chain(5);
    load_specials();
    for (int pc = 1; pc <= 5; pc++)
      make_flow(6'(pc), 60);
    make_flow(PC_LOOP, 50);
    make_flow(PC_BRANCH, 100);
    make_flow(PC_HIT_LOOP, 80);
    set_enable(1'b1);
    feed_range(1, 5);
    feed_pcs.push_back(PC_LOOP);
    feed_pcs.push_back(PC_BRANCH);
    feed_pcs.push_back(PC_HIT_LOOP);
    feed_flow_percent = 60;
    feed_on = 1'b1;
    fork
      begin
        repeat (24) begin
          source_idle_percent = rng.percent(50) ? 0 : rng.range(5, 60);
          case (rng.range(0, 3))
            0: sink_mode = SINK_READY;
            1: begin
              sink_mode = SINK_RANDOM;
              sink_ready_percent = rng.range(20, 95);
            end
            2: sink_mode = SINK_LAZY;
            default: begin
              sink_mode = SINK_STALL;
              wait_cycles(rng.range(20, 250));
              sink_mode = SINK_READY;
            end
          endcase
          wait_cycles(rng.range(200, 600));
        end
        running = 1'b0;
      end
      while (running) begin
        int choice = rng.range(0, 99);
        if (choice < 35) begin
          check_read(16'(rng.range(1, 4)));
        end else if (choice < 55) begin
          pick_reserved(way, index);
          check_read(entry_address(way, index, rng.range(0, 7)));
        end else if (choice < 65) begin
          check_read(program_address(rng.range(1, 5), rng.range(0, 7)));
        end else if (choice < 80) begin
          entry_record_t entry;
          pick_reserved(way, index);
          entry = model.entry_now(way, index);
          load_entry(way, index, entry.key, rng.word(), rng.percent(90));
        end else if (choice < 90) begin
          load_program(PC_BRANCH, random_program(6'd0, 1'b1, 6'd1, 1'b0));
        end else if (choice < 95) begin
          check_read(STAGE + 16'(rng.range(0, 7)));
        end else begin
          set_enable(1'b0);
          wait_cycles(rng.range(0, 100));
          set_enable(1'b1);
        end
      end
    join
    sink_mode = SINK_READY;
    source_idle_percent = 0;
    drain(20000);
    check_idle();
  endtask
