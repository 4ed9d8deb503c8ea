module rde_egress
  import rde_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_gate_n,
  input  logic test_enable,
  input  logic finish_valid,
  input  logic [HEADER_BITS-1:0] finish_header,
  input  logic [META_BITS-1:0] finish_meta,
  output logic out_valid,
  input  logic out_ready,
  output logic [HEADER_BITS-1:0] out_header,
  output logic [META_BITS-1:0] out_meta,
  output logic credit_return,
  output logic departed
);

  localparam int SLOTS = EGRESS_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic output_valid;
  logic output_load;
  logic output_clk;
  logic ready_capture;
  logic valid_shadow;
  logic sent_shadow;
  logic output_loaded;
  logic head_stale;
  logic [SLOTS-1:0] read_select;
  logic [SLOTS-1:0] read_select_next;
  logic [SLOTS-1:0] candidate_select;
  logic [SLOTS-1:0] write_select;
  logic [COUNT_BITS-1:0] count;
  logic queue_empty;
  logic [HEADER_BITS-1:0] slot_header [SLOTS];
  logic [META_BITS-1:0] slot_meta [SLOTS];
  logic [SLOTS-1:0] slot_clk;
  logic [HEADER_BITS-1:0] queue_header;
  logic [META_BITS-1:0] queue_meta;
  logic candidate_valid;
  logic [HEADER_BITS-1:0] candidate_header;
  logic [META_BITS-1:0] candidate_meta;

  // east port pins
  assign out_valid = output_valid & port_gate_n;

  always_ff @(posedge clk) begin
    ready_capture <= out_ready;
  end

  // the pin value, so that no transfer is counted while the port is gated
  always_ff @(posedge clk) begin
    sent_shadow <= out_valid;
  end

  assign credit_return = sent_shadow & ready_capture;
  assign departed = sent_shadow & ready_capture;

  // the queue learns one cycle late that the output register took its head,
  // so the entry taken at the last edge is skipped now and popped at the next.
  // valid_shadow is the register's own value, because the gated pin would
  // show a held word as an empty register.
  always_ff @(posedge clk) begin
    if (reset)
      valid_shadow <= 1'b0;
    else
      valid_shadow <= output_valid;
  end

  assign output_loaded = ready_capture | !valid_shadow;
  assign head_stale = output_loaded & output_valid;

  // queue slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    rde_clock_gate u_slot_gate (
      .clk(clk),
      .enable(finish_valid & write_select[slot]),
      .test_enable(test_enable),
      .gated_clk(slot_clk[slot])
    );

    logic [HEADER_BITS-1:0] header;
    logic [META_BITS-1:0] meta;

    always_ff @(posedge slot_clk[slot]) begin
      header <= finish_header;
      meta <= finish_meta;
    end

    assign slot_header[slot] = header;
    assign slot_meta[slot] = meta;
  end

  // queue pointers
  assign read_select_next = {read_select[SLOTS-2:0], read_select[SLOTS-1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= SLOTS'(1);
      write_select <= SLOTS'(1);
      count <= '0;
    end else begin
      if (head_stale)
        read_select <= read_select_next;
      if (finish_valid)
        write_select <= {write_select[SLOTS-2:0], write_select[SLOTS-1]};
      count <= count - COUNT_BITS'(head_stale) + COUNT_BITS'(finish_valid);
    end
  end

  // next entry for the output register
  assign candidate_select = head_stale ? read_select_next : read_select;
  assign queue_empty = count == COUNT_BITS'(head_stale);

  always_comb begin
    queue_header = '0;
    queue_meta = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      queue_header = queue_header | (slot_header[slot] & {HEADER_BITS{candidate_select[slot]}});
      queue_meta = queue_meta | (slot_meta[slot] & {META_BITS{candidate_select[slot]}});
    end
  end

  assign candidate_valid = !queue_empty | finish_valid;
  assign candidate_header = queue_empty ? finish_header : queue_header;
  assign candidate_meta = queue_empty ? finish_meta : queue_meta;

  // east output register
  // out_ready reaches only this enable and ready_capture. the reset term clears
  // a word that the sink holds back.
  assign output_load = out_ready | !output_valid | reset;

  rde_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset)
      output_valid <= 1'b0;
    else
      output_valid <= candidate_valid;
  end

  always_ff @(posedge output_clk) begin
    out_header <= candidate_header;
    out_meta <= candidate_meta;
  end

  queue_never_full: assert property (
    @(posedge clk) disable iff (reset) finish_valid |-> (count - COUNT_BITS'(head_stale)) < COUNT_BITS'(SLOTS)
  );

endmodule
