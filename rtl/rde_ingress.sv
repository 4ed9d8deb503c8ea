module rde_ingress
  import rde_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_gate_n,
  input  logic test_enable,
  input  logic enable,
  input  logic in_valid,
  output logic in_ready,
  input  logic [HEADER_BITS-1:0] in_header,
  input  logic [META_BITS-1:0] in_meta,
  output logic arrival_valid,
  output logic [HEADER_BITS-1:0] arrival_header,
  output logic [META_BITS-1:0] arrival_meta,
  output logic [15:0] arrival_stamp,
  input  logic arrival_take,
  output logic accepted
);

  logic ready_register;
  logic valid_capture;
  logic ready_capture;
  logic port_held;
  logic port_valid;
  logic [15:0] stamp_count;
  logic [15:0] stamp_next;
  logic port_clk;
  logic [HEADER_BITS-1:0] port_header;
  logic [META_BITS-1:0] port_meta;
  logic [15:0] port_stamp;
  logic [1:0] skid_count;
  logic skid_valid;
  logic take_port;
  logic pop;
  logic push;
  logic load_first;
  logic load_second;
  logic first_clk;
  logic second_clk;
  logic [HEADER_BITS-1:0] first_header;
  logic [META_BITS-1:0] first_meta;
  logic [15:0] first_stamp;
  logic [HEADER_BITS-1:0] second_header;
  logic [META_BITS-1:0] second_meta;
  logic [15:0] second_stamp;
  logic [2:0] ready_bound;

  // west port pins
  assign in_ready = ready_register & port_gate_n;

  always_ff @(posedge clk) begin
    valid_capture <= in_valid;
  end

  // the pin value, so that no transfer is counted while the port is gated
  always_ff @(posedge clk) begin
    ready_capture <= in_ready;
  end

  assign accepted = valid_capture & ready_capture;

  // west port register
  rde_clock_gate u_port_gate (
    .clk(clk),
    .enable(ready_register),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_header <= in_header;
    port_meta <= in_meta;
    port_stamp <= stamp_next;
  end

  // timestamps
  assign stamp_next = stamp_count + {15'b0, accepted};

  always_ff @(posedge clk) begin
    if (reset)
      stamp_count <= '0;
    else
      stamp_count <= stamp_next;
  end

  // moves out of the port register
  assign port_valid = accepted | port_held;
  assign skid_valid = skid_count != 2'd0;
  assign take_port = arrival_take & !skid_valid;
  assign pop = arrival_take & skid_valid;
  assign push = port_valid & !take_port & ((skid_count != 2'd2) | pop);

  // a port entry that can neither leave nor move waits in place. in_ready is
  // then low, so the port register is not loaded over it.
  always_ff @(posedge clk) begin
    if (reset)
      port_held <= 1'b0;
    else
      port_held <= port_valid & !take_port & !push;
  end

  // two-entry skid
  always_comb begin
    load_first = 1'b0;
    load_second = 1'b0;
    case (skid_count)
      2'd0: load_first = push;
      2'd1: begin
        load_first = pop & push;
        load_second = push & !pop;
      end
      default: begin
        load_first = pop;
        load_second = pop & push;
      end
    endcase
  end

  rde_clock_gate u_first_gate (
    .clk(clk),
    .enable(load_first),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  rde_clock_gate u_second_gate (
    .clk(clk),
    .enable(load_second),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (skid_count == 2'd2) begin
      first_header <= second_header;
      first_meta <= second_meta;
      first_stamp <= second_stamp;
    end else begin
      first_header <= port_header;
      first_meta <= port_meta;
      first_stamp <= port_stamp;
    end
  end

  always_ff @(posedge second_clk) begin
    second_header <= port_header;
    second_meta <= port_meta;
    second_stamp <= port_stamp;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count - {1'b0, pop} + {1'b0, push};
  end

  // oldest waiting arrival
  assign arrival_valid = skid_valid | port_valid;
  assign arrival_header = skid_valid ? first_header : port_header;
  assign arrival_meta = skid_valid ? first_meta : port_meta;
  assign arrival_stamp = skid_valid ? first_stamp : port_stamp;

  // ready for the edge after next
  // the bound counts a transfer at the coming edge as certain and a take as
  // absent, so the port register is free again whenever in_ready is high.
  assign ready_bound = {1'b0, skid_count} + {2'b0, port_valid} + {2'b0, ready_register};

  always_ff @(posedge clk) begin
    if (reset)
      ready_register <= 1'b0;
    else
      ready_register <= enable & (ready_bound <= 3'd2);
  end

  take_needs_arrival: assert property (
    @(posedge clk) disable iff (reset) arrival_take |-> arrival_valid
  );

  port_free_when_ready: assert property (
    @(posedge clk) disable iff (reset) ready_register |-> !(port_valid & !take_port & !push)
  );

endmodule
