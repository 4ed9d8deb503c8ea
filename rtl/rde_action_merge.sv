module rde_action_merge
  import rde_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic match_valid,
  input  logic match_hit,
  input  logic [31:0] match_action_data,
  input  logic [HEADER_BITS-1:0] match_header,
  input  logic [META_BITS-1:0] match_meta,
  input  logic [3:0] match_count,
  input  logic [15:0] match_stamp,
  input  logic [27:0] match_action,
  input  logic [13:0] match_branch,

  output logic done_valid,
  output logic done_finish,
  output logic done_pass_limit,
  output logic [HEADER_BITS-1:0] done_header,
  output logic [META_BITS-1:0] done_meta,
  output logic [STATE_BITS-1:0] done_state
);

  localparam int HIT_PC = PROG_HIT_PC_LSB - PROG_HIT_PC_LSB;
  localparam int HIT_FINISH = PROG_HIT_FINISH - PROG_HIT_PC_LSB;
  localparam int MISS_PC = PROG_MISS_PC_LSB - PROG_HIT_PC_LSB;
  localparam int MISS_FINISH = PROG_MISS_FINISH - PROG_HIT_PC_LSB;

  // action bytes, the higher byte last so that it wins
  logic [HEADER_BITS-1:0] header_next;

  always_comb begin
    header_next = match_header;
    for (int j = 0; j < 4; j++)
      if (match_hit && match_action[7*j + 6])
        header_next[8*match_action[7*j +: 6] +: 8] = match_action_data[8*j +: 8];
  end

  // branch
  logic [5:0] pc_next;
  logic finish_flag;
  logic last_pass;

  assign pc_next = match_hit ? match_branch[HIT_PC +: 6] : match_branch[MISS_PC +: 6];
  assign finish_flag = match_hit ? match_branch[HIT_FINISH] : match_branch[MISS_FINISH];
  assign last_pass = match_count == 4'(MAX_PASSES - 1);

  // merge register
  logic merge_clock;
  logic [3:0] count_next;
  logic [15:0] stamp;
  logic [5:0] pc;

  rde_clock_gate u_merge_gate (
    .clk(clk),
    .enable(match_valid),
    .test_enable(test_enable),
    .gated_clk(merge_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_finish <= 1'b0;
      done_pass_limit <= 1'b0;
    end else begin
      done_valid <= match_valid;
      done_finish <= match_valid && (finish_flag || last_pass);
      done_pass_limit <= match_valid && last_pass && !finish_flag;
    end
  end

  always_ff @(posedge merge_clock) begin
    done_header <= header_next;
    done_meta <= match_meta;
    stamp <= match_stamp;
    count_next <= match_count + 4'd1;
    pc <= pc_next;
  end

  always_comb begin
    done_state = '0;
    done_state[STATE_PC_LSB +: 6] = pc;
    done_state[STATE_COUNT_LSB +: 4] = count_next;
    done_state[STATE_STAMP_LSB +: 16] = stamp;
  end

  // a pass never arrives with nine passes already completed
  always_ff @(posedge clk) begin
    if (!reset && match_valid)
      assert (match_count < 4'(MAX_PASSES));
  end

endmodule
