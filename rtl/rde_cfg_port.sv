module rde_cfg_port
  import rde_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_reset,
  input  logic cfg_gate_n,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic clk,
  input  logic reset,
  input  logic port_reset,
  input  logic port_reset_done,
  input  logic test_enable,
  output logic enable,
  output logic [255:0] stage,
  output logic access_request,
  input  logic access_grant,
  output logic access_write,
  output logic [15:0] access_address,
  output logic access_valid_bit,
  input  logic access_done,
  input  logic [31:0] access_read_data,
  input  logic [8:0] contexts_in_use,
  input  logic accepted,
  input  logic departed,
  input  logic pass_limit
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_REQUEST,
    STATE_FLIGHT
  } access_state_t;

  logic request_capture;
  logic write_capture;
  logic [15:0] address_capture;
  logic [31:0] data_capture;
  logic request_level;
  logic request_start;
  logic port_open;
  logic held_clk;
  logic held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic acknowledge_sync;
  logic acknowledge_register;
  logic [31:0] rdata_register;

  logic request_sync;
  logic request_low_seen;
  logic acknowledge_level;
  logic [31:0] read_data;
  access_state_t state;
  access_state_t state_next;
  logic token_in_flight;
  logic access_start;
  logic access_clk;
  logic [31:0] access_data;
  logic program_hit;
  logic table_hit;
  logic stage_hit;
  logic slot_access;
  logic register_serve;
  logic [2:0] stage_index;
  logic [31:0] register_read;
  logic [7:0] stage_load;
  logic [7:0] stage_clk;
  logic [31:0] arrivals;
  logic [31:0] departures;
  logic [31:0] pass_limit_count;

  // port capture, cfg_clk
  always_ff @(posedge cfg_clk) begin
    request_capture <= cfg_req;
    write_capture <= cfg_write;
    address_capture <= cfg_addr;
    data_capture <= cfg_wdata;
  end

  // request held for the core
  // a new request waits until the core has dropped its acknowledge, and until
  // the core side has left the register-port reset: with clk stopped or slow
  // that side leaves it after this one, and would otherwise see a request that
  // came after the reset as one from before it
  rde_sync u_open_sync (
    .clk(cfg_clk),
    .data_in(port_reset_done),
    .data_out(port_open)
  );

  assign request_start = !request_level & !acknowledge_register & request_capture & !acknowledge_sync & port_open;

  rde_clock_gate u_held_gate (
    .clk(cfg_clk),
    .enable(request_start),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= write_capture;
    held_address <= address_capture;
    held_data <= data_capture;
  end

  rde_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .data_in(acknowledge_level),
    .data_out(acknowledge_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_level <= 1'b0;
      acknowledge_register <= 1'b0;
      rdata_register <= '0;
    end else begin
      if (request_start)
        request_level <= 1'b1;
      else if (acknowledge_sync)
        request_level <= 1'b0;

      if (request_level & acknowledge_sync)
        acknowledge_register <= 1'b1;
      else if (!request_capture)
        acknowledge_register <= 1'b0;

      if (request_level & acknowledge_sync)
        rdata_register <= read_data;
    end
  end

  assign cfg_ack = acknowledge_register & cfg_gate_n;
  assign cfg_rdata = rdata_register;

  // request crossing into clk
  rde_sync u_request_sync (
    .clk(clk),
    .data_in(request_level),
    .data_out(request_sync)
  );

  // the cfg_clk side resets later than this side, so a request that was up
  // when port_reset came can still be seen after it ends. nothing is served
  // until the request level has been low once.
  always_ff @(posedge clk) begin
    if (port_reset)
      request_low_seen <= 1'b0;
    else if (!request_sync)
      request_low_seen <= 1'b1;
  end

  assign access_start = (state == STATE_IDLE) & request_sync & request_low_seen & !acknowledge_level
                      & !token_in_flight & !reset & !port_reset;

  rde_clock_gate u_access_gate (
    .clk(clk),
    .enable(access_start),
    .test_enable(test_enable),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_data <= held_data;
  end

  assign access_valid_bit = access_data[0];

  // address decode
  assign program_hit = access_address[15:9] == ADDR_PROGRAM[15:9];
  assign table_hit = access_address[15:13] == ADDR_TABLE[15:13];
  assign stage_hit = access_address[15:3] == ADDR_STAGE[15:3];
  assign stage_index = access_address[2:0];
  assign slot_access = program_hit | table_hit;
  assign register_serve = (state == STATE_DECODE) & !slot_access & !reset & !port_reset;

  always_comb begin
    register_read = '0;
    if (stage_hit) begin
      register_read = stage[32*stage_index +: 32];
    end else begin
      case (access_address)
        ADDR_CONTROL: register_read = {31'b0, enable};
        ADDR_STATUS: register_read = {23'b0, contexts_in_use};
        ADDR_ARRIVALS: register_read = arrivals;
        ADDR_DEPARTURES: register_read = departures;
        ADDR_PASS_LIMIT: register_read = pass_limit_count;
        default: register_read = '0;
      endcase
    end
  end

  // access sequence
  // a token that has acted reports access_done even while a core reset clears
  // the pipeline, so the flight ends only once that reset is over. a token
  // lost in the reset is requested again, and a commit that wrote before the
  // reset without reporting writes the same staged word again.
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (access_start)
          state_next = STATE_DECODE;
      end
      STATE_DECODE: begin
        if (!reset)
          state_next = slot_access ? STATE_REQUEST : STATE_IDLE;
      end
      STATE_REQUEST: begin
        if (access_request & access_grant & !reset)
          state_next = STATE_FLIGHT;
      end
      default: begin
        if (access_done)
          state_next = STATE_IDLE;
        else if (!token_in_flight & !reset)
          state_next = STATE_REQUEST;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      state <= STATE_IDLE;
      access_request <= 1'b0;
    end else begin
      state <= state_next;
      access_request <= (state_next == STATE_REQUEST) & !reset;
    end
  end

  // a token issued before a port reset completes without an acknowledge, and
  // no access starts until it has.
  always_ff @(posedge clk) begin
    if (reset)
      token_in_flight <= 1'b0;
    else if (access_request & access_grant)
      token_in_flight <= 1'b1;
    else if (access_done)
      token_in_flight <= 1'b0;
  end

  // acknowledge and read data, reset by the register port only
  always_ff @(posedge clk) begin
    if (port_reset) begin
      acknowledge_level <= 1'b0;
      read_data <= '0;
    end else begin
      if (register_serve) begin
        acknowledge_level <= 1'b1;
        read_data <= access_write ? 32'b0 : register_read;
      end else if ((state == STATE_FLIGHT) & access_done) begin
        acknowledge_level <= 1'b1;
        read_data <= access_write ? 32'b0 : access_read_data;
      end else if (!request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // control and counters
  always_ff @(posedge clk) begin
    if (reset)
      enable <= 1'b0;
    else if (register_serve & access_write & (access_address == ADDR_CONTROL))
      enable <= access_data[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrivals <= '0;
      departures <= '0;
      pass_limit_count <= '0;
    end else begin
      arrivals <= arrivals + {31'b0, accepted};
      departures <= departures + {31'b0, departed};
      pass_limit_count <= pass_limit_count + {31'b0, pass_limit};
    end
  end

  // staging words
  for (genvar word = 0; word < 8; word++) begin : g_stage
    assign stage_load[word] = register_serve & access_write & stage_hit & (stage_index == 3'(word));

    rde_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_load[word]),
      .test_enable(test_enable),
      .gated_clk(stage_clk[word])
    );

    logic [31:0] value;

    always_ff @(posedge stage_clk[word]) begin
      value <= access_data;
    end

    assign stage[32*word +: 32] = value;
  end

  grant_needs_request: assert property (
    @(posedge clk) disable iff (reset) access_grant |-> access_request
  );

  done_needs_token: assert property (
    @(posedge clk) disable iff (reset) access_done |-> token_in_flight
  );

endmodule
