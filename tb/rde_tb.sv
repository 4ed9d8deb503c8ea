module rde_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rde_pkg::KEY_BYTES;
  import rde_model_pkg::*;

  typedef struct {
    header_t header;
    bit [31:0] meta;
  } packet_t;

  typedef struct {
    header_t header;
    bit [31:0] meta;
    longint arrival_order;
    longint accept_cycle;
    longint first_seen_cycle;
    int version_low;
  } flight_t;

  typedef struct {
    bit [5:0] pc;
    header_t bytes;
    header_t mask;
  } flow_t;

  localparam int SINK_READY = 0;
  localparam int SINK_STALL = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_LAZY = 3;

  localparam bit [15:0] CONTROL = 16'h0000;
  localparam bit [15:0] STATUS = 16'h0001;
  localparam bit [15:0] ARRIVALS = 16'h0002;
  localparam bit [15:0] DEPARTURES = 16'h0003;
  localparam bit [15:0] PASS_LIMIT_COUNT = 16'h0004;
  localparam bit [15:0] STAGE = 16'h0008;

  localparam bit [5:0] PC_LOOP = 6'd10;
  localparam bit [5:0] PC_BRANCH = 6'd12;
  localparam bit [5:0] PC_HIT_LOOP = 6'd13;

  // shortest spacings in edges, from the pipeline: accept to first pick, pick to the next pick of the
  // same packet, and pick to the transfer at the east pins
  localparam int FIRST_ISSUE = 1;
  localparam int PASS_LOOP = 9;
  localparam int ISSUE_TO_DEPARTURE = 8;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [511:0] in_header = '0;
  logic [31:0] in_meta = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [511:0] out_header;
  logic [31:0] out_meta;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  rde dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_header(in_header),
    .in_meta(in_meta),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_header(out_header),
    .out_meta(out_meta),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  real cfg_period_ns = 10.0;
  real time_limit_ns = 100000.0;
  int errors = 0;
  bit checking = 1'b0;
  longint cycle = 0;
  rde_model model = new();
  rde_random rng = new(64'd1);

  // scoreboard
  flight_t flights[int unsigned];
  bit dropped[int unsigned];
  int unsigned next_tag = 1;
  longint accepted_total = 0;
  longint arrivals = 0;
  longint departures = 0;
  longint limited = 0;
  longint ambiguous_count = 0;
  longint limited_uncertain = 0;
  longint last_order[PASS_LIMIT + 1];
  int committed_version = 0;
  int sojourn_limit_per_pass = 0;
  longint max_sojourn = 0;
  bit sojourn_watch = 1'b0;
  longint sojourn_of[int unsigned];
  bit latency_tracking = 1'b0;
  longint latency_max = -1;
  longint latency_min = 1 << 30;
  longint window_from = -1;
  longint window_to = -1;
  longint window_passes = 0;
  int window_peak = 0;

  // traffic
  packet_t source_queue[$];
  packet_t presented;
  bit presenting = 1'b0;
  bit source_taken = 1'b0;
  int source_idle_percent = 0;
  bit feed_on = 1'b0;
  bit [5:0] feed_pcs[$];
  int feed_flow_percent = 50;
  longint generated = 0;
  bit wrap_plan = 1'b0;
  flow_t flows[$];
  int flows_by_pc[64][$];
  bit reserved[TABLE_WAYS][TABLE_ENTRIES];

  // sink
  int sink_mode = SINK_READY;
  int sink_ready_percent = 100;
  int lazy_delay = 0;
  int lazy_wait = 0;
  bit out_held = 1'b0;
  header_t held_header = '0;
  bit [31:0] held_meta = '0;
  bit out_fired = 1'b0;
  bit out_seen_valid = 1'b0;

  // register port
  bit cfg_abort = 1'b0;
  bit request_open = 1'b0;
  bit request_acked = 1'b0;
  bit request_write = 1'b0;
  bit [15:0] request_address = '0;
  bit [31:0] request_data = '0;
  bit control_open = 1'b0;
  bit reset_during_request = 1'b0;
  int ack_hold_cycles = 0;
  int acks_this_request = 0;
  bit ack_previous = 1'b0;
  bit [31:0] rdata_previous = '0;
  longint arrivals_at_raise = 0;
  longint departures_at_raise = 0;
  longint limited_at_raise = 0;
  longint arrivals_at_ack = 0;
  longint departures_at_ack = 0;
  longint limited_at_ack = 0;
  longint status_peak = 0;

  // edge bookkeeping
  real last_clk_edge = -1.0;
  real last_cfg_edge = -1.0;
  real last_rst_fall = -1.0;
  real last_cfg_rst_fall = -1.0;

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic fatal(string message);
    fail(message);
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // clocks
  // clk_stopped holds clk low from its next falling edge, as a chip's clock gate or a PLL that has not locked does
  bit clk_stopped = 1'b0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_stopped)
        clk = ~clk;
    end
  end

  initial begin : register_clock
    #3.3;
    forever begin
      cfg_clk = ~cfg_clk;
      #(cfg_period_ns / 2.0);
    end
  end

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > time_limit_ns)
        fatal($sformatf("watchdog: no verdict after %.0f ns", time_limit_ns));
    end
  end

  always @(posedge clk)
    last_clk_edge = $realtime;

  always @(posedge cfg_clk)
    last_cfg_edge = $realtime;

  // outputs move only on their clock edge or at the assertion of their reset
  always @(in_ready or out_valid or out_meta or out_header) begin
    if (checking && $realtime != last_clk_edge && $realtime != last_rst_fall)
      fail("a packet-link output changed between clk edges");
  end

  always @(cfg_ack) begin
    if (checking && $realtime != last_cfg_edge && $realtime != last_cfg_rst_fall)
      fail("cfg_ack changed between cfg_clk edges");
  end

  // scoreboard
  task automatic accept_header(header_t header, bit [31:0] meta);
    int unsigned tag = meta[31:6];
    flight_t flight;
    if (flights.exists(tag))
      fail($sformatf("tag %0d accepted twice", tag));
    flight.header = header;
    flight.meta = meta;
    flight.arrival_order = accepted_total;
    flight.accept_cycle = cycle;
    flight.first_seen_cycle = 0;
    flight.version_low = committed_version;
    flights[tag] = flight;
    accepted_total++;
    arrivals++;
    if (flights.size() > window_peak)
      window_peak = flights.size();
  endtask

  function automatic string byte_differences(header_t expected, header_t actual);
    string text = "";
    int shown = 0;
    for (int n = 0; n < 64 && shown < 6; n++) begin
      if (expected[8 * n +: 8] != actual[8 * n +: 8]) begin
        text = {text, $sformatf(" byte %0d expected %02h got %02h", n, expected[8 * n +: 8], actual[8 * n +: 8])};
        shown++;
      end
    end
    return text;
  endfunction

  task automatic depart(header_t header, bit [31:0] meta);
    int unsigned tag = meta[31:6];
    flight_t flight;
    outcome_t outcomes[$];
    int match = -1;
    int passes;
    bit ambiguous = 1'b0;
    bit might_be_limited = 1'b0;
    longint sojourn;
    departures++;
    if (!flights.exists(tag)) begin
      if (dropped.exists(tag))
        fail($sformatf("packet %0d was dropped by a core reset but left afterwards", tag));
      else
        fail($sformatf("packet %0d left but was not in flight (duplicate or unknown)", tag));
      return;
    end
    flight = flights[tag];
    flights.delete(tag);
    if (meta != flight.meta)
      fail($sformatf("packet %0d left with out_meta %08h, it arrived with %08h", tag, meta, flight.meta));
    model.predict(flight.header, flight.meta[5:0], flight.version_low, model.version, outcomes);
    if (outcomes.size() == 0 || outcomes[0].unknown_program) begin
      fail($sformatf("packet %0d ran a program word that the bench never wrote", tag));
      return;
    end
    foreach (outcomes[i])
      if (match < 0 && outcomes[i].header == header)
        match = i;
    if (match < 0) begin
      fail($sformatf("packet %0d (pc %0d) left with a wrong header, expected %0d passes:%s", tag, flight.meta[5:0],
                     outcomes[0].passes, byte_differences(outcomes[0].header, header)));
      return;
    end
    passes = outcomes[match].passes;
    foreach (outcomes[i])
      if (outcomes[i].header == header && (outcomes[i].passes != passes || outcomes[i].limited != outcomes[match].limited))
        ambiguous = 1'b1;
    if (ambiguous) begin
      ambiguous_count++;
      foreach (outcomes[i])
        if (outcomes[i].header == header && outcomes[i].limited)
          might_be_limited = 1'b1;
      if (might_be_limited)
        limited_uncertain++;
    end else if (outcomes[match].limited) begin
      limited++;
    end
    if (!ambiguous && flight.arrival_order < last_order[passes])
      fail($sformatf("packet %0d with %0d passes left after a younger packet with as many passes", tag, passes));
    else if (!ambiguous)
      last_order[passes] = flight.arrival_order;
    sojourn = cycle - flight.accept_cycle;
    if (sojourn > max_sojourn)
      max_sojourn = sojourn;
    if (sojourn_watch)
      sojourn_of[tag] = sojourn;
    if (sojourn_limit_per_pass > 0 && sojourn > sojourn_limit_per_pass * passes + 64)
      fail($sformatf("packet %0d with %0d passes took %0d cycles", tag, passes, sojourn));
    if (latency_tracking && passes == 1 && flight.first_seen_cycle > 0) begin
      longint latency = flight.first_seen_cycle - 1 - flight.accept_cycle;
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
    end
    for (int pass = 1; pass <= passes; pass++) begin
      longint earliest = flight.accept_cycle + FIRST_ISSUE + PASS_LOOP * (pass - 1);
      longint latest = cycle - ISSUE_TO_DEPARTURE - PASS_LOOP * (passes - pass);
      if (earliest > window_from && latest <= window_to)
        window_passes++;
    end
  endtask

  task automatic note_first_seen(bit [31:0] meta);
    int unsigned tag = meta[31:6];
    if (flights.exists(tag) && flights[tag].first_seen_cycle == 0)
      flights[tag].first_seen_cycle = cycle;
  endtask

  // packet links, sampled at the edge and driven a quarter period later
  task automatic sample_links();
    bit in_fire = in_valid === 1'b1 && in_ready === 1'b1;
    bit out_fire = out_valid === 1'b1 && out_ready === 1'b1;
    cycle++;
    out_fired = out_fire;
    out_seen_valid = out_valid === 1'b1;
    if (!checking)
      return;
    if (rst_n !== 1'b1) begin
      if (in_ready !== 1'b0)
        fail("in_ready is not low during a core reset");
      if (out_valid !== 1'b0)
        fail("out_valid is not low during a core reset");
      return;
    end
    if ($isunknown(in_ready))
      fail("in_ready is unknown");
    if ($isunknown(out_valid))
      fail("out_valid is unknown");
    if (in_ready === 1'b1 && !model.enable && !control_open)
      fail("in_ready is high while CONTROL.ENABLE is clear");
    if (out_valid === 1'b1 && arrivals == 0)
      fail("out_valid is high but no header was accepted since the core reset");
    if (in_fire) begin
      accept_header(in_header, in_meta);
      source_taken = 1'b1;
    end
    if (out_valid === 1'b1) begin
      if ($isunknown(out_header) || $isunknown(out_meta))
        fail("out_header or out_meta is unknown while out_valid is high");
      if (out_held && (out_header !== held_header || out_meta !== held_meta))
        fail("out_header or out_meta changed before the transfer");
      if (!out_held)
        note_first_seen(out_meta);
      if (out_fire) begin
        depart(out_header, out_meta);
        out_held = 1'b0;
      end else begin
        out_held = 1'b1;
        held_header = out_header;
        held_meta = out_meta;
      end
    end else begin
      if (out_held)
        fail("out_valid fell before the transfer");
      out_held = 1'b0;
    end
  endtask

  task automatic drive_links();
    if (source_taken) begin
      presenting = 1'b0;
      source_taken = 1'b0;
    end
    if (!presenting && source_queue.size() > 0 && !(source_idle_percent > 0 && rng.percent(source_idle_percent))) begin
      presented = source_queue.pop_front();
      presenting = 1'b1;
    end
    in_valid = presenting;
    in_header = presenting ? presented.header : {16{cycle[31:0]}};
    in_meta = presenting ? presented.meta : ~cycle[31:0];
    case (sink_mode)
      SINK_READY: out_ready = 1'b1;
      SINK_STALL: out_ready = 1'b0;
      SINK_RANDOM: out_ready = rng.percent(sink_ready_percent);
      default: begin
        if (out_fired || !out_seen_valid) begin
          out_ready = 1'b0;
          lazy_wait = 0;
          if (out_fired)
            lazy_delay = rng.range(0, 4);
        end else begin
          lazy_wait++;
          out_ready = lazy_wait > lazy_delay;
        end
      end
    endcase
  endtask

  initial begin : links
    forever begin
      @(posedge clk);
      sample_links();
      #(period_ns * 0.25);
      drive_links();
    end
  end

  // register-port handshake
  always @(posedge cfg_clk) begin
    if (checking) begin
      if (cfg_rst_n !== 1'b1) begin
        if (cfg_ack !== 1'b0)
          fail("cfg_ack is not low during a register-port reset");
        ack_previous = 1'b0;
      end else if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else begin
        if (cfg_ack && !ack_previous) begin
          if (!cfg_req)
            fail("cfg_ack rose with no request");
          else if (acks_this_request > 0)
            fail("a second acknowledge for one request");
          acks_this_request++;
        end
        if (!cfg_ack && ack_previous && cfg_req)
          fail("cfg_ack fell while cfg_req was high");
        if (cfg_ack && ack_previous && cfg_rdata !== rdata_previous)
          fail("cfg_rdata changed while cfg_ack was high");
        ack_previous = cfg_ack;
        rdata_previous = cfg_rdata;
      end
    end
  end

  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit completed, input bit aligned = 1'b0);
    int waited = 0;
    bit memory = 1'b0;
    completed = 1'b0;
    rdata = '0;
    if (!aligned)
      @(posedge cfg_clk);
    #(cfg_period_ns * 0.3);
    if (cfg_rst_n !== 1'b1)
      return;
    cfg_abort = 1'b0;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    acks_this_request = 0;
    request_open = 1'b1;
    request_acked = 1'b0;
    request_write = write;
    request_address = address;
    request_data = data;
    reset_during_request = 1'b0;
    if (write) begin
      memory = model.write_register(address, data);
      control_open = address == CONTROL;
    end
    arrivals_at_raise = arrivals;
    departures_at_raise = departures;
    limited_at_raise = limited;
    window_peak = flights.size();
    cfg_req = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (cfg_abort)
        break;
      if (cfg_ack === 1'b1) begin
        completed = 1'b1;
        rdata = cfg_rdata;
        break;
      end
      if (++waited > 200)
        fatal($sformatf("no acknowledge for the access to %04h", address));
    end
    if (completed) begin
      request_acked = 1'b1;
      if (memory)
        committed_version = model.version;
      control_open = 1'b0;
      arrivals_at_ack = arrivals;
      departures_at_ack = departures;
      limited_at_ack = limited;
      repeat (ack_hold_cycles)
        @(posedge cfg_clk);
      #(cfg_period_ns * 0.3);
      if (!cfg_abort) begin
        cfg_req = 1'b0;
        waited = 0;
        forever begin
          @(posedge cfg_clk);
          if (cfg_abort || cfg_ack === 1'b0)
            break;
          if (++waited > 200)
            fatal($sformatf("cfg_ack stayed high after the access to %04h", address));
        end
      end
    end
    request_open = 1'b0;
    control_open = 1'b0;
  endtask

  // one master process serves every access, so that the handshake code exists once
  bit port_go = 1'b0;
  bit port_write = 1'b0;
  bit [15:0] port_address = '0;
  bit [31:0] port_data = '0;
  bit port_aligned = 1'b0;
  bit [31:0] port_rdata = '0;
  bit port_completed = 1'b0;

  initial begin : register_master
    forever begin
      wait (port_go);
      cfg_access(port_write, port_address, port_data, port_rdata, port_completed, port_aligned);
      port_go = 1'b0;
    end
  end

  task automatic port_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit [31:0] rdata, output bit completed, input bit aligned = 1'b0);
    port_write = write;
    port_address = address;
    port_data = data;
    port_aligned = aligned;
    port_go = 1'b1;
    wait (!port_go);
    rdata = port_rdata;
    completed = port_completed;
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit completed;
    port_access(1'b1, address, data, unused, completed);
  endtask

  // counters and STATUS are bounded by what the links did while the request was open
  function automatic void check_dynamic(bit [15:0] address, bit [31:0] data);
    longint low;
    longint high;
    case (address)
      STATUS: begin
        low = 0;
        high = window_peak < 256 ? window_peak : 256;
        if (data > status_peak)
          status_peak = data;
      end
      ARRIVALS: begin
        low = arrivals_at_raise;
        high = arrivals_at_ack;
      end
      DEPARTURES: begin
        low = departures_at_raise;
        high = departures_at_ack;
      end
      default: begin
        low = limited_at_raise;
        high = limited_at_ack + window_peak + limited_uncertain;
      end
    endcase
    if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("register %04h read %0d, expected %0d to %0d", address, data, low, high));
  endfunction

  function automatic bit reset_sensitive(bit [15:0] address);
    return model.is_dynamic(address) || address == CONTROL || address >= 16'h2000 && address <= 16'h3fff && address[2:0] == 3'd5;
  endfunction

  task automatic check_read(bit [15:0] address, input bit aligned = 1'b0);
    bit [31:0] data;
    bit [31:0] expected;
    bit completed;
    bit known;
    port_access(1'b0, address, rng.word(), data, completed, aligned);
    if (!completed || reset_during_request && reset_sensitive(address))
      return;
    if (model.is_dynamic(address)) begin
      check_dynamic(address, data);
    end else begin
      expected = model.read_register(address, known);
      if (known && data !== expected)
        fail($sformatf("register %04h read %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit completed;
    port_access(1'b0, address, rng.word(), data, completed);
  endtask

  // resets
  task automatic flush_for_core_reset();
    foreach (flights[tag])
      dropped[tag] = 1'b1;
    flights.delete();
    arrivals = 0;
    departures = 0;
    limited = 0;
    limited_uncertain = 0;
    for (int i = 0; i <= PASS_LIMIT; i++)
      last_order[i] = -1;
    out_held = 1'b0;
    model.core_reset();
    committed_version = model.version;
    if (request_open) begin
      reset_during_request = 1'b1;
      // a request not yet served is served after the reset, on top of the cleared state
      if (!request_acked && request_write)
        void'(model.write_register(request_address, request_data));
    end
  endtask

  task automatic assert_core_reset();
    last_rst_fall = $realtime;
    rst_n = 1'b0;
    flush_for_core_reset();
    #0.001;
    if (in_ready !== 1'b0)
      fail("in_ready did not fall with rst_n");
    if (out_valid !== 1'b0)
      fail("out_valid did not fall with rst_n");
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int hold_cycles);
    @(posedge clk);
    #(period_ns * 0.6);
    assert_core_reset();
    repeat (hold_cycles)
      @(posedge clk);
    release_core_reset();
    repeat (4)
      @(posedge clk);
  endtask

  task automatic assert_cfg_reset();
    last_cfg_rst_fall = $realtime;
    cfg_rst_n = 1'b0;
    cfg_abort = 1'b1;
    cfg_req = 1'b0;
    #0.001;
    if (cfg_ack !== 1'b0)
      fail("cfg_ack did not fall with cfg_rst_n");
  endtask

  // returns just after the edge at which the reset ends
  task automatic cfg_reset_pulse(int hold_cycles);
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.55);
    assert_cfg_reset();
    repeat (hold_cycles)
      @(posedge cfg_clk);
    #(cfg_period_ns * 0.55);
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
  endtask

  // pulses that span no clock edge of their domain
  task automatic core_reset_glitch();
    @(posedge clk);
    #(period_ns * 0.2);
    assert_core_reset();
    #(period_ns * 0.5);
    rst_n = 1'b1;
    repeat (6)
      @(posedge clk);
  endtask

  task automatic cfg_reset_glitch();
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.2);
    assert_cfg_reset();
    #(cfg_period_ns * 0.5);
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
  endtask

  task automatic start_up();
    for (int way = 0; way < TABLE_WAYS; way++)
      for (int index = 0; index < TABLE_ENTRIES; index++)
        reserved[way][index] = 1'b0;
    #1.0;
    last_rst_fall = $realtime;
    last_cfg_rst_fall = $realtime;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    flush_for_core_reset();
    repeat (2)
      @(posedge cfg_clk);
    checking = 1'b1;
    @(posedge cfg_clk);
    #(cfg_period_ns * 0.55);
    cfg_rst_n = 1'b1;
    release_core_reset();
    repeat (3)
      @(posedge cfg_clk);
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_accepted(longint count, int max_cycles);
    int waited = 0;
    while (accepted_total < count) begin
      @(posedge clk);
      if (++waited > max_cycles)
        fatal($sformatf("only %0d of %0d headers accepted after %0d cycles", accepted_total, count, max_cycles));
    end
  endtask

  task automatic wait_in_flight_empty(int max_cycles);
    int waited = 0;
    while (flights.size() > 0) begin
      @(posedge clk);
      if (++waited > max_cycles)
        fatal($sformatf("%0d packets still in flight after %0d cycles", flights.size(), max_cycles));
    end
  endtask

  task automatic drain(int max_cycles);
    int waited = 0;
    feed_on = 1'b0;
    while (source_queue.size() > 0 || presenting || flights.size() > 0) begin
      @(posedge clk);
      if (++waited > max_cycles)
        fatal($sformatf("drain: %0d packets in flight and %0d waiting to enter after %0d cycles",
                        flights.size(), source_queue.size(), max_cycles));
    end
    wait_cycles(4);
  endtask

  // configuration
  task automatic set_enable(bit value);
    bit [31:0] data = rng.word();
    data[0] = value;
    register_write(CONTROL, data);
  endtask

  task automatic write_stage(int i, bit [31:0] value);
    if (!model.stage_known[i] || model.stage[i] != value)
      register_write(STAGE + 16'(i), value);
  endtask

  function automatic bit [15:0] program_address(int pc, int word);
    return 16'h1000 | 16'(pc) << 3 | 16'(word);
  endfunction

  function automatic bit [15:0] entry_address(int way, int index, int field);
    return 16'h2000 | 16'(way) << 11 | 16'(index) << 3 | 16'(field);
  endfunction

  task automatic load_program(int pc, program_word_t word);
    for (int i = 0; i < 8; i++)
      write_stage(i, word[32 * i +: 32]);
    register_write(program_address(pc, rng.range(0, 7)), rng.word());
  endtask

  task automatic load_entry(int way, int index, key_t key, bit [31:0] action, bit valid);
    bit [31:0] data = rng.word();
    for (int i = 0; i < 4; i++)
      write_stage(i, key[32 * i +: 32]);
    write_stage(4, action);
    data[0] = valid;
    register_write(entry_address(way, index, rng.range(0, 7)), data);
  endtask

  function automatic program_word_t random_program(bit [5:0] hit_pc, bit hit_finish, bit [5:0] miss_pc, bit miss_finish);
    bit [95:0] select;
    bit [27:0] form;
    for (int k = 0; k < 16; k++)
      select[6 * k +: 6] = 6'(rng.range(0, 63));
    for (int j = 0; j < 4; j++)
      form[7 * j +: 7] = {rng.percent(80), 6'(rng.range(0, 63))};
    if (rng.percent(30))
      form[7 * 3 +: 6] = form[7 * 1 +: 6];
    return make_program(select, rng.word(), form, hit_pc, hit_finish, miss_pc, miss_finish);
  endfunction

  // program k runs program k - 1 next and program 1 leaves, so a packet entering at k takes k passes
  task automatic load_chain(int length);
    for (int pc = 1; pc <= length; pc++)
      load_program(pc, random_program(6'(pc - 1), pc == 1, 6'(pc - 1), pc == 1));
  endtask

  task automatic load_specials();
    load_program(PC_LOOP, random_program(PC_LOOP, 1'b0, PC_LOOP, 1'b0));
    load_program(PC_BRANCH, random_program(6'd0, 1'b1, 6'd1, 1'b0));
    load_program(PC_HIT_LOOP, random_program(PC_HIT_LOOP, 1'b0, 6'd0, 1'b1));
  endtask

  task automatic install_key(key_t key, program_word_t word);
    int first = rng.range(0, 3);
    for (int n = 0; n < TABLE_WAYS; n++) begin
      int way = (first + n) % TABLE_WAYS;
      int index = way_index(way, key, seed_of(word));
      entry_record_t entry = model.entry_now(way, index);
      if (entry.valid && entry.key == key)
        return;
      if (!reserved[way][index]) begin
        load_entry(way, index, key, rng.word(), 1'b1);
        reserved[way][index] = 1'b1;
        // the same key in a second way, where the lower way must win
        if (rng.percent(20)) begin
          int other = (way + 1 + rng.range(0, 2)) % TABLE_WAYS;
          int other_index = way_index(other, key, seed_of(word));
          if (!reserved[other][other_index]) begin
            load_entry(other, other_index, key, rng.word(), 1'b1);
            reserved[other][other_index] = 1'b1;
          end
        end
        return;
      end
    end
  endtask

  // a flow fixes the header bytes that its keys read, so that its packets hit where the table was loaded for it
  task automatic make_flow(bit [5:0] pc, int hit_percent);
    flow_t flow;
    header_t header = rng.header();
    bit [5:0] at = pc;
    flow.pc = pc;
    flow.bytes = header;
    flow.mask = '0;
    for (int pass = 0; pass < PASS_LIMIT; pass++) begin
      program_word_t word = model.program_now(at);
      pass_result_t result;
      for (int k = 0; k < KEY_BYTES; k++)
        flow.mask[8 * select_of(word, k) +: 8] = 8'hff;
      if (rng.percent(hit_percent))
        install_key(extract_key(header, word), word);
      result = model.pass_at(header, at, model.version);
      if (result.finish)
        break;
      header = result.header;
      at = result.next_pc;
    end
    flows.push_back(flow);
    flows_by_pc[pc].push_back(flows.size() - 1);
  endtask

  // packets
  function automatic packet_t new_packet(bit [5:0] pc, header_t header);
    packet_t packet;
    packet.header = header;
    packet.meta = {next_tag[25:0], pc};
    next_tag++;
    return packet;
  endfunction

  function automatic packet_t flow_packet(int index);
    header_t header = rng.header();
    return new_packet(flows[index].pc, header & ~flows[index].mask | flows[index].bytes & flows[index].mask);
  endfunction

  function automatic packet_t packet_for(bit [5:0] pc, int flow_percent);
    if (flows_by_pc[pc].size() > 0 && rng.percent(flow_percent))
      return flow_packet(flows_by_pc[pc][rng.range(0, flows_by_pc[pc].size() - 1)]);
    return new_packet(pc, rng.header());
  endfunction

  // two-pass packets around arrivals 32,768 and 65,536, where waiting packets meet arrivals across the half-range and the wrap
  function automatic bit [5:0] wrap_plan_pc(longint index);
    if (index >= 32268 && index < 33268 || index >= 65036 && index < 66036)
      return 6'd2;
    return 6'd1;
  endfunction

  function automatic packet_t traffic_packet();
    bit [5:0] pc = wrap_plan ? wrap_plan_pc(generated) : feed_pcs[rng.range(0, feed_pcs.size() - 1)];
    generated++;
    return packet_for(pc, feed_flow_percent);
  endfunction

  function automatic void feed_range(int low, int high);
    feed_pcs.delete();
    for (int pc = low; pc <= high; pc++)
      feed_pcs.push_back(6'(pc));
  endfunction

  task automatic queue_packets(int count);
    repeat (count)
      source_queue.push_back(traffic_packet());
  endtask

  initial begin : feeder
    forever begin
      @(posedge clk);
      while (feed_on && source_queue.size() < 8)
        source_queue.push_back(traffic_packet());
    end
  end

  // idle engine: counters exact, no context in use
  task automatic check_idle();
    check_read(STATUS);
    check_read(ARRIVALS);
    check_read(DEPARTURES);
    check_read(PASS_LIMIT_COUNT);
  endtask

  task automatic finish_run();
    if (flights.size() > 0)
      fail($sformatf("%0d packets never left", flights.size()));
    if (source_queue.size() > 0 || presenting)
      fail($sformatf("%0d headers were never accepted", source_queue.size() + presenting));
    $display("rde_tb: %0d headers accepted, %0d cycles, longest stay %0d cycles, %0d with more than one legal pass count",
             accepted_total, cycle, max_sojourn, ambiguous_count);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // a pass rate over the edges after window_from up to window_to. a packet's passes are only known when it
  // leaves, so a pass is counted only if every edge that could have issued it lies in the window, and the
  // count waits for the packets that leave up to nine pass loops after the window closes.
  task automatic measure_rate(int length, output real rate);
    window_passes = 0;
    window_from = cycle;
    window_to = cycle + length;
    while (cycle <= window_to + ISSUE_TO_DEPARTURE + PASS_LOOP * (PASS_LIMIT - 1))
      @(posedge clk);
    rate = 100.0 * window_passes / length;
  endtask

  `include "rde_tb_tests.svh"

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) * 64'h2545_f491_4f6c_dd1d + 64'd1);
    for (int i = 0; i <= PASS_LIMIT; i++)
      last_order[i] = -1;
    $display("rde_tb: test %s, seed %0d, clk period %.3f ns, KEY_BYTES %0d", test_name, seed, period_ns, KEY_BYTES);
    check_model();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "collide": test_collide();
      "backpressure": test_backpressure();
      "contexts": test_contexts();
      "pass_limit": test_pass_limit();
      "ready_lists": test_ready_lists();
      "wrap": test_wrap();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
