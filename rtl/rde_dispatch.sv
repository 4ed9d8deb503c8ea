module rde_dispatch
  import rde_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic arrival_valid,
  input  logic [HEADER_BITS-1:0] arrival_header,
  input  logic [META_BITS-1:0] arrival_meta,
  input  logic [15:0] arrival_stamp,
  output logic arrival_take,
  input  logic [LISTS-1:0] head_valid,
  input  logic [LISTS-1:0][7:0] head_context,
  input  logic [LISTS-1:0] head_bank,
  input  logic [LISTS-1:0][5:0] head_pc,
  input  logic [LISTS-1:0][15:0] head_stamp,
  output logic [LISTS-1:0] pop,
  input  logic access_request,
  input  logic access_done,
  output logic access_grant,
  input  logic credit_return,
  input  logic done_valid,
  input  logic done_finish,
  output logic issue_valid,
  output logic issue_resume,
  output logic [7:0] issue_context,
  output logic issue_bank,
  output logic [5:0] issue_pc,
  output logic [3:0] issue_count,
  output logic [15:0] issue_stamp,
  output logic [HEADER_BITS-1:0] issue_header,
  output logic [META_BITS-1:0] issue_meta,
  output logic issue_access
);

  localparam int CANDIDATES = LISTS + 1;
  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);

  // packets admitted and not yet finished: contexts in use plus passes in flight
  logic [8:0] packets;
  logic [8:0] packets_kept;
  logic [8:0] packets_taken;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_taken;
  logic access_outstanding;

  logic [CANDIDATES-1:0] candidate_valid;
  logic [CANDIDATES-1:0][15:0] candidate_stamp;
  logic [CANDIDATES-1:0] winner;
  logic [CANDIDATES-1:0] take;
  logic token_go;
  logic park_return;
  logic finish;
  logic has_credit;
  logic pass_go;
  logic [7:0] next_context;
  logic next_bank;
  logic [5:0] next_pc;
  logic [3:0] next_count;
  logic [15:0] next_stamp;
  logic issue_gated_clk;

  // candidates: the next arrival, then the list heads
  // packets never exceeds CONTEXTS, so bit 8 alone marks a full engine
  assign candidate_valid = {head_valid, arrival_valid & !packets[8]};
  assign candidate_stamp = {head_stamp, arrival_stamp};

  rde_age_pick #(
    .CANDIDATES(CANDIDATES),
    .STAMP_BITS(16)
  ) u_age_pick (
    .candidate_valid(candidate_valid),
    .candidate_stamp(candidate_stamp),
    .winner(winner)
  );

  // slot, credit and take
  assign token_go = access_request & !access_outstanding;
  assign park_return = done_valid & !done_finish;
  assign finish = done_valid & done_finish;
  assign has_credit = (credits != '0) | credit_return | park_return;
  assign pass_go = has_credit & !token_go;
  assign take = winner & {CANDIDATES{pass_go}};
  assign arrival_take = take[0];
  assign pop = take[CANDIDATES-1:1];

  // counter values with and without a take, ready before the pick settles
  assign packets_kept = packets - 9'(finish);
  assign packets_taken = packets_kept + 9'd1;
  assign credits_kept = credits + CREDIT_BITS'(credit_return) + CREDIT_BITS'(park_return);
  assign credits_taken = credits_kept - CREDIT_BITS'(1);

  // issue fields, selected by the winner
  always_comb begin
    next_context = '0;
    next_bank = 1'b0;
    next_pc = winner[0] ? arrival_meta[5:0] : 6'd0;
    next_count = '0;
    next_stamp = winner[0] ? arrival_stamp : 16'd0;
    for (int i = 0; i < LISTS; i++) begin
      if (winner[i + 1]) begin
        next_context = next_context | head_context[i];
        next_bank = next_bank | head_bank[i];
        next_pc = next_pc | head_pc[i];
        next_count = next_count | 4'(i + 1);
        next_stamp = next_stamp | head_stamp[i];
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_access <= 1'b0;
    end else begin
      issue_valid <= |take;
      issue_access <= token_go;
    end
  end

  always_ff @(posedge clk) begin
    issue_resume <= |pop;
    issue_context <= next_context;
    issue_bank <= next_bank;
    issue_pc <= next_pc;
    issue_count <= next_count;
    issue_stamp <= next_stamp;
  end

  rde_clock_gate u_issue_gate (
    .clk(clk),
    .enable(arrival_take),
    .test_enable(test_enable),
    .gated_clk(issue_gated_clk)
  );

  always_ff @(posedge issue_gated_clk) begin
    issue_header <= arrival_header;
    issue_meta <= arrival_meta;
  end

  // the grant goes out with the pick, so that the register port counts the
  // token in flight even when its own reset arrives at the issue edge
  assign access_grant = token_go;

  // occupancy, credits and the register-port slot
  always_ff @(posedge clk) begin
    if (reset) begin
      packets <= '0;
      credits <= CREDIT_BITS'(EGRESS_DEPTH);
      access_outstanding <= 1'b0;
    end else begin
      packets <= arrival_take ? packets_taken : packets_kept;
      credits <= (|take) ? credits_taken : credits_kept;
      if (token_go)
        access_outstanding <= 1'b1;
      else if (access_done)
        access_outstanding <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(winner));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (|candidate_valid) |-> (|winner));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) packets <= 9'(CONTEXTS));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) credits <= CREDIT_BITS'(EGRESS_DEPTH));

endmodule
