module rde_context_store
  import rde_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic issue_valid,
  input  logic issue_resume,
  input  logic [7:0] issue_context,
  input  logic issue_bank,
  input  logic [5:0] issue_pc,
  input  logic [3:0] issue_count,
  input  logic [15:0] issue_stamp,
  input  logic [HEADER_BITS-1:0] issue_header,
  input  logic [META_BITS-1:0] issue_meta,
  output logic pass_valid,
  output logic [HEADER_BITS-1:0] pass_header,
  output logic [META_BITS-1:0] pass_meta,
  output logic [STATE_BITS-1:0] pass_state,
  input  logic done_valid,
  input  logic done_finish,
  input  logic [HEADER_BITS-1:0] done_header,
  input  logic [META_BITS-1:0] done_meta,
  input  logic [STATE_BITS-1:0] done_state,
  input  logic [7:0] grant_context,
  output logic push_valid,
  output logic [2:0] push_list,
  output logic [7:0] push_context,
  output logic push_bank,
  output logic [5:0] push_pc,
  output logic [15:0] push_stamp
);

  logic arrival_enter;
  logic stage2_gated_clk;
  logic stage2_valid;
  logic stage2_resume;
  logic stage2_bank;
  logic [HEADER_BITS-1:0] stage2_header;
  logic [META_BITS-1:0] stage2_meta;
  logic [STATE_BITS-1:0] stage2_state;

  logic assemble_gated_clk;
  logic [HEADER_BITS-1:0] bank0_header;
  logic [HEADER_BITS-1:0] bank1_header;
  logic [63:0] bank0_word;
  logic [63:0] bank1_word;
  logic [HEADER_BITS-1:0] read_header;
  logic [63:0] read_word;

  logic park_enter;
  logic park_gated_clk;
  logic park_valid;
  logic [7:0] park_context;
  logic [HEADER_BITS-1:0] park_header;
  logic [META_BITS-1:0] park_meta;
  logic [STATE_BITS-1:0] park_state;

  logic resume_read;
  logic read_bank0;
  logic read_bank1;
  logic park_bank;
  logic write_bank0;
  logic write_bank1;
  logic [7:0] bank0_address;
  logic [7:0] bank1_address;
  logic [63:0] park_word;

  // stage 2: a new arrival's context
  assign arrival_enter = issue_valid & !issue_resume;

  rde_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(arrival_enter),
    .test_enable(test_enable),
    .gated_clk(stage2_gated_clk)
  );

  always_ff @(posedge stage2_gated_clk) begin
    stage2_header <= issue_header;
    stage2_meta <= issue_meta;
    stage2_state <= {6'b0, issue_stamp, issue_count, issue_pc};
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    stage2_resume <= issue_resume;
    stage2_bank <= issue_bank;
  end

  // stage 3: assemble from the arrival or the bank read
  assign read_header = stage2_bank ? bank1_header : bank0_header;
  assign read_word = stage2_bank ? bank1_word : bank0_word;

  rde_clock_gate u_assemble_gate (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(test_enable),
    .gated_clk(assemble_gated_clk)
  );

  always_ff @(posedge assemble_gated_clk) begin
    if (stage2_resume) begin
      pass_header <= read_header;
      pass_meta <= read_word[31:0];
      pass_state <= read_word[63:32];
    end else begin
      pass_header <= stage2_header;
      pass_meta <= stage2_meta;
      pass_state <= stage2_state;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      pass_valid <= 1'b0;
    else
      pass_valid <= stage2_valid;
  end

  // park register beside the banks
  assign park_enter = done_valid & !done_finish;

  rde_clock_gate u_park_gate (
    .clk(clk),
    .enable(park_enter),
    .test_enable(test_enable),
    .gated_clk(park_gated_clk)
  );

  always_ff @(posedge park_gated_clk) begin
    park_context <= grant_context;
    park_header <= done_header;
    park_meta <= done_meta;
    park_state <= done_state;
  end

  always_ff @(posedge clk) begin
    if (reset)
      park_valid <= 1'b0;
    else
      park_valid <= park_enter;
  end

  // bank steering: the park writes the bank that the resume does not read
  assign resume_read = issue_valid & issue_resume;
  assign read_bank0 = resume_read & !issue_bank;
  assign read_bank1 = resume_read & issue_bank;
  assign park_bank = read_bank0;
  assign write_bank0 = park_valid & !park_bank;
  assign write_bank1 = park_valid & park_bank;
  assign bank0_address = read_bank0 ? issue_context : park_context;
  assign bank1_address = read_bank1 ? issue_context : park_context;
  assign park_word = {park_state, park_meta};

  rde_sram_256x128 u_bank0_header0 (
    .clk(clk),
    .enable(read_bank0 | write_bank0),
    .write(write_bank0),
    .address(bank0_address),
    .write_data(park_header[127:0]),
    .read_data(bank0_header[127:0])
  );

  rde_sram_256x128 u_bank0_header1 (
    .clk(clk),
    .enable(read_bank0 | write_bank0),
    .write(write_bank0),
    .address(bank0_address),
    .write_data(park_header[255:128]),
    .read_data(bank0_header[255:128])
  );

  rde_sram_256x128 u_bank0_header2 (
    .clk(clk),
    .enable(read_bank0 | write_bank0),
    .write(write_bank0),
    .address(bank0_address),
    .write_data(park_header[383:256]),
    .read_data(bank0_header[383:256])
  );

  rde_sram_256x128 u_bank0_header3 (
    .clk(clk),
    .enable(read_bank0 | write_bank0),
    .write(write_bank0),
    .address(bank0_address),
    .write_data(park_header[511:384]),
    .read_data(bank0_header[511:384])
  );

  rde_sram_256x64 u_bank0_state (
    .clk(clk),
    .enable(read_bank0 | write_bank0),
    .write(write_bank0),
    .address(bank0_address),
    .write_data(park_word),
    .read_data(bank0_word)
  );

  rde_sram_256x128 u_bank1_header0 (
    .clk(clk),
    .enable(read_bank1 | write_bank1),
    .write(write_bank1),
    .address(bank1_address),
    .write_data(park_header[127:0]),
    .read_data(bank1_header[127:0])
  );

  rde_sram_256x128 u_bank1_header1 (
    .clk(clk),
    .enable(read_bank1 | write_bank1),
    .write(write_bank1),
    .address(bank1_address),
    .write_data(park_header[255:128]),
    .read_data(bank1_header[255:128])
  );

  rde_sram_256x128 u_bank1_header2 (
    .clk(clk),
    .enable(read_bank1 | write_bank1),
    .write(write_bank1),
    .address(bank1_address),
    .write_data(park_header[383:256]),
    .read_data(bank1_header[383:256])
  );

  rde_sram_256x128 u_bank1_header3 (
    .clk(clk),
    .enable(read_bank1 | write_bank1),
    .write(write_bank1),
    .address(bank1_address),
    .write_data(park_header[511:384]),
    .read_data(bank1_header[511:384])
  );

  rde_sram_256x64 u_bank1_state (
    .clk(clk),
    .enable(read_bank1 | write_bank1),
    .write(write_bank1),
    .address(bank1_address),
    .write_data(park_word),
    .read_data(bank1_word)
  );

  // list push at the bank write edge
  assign push_valid = park_valid;
  assign push_list = 3'(park_state[STATE_COUNT_LSB +: 4] - 4'd1);
  assign push_context = park_context;
  assign push_bank = park_bank;
  assign push_pc = park_state[STATE_PC_LSB +: 6];
  assign push_stamp = park_state[STATE_STAMP_LSB +: 16];

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    park_valid |-> (park_state[STATE_COUNT_LSB +: 4] >= 4'd1) && (park_state[STATE_COUNT_LSB +: 4] < 4'(MAX_PASSES)));

endmodule
