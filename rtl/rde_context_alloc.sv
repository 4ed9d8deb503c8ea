module rde_context_alloc (
  input  logic clk,
  input  logic reset,
  input  logic grant_request,
  output logic [7:0] grant_context,
  input  logic retire_valid,
  input  logic [7:0] retire_context,
  output logic [8:0] contexts_in_use
);

  localparam int GROUPS = 16;
  localparam int GROUP_BITS = 16;

  logic [GROUPS-1:0][GROUP_BITS-1:0] free;
  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0][GROUP_BITS-1:0] bit_first;
  logic [GROUPS-1:0][GROUP_BITS-1:0] grant_onehot;
  logic [GROUPS-1:0][GROUP_BITS-1:0] retire_onehot;

  // first free bit of every group, all groups in parallel
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic lower;
      lower = 1'b0;
      for (int b = 0; b < GROUP_BITS; b++) begin
        bit_first[g][b] = free[g][b] & !lower;
        lower = lower | free[g][b];
      end
      group_free[g] = lower;
    end
  end

  // first group with a free bit
  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_free[g] & !lower;
      lower = lower | group_free[g];
    end
  end

  // grant one-hot and its binary number
  always_comb begin
    grant_context = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < GROUP_BITS; b++) begin
        grant_onehot[g][b] = group_first[g] & bit_first[g][b];
        if (grant_onehot[g][b])
          grant_context = grant_context | 8'(g * GROUP_BITS + b);
      end
    end
  end

  always_comb begin
    retire_onehot = '0;
    retire_onehot[retire_context[7:4]][retire_context[3:0]] = retire_valid;
  end

  // grant and retire in one edge
  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
      contexts_in_use <= '0;
    end else begin
      free <= (free & ~(grant_onehot & {GROUPS * GROUP_BITS{grant_request}})) | retire_onehot;
      contexts_in_use <= contexts_in_use + 9'(grant_request) - 9'(retire_valid);
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) grant_request |-> |group_free);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) retire_valid |-> !free[retire_context[7:4]][retire_context[3:0]]);

endmodule
