--- a/tb/rde_model.sv
+++ b/tb/rde_model.sv
@@ -103,6 +103,14 @@
     return merged;
   endfunction
 
+  // out_meta[31] carries the pass-limit flag while MARK_LIMIT applies
+  function automatic bit [31:0] departing_meta(bit [31:0] meta, bit limited, bit mark_limit);
+    bit [31:0] departing = meta;
+    if (mark_limit)
+      departing[31] = limited;
+    return departing;
+  endfunction
+
   // deterministic generator, so that both simulators draw the same traffic
   class rde_random;
     bit [63:0] state;
@@ -154,10 +162,12 @@
     bit [31:0] stage[8];
     bit stage_known[8];
     bit enable;
+    bit mark_limit;
 
     function new();
       version = 0;
       enable = 1'b0;
+      mark_limit = 1'b0;
       for (int i = 0; i < 8; i++) begin
         stage[i] = '0;
         stage_known[i] = 1'b0;
@@ -243,6 +253,7 @@
     function void core_reset();
       version++;
       enable = 1'b0;
+      mark_limit = 1'b0;
       for (int pc = 0; pc < PROGRAM_WORDS; pc++)
         while (program_history[pc].size() > 1)
           void'(program_history[pc].pop_front());
@@ -264,6 +275,7 @@
     function bit write_register(bit [15:0] address, bit [31:0] data);
       if (address == 16'h0000) begin
         enable = data[0];
+        mark_limit = data[1];
       end else if (address >= 16'h0008 && address <= 16'h000f) begin
         stage[address[2:0]] = data;
         stage_known[address[2:0]] = 1'b1;
@@ -290,7 +302,7 @@
     function bit [31:0] read_register(bit [15:0] address, output bit known);
       known = 1'b1;
       if (address == 16'h0000)
-        return {31'b0, enable};
+        return {30'b0, mark_limit, enable};
       if (address >= 16'h0008 && address <= 16'h000f) begin
         known = stage_known[address[2:0]];
         return stage[address[2:0]];
@@ -369,8 +381,10 @@
             outcome.passes = state.passes + 1;
             outcome.limited = !result.finish;
             outcome.unknown_program = result.unknown_program;
+            // outcomes that differ only in the finish flag of the ninth pass are both kept
             foreach (outcomes[i])
-              if (outcomes[i].header == outcome.header && outcomes[i].passes == outcome.passes)
+              if (outcomes[i].header == outcome.header && outcomes[i].passes == outcome.passes
+                  && outcomes[i].limited == outcome.limited)
                 seen = 1'b1;
             if (!seen)
               outcomes.push_back(outcome);
--- a/tb/rde_tb.sv
+++ b/tb/rde_tb.sv
@@ -16,10 +16,19 @@
     bit [31:0] meta;
     longint arrival_order;
     longint accept_cycle;
+    real accept_time;
     longint first_seen_cycle;
     int version_low;
   } flight_t;
 
+  // a CONTROL write at the pins, with a negative ack_time until cfg_ack rises
+  typedef struct {
+    real request_time;
+    real ack_time;
+    bit old_mark;
+    bit new_mark;
+  } control_write_t;
+
   typedef struct {
     bit [5:0] pc;
     header_t bytes;
@@ -106,6 +115,7 @@
   longint cycle = 0;
   rde_model model = new();
   rde_random rng = new(64'd1);
+  rde_random meta_rng = new(64'd2);
 
   // scoreboard
   flight_t flights[int unsigned];
@@ -131,6 +141,12 @@
   longint window_passes = 0;
   int window_peak = 0;
 
+  // MARK_LIMIT since the last core reset, and the departures checked by its value, limit and in_meta[31]
+  control_write_t control_writes[$];
+  real ack_rise_time = -1.0;
+  longint flag_checked[2][2][2] = '{default: '{default: '{default: 0}}};
+  longint flag_either = 0;
+
   // traffic
   packet_t source_queue[$];
   packet_t presented;
@@ -228,6 +244,9 @@
   always @(posedge cfg_clk)
     last_cfg_edge = $realtime;
 
+  always @(posedge cfg_ack)
+    ack_rise_time = $realtime;
+
   // outputs move only on their clock edge or at the assertion of their reset
   always @(in_ready or out_valid or out_meta or out_header) begin
     if (checking && $realtime != last_clk_edge && $realtime != last_rst_fall)
@@ -240,8 +259,12 @@
   end
 
   // scoreboard
+  function automatic int unsigned tag_of(bit [31:0] meta);
+    return meta[30:6];
+  endfunction
+
   task automatic accept_header(header_t header, bit [31:0] meta);
-    int unsigned tag = meta[31:6];
+    int unsigned tag = tag_of(meta);
     flight_t flight;
     if (flights.exists(tag))
       fail($sformatf("tag %0d accepted twice", tag));
@@ -249,6 +272,7 @@
     flight.meta = meta;
     flight.arrival_order = accepted_total;
     flight.accept_cycle = cycle;
+    flight.accept_time = $realtime;
     flight.first_seen_cycle = 0;
     flight.version_low = committed_version;
     flights[tag] = flight;
@@ -270,12 +294,56 @@
     return text;
   endfunction
 
+  function automatic void note_control_write(real ack_time, bit old_mark, bit new_mark);
+    control_write_t write;
+    write.request_time = $realtime;
+    write.ack_time = ack_time;
+    write.old_mark = old_mark;
+    write.new_mark = new_mark;
+    control_writes.push_back(write);
+  endfunction
+
+  // the MARK_LIMIT values that a header may follow. a write takes effect between its request and its
+  // acknowledge, and the flag is taken between the accept and the send.
+  function automatic bit [1:0] mark_choices(real accepted, real sent);
+    bit [1:0] choices = '0;
+    int settled = 0;
+    foreach (control_writes[i]) begin
+      if (control_writes[i].ack_time >= 0.0 && control_writes[i].ack_time < accepted) begin
+        settled = i;
+      end else if (control_writes[i].request_time <= sent) begin
+        choices[control_writes[i].old_mark] = 1'b1;
+        choices[control_writes[i].new_mark] = 1'b1;
+      end
+    end
+    choices[control_writes[settled].new_mark] = 1'b1;
+    return choices;
+  endfunction
+
+  function automatic void check_flag(int unsigned tag, flight_t flight, bit [31:0] meta, bit [1:0] ends);
+    bit [1:0] marks = mark_choices(flight.accept_time, $realtime);
+    bit legal = 1'b0;
+    for (int mark = 0; mark < 2; mark++)
+      for (int limit = 0; limit < 2; limit++)
+        if (marks[mark] && ends[limit] && meta == departing_meta(flight.meta, limit, mark))
+          legal = 1'b1;
+    if (!legal)
+      fail($sformatf("packet %0d left with out_meta %08h, it arrived with %08h (MARK_LIMIT may be %s, pass limit %s)",
+                     tag, meta, flight.meta, marks == 2'b11 ? "0 or 1" : marks[1] ? "1" : "0",
+                     ends == 2'b11 ? "either" : ends[1] ? "reached" : "not reached"));
+    else if (marks == 2'b11)
+      flag_either++;
+    else if (ends != 2'b11)
+      flag_checked[marks[1]][ends[1]][flight.meta[31]]++;
+  endfunction
+
   task automatic depart(header_t header, bit [31:0] meta);
-    int unsigned tag = meta[31:6];
+    int unsigned tag = tag_of(meta);
     flight_t flight;
     outcome_t outcomes[$];
     int match = -1;
     int passes;
+    bit [1:0] ends = '0;
     bit ambiguous = 1'b0;
     bit might_be_limited = 1'b0;
     longint sojourn;
@@ -289,7 +357,7 @@
     end
     flight = flights[tag];
     flights.delete(tag);
-    if (meta != flight.meta)
+    if (meta[30:0] != flight.meta[30:0])
       fail($sformatf("packet %0d left with out_meta %08h, it arrived with %08h", tag, meta, flight.meta));
     model.predict(flight.header, flight.meta[5:0], flight.version_low, model.version, outcomes);
     if (outcomes.size() == 0 || outcomes[0].unknown_program) begin
@@ -308,6 +376,10 @@
     foreach (outcomes[i])
       if (outcomes[i].header == header && (outcomes[i].passes != passes || outcomes[i].limited != outcomes[match].limited))
         ambiguous = 1'b1;
+    foreach (outcomes[i])
+      if (outcomes[i].header == header)
+        ends[outcomes[i].limited] = 1'b1;
+    check_flag(tag, flight, meta, ends);
     if (ambiguous) begin
       ambiguous_count++;
       foreach (outcomes[i])
@@ -345,7 +417,7 @@
   endtask
 
   task automatic note_first_seen(bit [31:0] meta);
-    int unsigned tag = meta[31:6];
+    int unsigned tag = tag_of(meta);
     if (flights.exists(tag) && flights[tag].first_seen_cycle == 0)
       flights[tag].first_seen_cycle = cycle;
   endtask
@@ -489,8 +561,11 @@
     request_data = data;
     reset_during_request = 1'b0;
     if (write) begin
+      bit old_mark = model.mark_limit;
       memory = model.write_register(address, data);
       control_open = address == CONTROL;
+      if (control_open)
+        note_control_write(-1.0, old_mark, model.mark_limit);
     end
     arrivals_at_raise = arrivals;
     departures_at_raise = departures;
@@ -513,6 +588,9 @@
       request_acked = 1'b1;
       if (memory)
         committed_version = model.version;
+      // the acknowledge may have risen in this very time step, before its edge was recorded
+      if (write && address == CONTROL && control_writes[$].ack_time < 0.0)
+        control_writes[$].ack_time = ack_rise_time > control_writes[$].request_time ? ack_rise_time : $realtime;
       control_open = 1'b0;
       arrivals_at_ack = arrivals;
       departures_at_ack = departures;
@@ -639,11 +717,16 @@
     out_held = 1'b0;
     model.core_reset();
     committed_version = model.version;
+    control_writes.delete();
+    note_control_write($realtime, 1'b0, 1'b0);
     if (request_open) begin
       reset_during_request = 1'b1;
       // a request not yet served is served after the reset, on top of the cleared state
-      if (!request_acked && request_write)
+      if (!request_acked && request_write) begin
         void'(model.write_register(request_address, request_data));
+        if (request_address == CONTROL)
+          note_control_write(-1.0, 1'b0, model.mark_limit);
+      end
     end
   endtask
 
@@ -779,7 +862,13 @@
   // configuration
   task automatic set_enable(bit value);
     bit [31:0] data = rng.word();
-    data[0] = value;
+    data[1:0] = {model.mark_limit, value};
+    register_write(CONTROL, data);
+  endtask
+
+  task automatic set_control(bit enable, bit mark_limit);
+    bit [31:0] data = rng.word();
+    data[1:0] = {mark_limit, enable};
     register_write(CONTROL, data);
   endtask
 
@@ -889,7 +978,7 @@
   function automatic packet_t new_packet(bit [5:0] pc, header_t header);
     packet_t packet;
     packet.header = header;
-    packet.meta = {next_tag[25:0], pc};
+    packet.meta = {meta_rng.percent(50), next_tag[24:0], pc};
     next_tag++;
     return packet;
   endfunction
@@ -952,6 +1041,10 @@
       fail($sformatf("%0d headers were never accepted", source_queue.size() + presenting));
     $display("rde_tb: %0d headers accepted, %0d cycles, longest stay %0d cycles, %0d with more than one legal pass count",
              accepted_total, cycle, max_sojourn, ambiguous_count);
+    for (int mark = 0; mark < 2; mark++)
+      $display("rde_tb: MARK_LIMIT %0d, headers checked with in_meta[31] 0 and 1: %0d and %0d finished, %0d and %0d at the pass limit",
+               mark, flag_checked[mark][0][0], flag_checked[mark][0][1], flag_checked[mark][1][0], flag_checked[mark][1][1]);
+    $display("rde_tb: %0d headers left where MARK_LIMIT may be 0 or 1", flag_either);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -978,6 +1071,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     rng = new(64'(seed) * 64'h2545_f491_4f6c_dd1d + 64'd1);
+    meta_rng = new(64'(seed) * 64'hbf58_476d_1ce4_e5b9 + 64'd2);
     for (int i = 0; i <= PASS_LIMIT; i++)
       last_order[i] = -1;
     $display("rde_tb: test %s, seed %0d, clk period %.3f ns, KEY_BYTES %0d", test_name, seed, period_ns, KEY_BYTES);
--- a/tb/rde_tb_tests.svh
+++ b/tb/rde_tb_tests.svh
@@ -73,6 +73,17 @@
     if (scratch.read_register(16'h2000 | 16'd2 << 11 | 16'(way_index(2, key, 32'h0)) << 3 | 16'd4, known) != 32'h1122_3344
         || !known)
       fail("model: action data read back");
+
+    // MARK_LIMIT puts the pass-limit flag in out_meta[31] and leaves bits 30:0
+    if (departing_meta(32'h8000_1234, 1'b0, 1'b1) != 32'h0000_1234 || departing_meta(32'h0000_1234, 1'b1, 1'b1) != 32'h8000_1234
+        || departing_meta(32'h8000_1234, 1'b0, 1'b0) != 32'h8000_1234 || departing_meta(32'h0000_1234, 1'b1, 1'b0) != 32'h0000_1234)
+      fail("model: pass-limit flag in out_meta");
+    void'(scratch.write_register(16'h0000, 32'hffff_fffe));
+    if (scratch.read_register(16'h0000, known) != 32'h2)
+      fail("model: CONTROL read back");
+    scratch.core_reset();
+    if (scratch.read_register(16'h0000, known) != 32'h0)
+      fail("model: CONTROL after a core reset");
     if (errors > 0)
       fatal("the reference model fails its own check");
   endtask
@@ -137,6 +148,7 @@
   task automatic test_registers();
     bit [15:0] unmapped[$] = '{16'h0005, 16'h0006, 16'h0007, 16'h0010, 16'h0018, 16'h00ff, 16'h0808, 16'h0fff, 16'h1200,
                                16'h1e08, 16'h1fff, 16'h4000, 16'h5008, 16'h6000, 16'h8008, 16'ha000, 16'hffff};
+    bit [31:0] control_values[$] = '{32'hffff_ffff, 32'h8000_0005, 32'hffff_fffc, 32'hffff_fffe};
     int entry_ways[$];
     int entry_indexes[$];
     time_limit_ns = 150000.0;
@@ -146,13 +158,15 @@
     check_read(CONTROL);
     check_idle();
 
-    // staging registers, and CONTROL holding only ENABLE
+    // staging registers, and CONTROL holding only ENABLE and MARK_LIMIT
     for (int i = 0; i < 8; i++)
       register_write(STAGE + 16'(i), rng.word());
     for (int i = 0; i < 8; i++)
       check_read(STAGE + 16'(i));
-    register_write(CONTROL, 32'hffff_fffe);
-    check_read(CONTROL);
+    foreach (control_values[n]) begin
+      register_write(CONTROL, control_values[n]);
+      check_read(CONTROL);
+    end
 
     // memories, read back whole
     load_program(0, random_program(6'd0, 1'b1, 6'd0, 1'b1));
@@ -261,23 +275,27 @@
     load_chain(5);
     for (int pc = 1; pc <= 5; pc++)
       make_flow(6'(pc), 70);
-    set_enable(1'b1);
+    set_control(1'b1, 1'b1);
     feed_range(1, 5);
     feed_flow_percent = 60;
     sink_mode = SINK_RANDOM;
     sink_ready_percent = 70;
     feed_on = 1'b1;
 
-    // in mid-traffic; contents survive, valid bits do not
-    repeat (5) begin
+    // in mid-traffic, every other one with MARK_LIMIT set; contents survive, valid bits and CONTROL do not
+    for (int round = 0; round < 5; round++) begin
       wait_cycles(rng.range(60, 300));
       core_reset_pulse(rng.range(1, 12));
+      check_read(CONTROL);
       check_read(program_address(rng.range(1, 5), rng.range(0, 7)));
       pick_reserved(way, index);
       check_read(entry_address(way, index, rng.range(0, 4)));
       check_read(entry_address(way, index, 5));
       check_idle();
-      set_enable(1'b1);
+      if (round % 2 == 0)
+        set_enable(1'b1);
+      else
+        set_control(1'b1, 1'b1);
       revalidate_entries(2);
     end
 
@@ -407,7 +425,9 @@
         begin
           @(posedge cfg_clk);
           if (offset % 2 == 0)
-            set_enable(1'b1);
+            set_control(1'b1, offset % 4 == 0);
+          else if (offset % 4 == 1)
+            check_read(CONTROL);
           else
             check_read(program_address(rng.range(1, 5), rng.range(0, 7)));
         end
@@ -494,7 +514,7 @@
     while (reserved[3][free_index])
       free_index = (free_index + 1) % TABLE_ENTRIES;
     load_entry(3, free_index, {rng.word(), rng.word(), rng.word(), rng.word()}, rng.word(), 1'b1);
-    set_enable(1'b1);
+    set_control(1'b1, 1'b1);
     feed_range(1, 5);
     feed_flow_percent = 60;
     sink_mode = SINK_RANDOM;
@@ -502,19 +522,20 @@
     feed_on = 1'b1;
     wait_cycles(200);
 
-    // an idle port, and a request in the first cfg_clk cycle after the reset ends
+    // an idle port, a request in the first cfg_clk cycle after the reset ends, and MARK_LIMIT kept
     repeat (3) begin
       departed = departures;
       cfg_reset_pulse(rng.range(1, 4));
       check_read(program_address(rng.range(1, 5), rng.range(0, 7)), 1'b1);
+      check_read(CONTROL);
       if (departures == departed)
         fail("no packet left during a register-port reset");
     end
 
     // pulses shorter than a cfg_clk cycle
-    repeat (2) begin
+    for (int pulse = 0; pulse < 2; pulse++) begin
       cfg_reset_glitch();
-      check_read(program_address(rng.range(1, 5), rng.range(0, 7)), 1'b1);
+      check_read(pulse == 0 ? CONTROL : program_address(rng.range(1, 5), rng.range(0, 7)), 1'b1);
     end
 
     // a reset at any point of a request
@@ -810,7 +831,7 @@
     end
     make_flow(PC_HIT_LOOP, 100);
     make_flow(PC_HIT_LOOP, 70);
-    set_enable(1'b1);
+    set_control(1'b1, 1'b1);
     feed_range(8, 9);
     feed_pcs.push_back(PC_LOOP);
     feed_pcs.push_back(PC_HIT_LOOP);
@@ -818,15 +839,27 @@
     sink_mode = SINK_RANDOM;
     sink_ready_percent = 85;
     feed_on = 1'b1;
+
+    // MARK_LIMIT set and cleared while packets flow
     repeat (6) begin
       wait_cycles(rng.range(300, 800));
       check_read(PASS_LIMIT_COUNT);
+      set_control(1'b1, !model.mark_limit);
+      check_read(CONTROL);
     end
     drain(20000);
     check_idle();
     if (limited == 0)
       fail("no packet reached the pass limit");
     $display("rde_tb: %0d of %0d packets left at the pass limit", limited, departures);
+    for (int mark = 0; mark < 2; mark++)
+      for (int limit = 0; limit < 2; limit++)
+        for (int flag = 0; flag < 2; flag++)
+          if (flag_checked[mark][limit][flag] == 0)
+            fail($sformatf("no header that %s with in_meta[31] = %0d left while MARK_LIMIT was %0d",
+                           limit ? "reached the pass limit" : "finished", flag, mark));
+    if (flag_either == 0)
+      fail("no header left across a CONTROL write");
   endtask
 
   // a packet is never held back by younger ones, so its stay with a burst of younger one-pass packets behind it
@@ -840,7 +873,7 @@
       packet_t older = new_packet(6'(passes), rng.header());
       source_queue.push_back(older);
       drain(1000);
-      alone[passes] = sojourn_of[older.meta[31:6]];
+      alone[passes] = sojourn_of[tag_of(older.meta)];
     end
     for (int trial = 0; trial < 32; trial++) begin
       int start = 1 + trial % 16;
@@ -859,9 +892,9 @@
       repeat (8)
         source_queue.push_back(new_packet(6'd1, rng.header()));
       drain(1000);
-      if (sojourn_of[older.meta[31:6]] != alone[passes])
+      if (sojourn_of[tag_of(older.meta)] != alone[passes])
         fail($sformatf("packet %0d with %0d passes stayed %0d cycles behind a burst starting %0d cycles after it, %0d alone",
-                       older.meta[31:6], passes, sojourn_of[older.meta[31:6]], start, alone[passes]));
+                       tag_of(older.meta), passes, sojourn_of[tag_of(older.meta)], start, alone[passes]));
     end
     sojourn_watch = 1'b0;
     sojourn_of.delete();
@@ -963,7 +996,9 @@
       end
       while (running) begin
         int choice = rng.range(0, 99);
-        if (choice < 35) begin
+        if (choice < 8) begin
+          set_control(1'b1, !model.mark_limit);
+        end else if (choice < 35) begin
           check_read(16'(rng.range(1, 4)));
         end else if (choice < 55) begin
           pick_reserved(way, index);
