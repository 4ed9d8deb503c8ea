module rde_key_extract
  import rde_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic pass_valid,
  input  logic [HEADER_BITS-1:0] pass_header,
  input  logic [META_BITS-1:0] pass_meta,
  input  logic [STATE_BITS-1:0] pass_state,
  input  logic [6*KEY_BYTES-1:0] program_select,
  input  logic [31:0] program_seed,
  input  logic [27:0] program_action,
  input  logic [13:0] program_branch,

  output logic key_valid,
  output logic [127:0] key,
  output logic [31:0] key_seed,
  output logic [HEADER_BITS-1:0] key_header,
  output logic [META_BITS-1:0] key_meta,
  output logic [3:0] key_count,
  output logic [15:0] key_stamp,
  output logic [27:0] key_action,
  output logic [13:0] key_branch
);

  localparam int HEADER_BYTES = HEADER_BITS / 8;

  // byte selects
  logic [8*KEY_BYTES-1:0] key_next;

  for (genvar k = 0; k < KEY_BYTES; k++) begin : g_byte
    logic [HEADER_BYTES-1:0] pick;

    always_comb begin
      pick = '0;
      pick[program_select[6*k +: 6]] = 1'b1;
    end

    always_comb begin
      key_next[8*k +: 8] = '0;
      for (int n = 0; n < HEADER_BYTES; n++)
        key_next[8*k +: 8] |= pass_header[8*n +: 8] & {8{pick[n]}};
    end
  end

  // key stage
  logic key_clock;
  logic [8*KEY_BYTES-1:0] key_bytes;

  rde_clock_gate u_key_gate (
    .clk(clk),
    .enable(pass_valid),
    .test_enable(test_enable),
    .gated_clk(key_clock)
  );

  always_ff @(posedge clk) begin
    if (reset)
      key_valid <= 1'b0;
    else
      key_valid <= pass_valid;
  end

  always_ff @(posedge key_clock) begin
    key_bytes <= key_next;
    key_seed <= program_seed;
    key_header <= pass_header;
    key_meta <= pass_meta;
    key_count <= pass_state[STATE_COUNT_LSB +: 4];
    key_stamp <= pass_state[STATE_STAMP_LSB +: 16];
    key_action <= program_action;
    key_branch <= program_branch;
  end

  // bytes past KEY_BYTES read as zero
  assign key = 128'(key_bytes);

  // the pc was used by the program read, and the reserved bits are zero
  logic unused_state;
  assign unused_state = ^{pass_state[STATE_PC_LSB +: 6], pass_state[STATE_BITS-1:STATE_STAMP_LSB+16]};

endmodule
