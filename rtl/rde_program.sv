module rde_program
  import rde_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic issue_valid,
  input  logic [5:0] issue_pc,
  input  logic issue_access,

  input  logic access_write,
  input  logic [15:0] access_address,
  input  logic access_valid_bit,
  input  logic [255:0] stage,

  output logic [6*KEY_BYTES-1:0] program_select,
  output logic [31:0] program_seed,
  output logic [27:0] program_action,
  output logic [13:0] program_branch,

  output logic program_done,
  output logic [31:0] program_read_data,

  output logic table_access_valid,
  output logic table_access_write,
  output logic [12:0] table_access_address,
  output logic table_access_valid_bit
);

  logic program_access;
  logic memory_enable;
  logic memory_write;
  logic [5:0] memory_address;
  logic [255:0] memory_read_data;

  // program memory port
  // an access acts only at an edge outside the core reset, so that one caught by the
  // reset leaves the memory as it was and is issued again
  assign program_access = issue_access && !reset && !access_address[13];
  assign memory_enable = issue_valid || program_access;
  assign memory_write = program_access && access_write;
  assign memory_address = issue_access ? access_address[8:3] : issue_pc;

  // the macro has no write mask, so a commit writes all eight staged words at once
  rde_sram_64x256 u_memory (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(stage),
    .read_data(memory_read_data)
  );

  // read stage
  logic read_valid;
  logic token_valid;
  logic token_table;
  logic token_write;
  logic [12:0] token_address;
  logic token_valid_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      token_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      token_valid <= issue_access;
    end
  end

  always_ff @(posedge clk) begin
    token_table <= access_address[13];
    token_write <= access_write;
    token_address <= access_address[12:0];
    token_valid_bit <= access_valid_bit;
  end

  // program fields
  logic fields_clock;

  rde_clock_gate u_fields_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(fields_clock)
  );

  always_ff @(posedge fields_clock) begin
    program_select <= memory_read_data[PROG_SELECT_LSB +: 6*KEY_BYTES];
    program_seed <= memory_read_data[PROG_SEED_LSB +: 32];
    program_action <= memory_read_data[PROG_ACTION_LSB +: 28];
    program_branch <= memory_read_data[PROG_HIT_PC_LSB +: 14];
  end

  // program access completion
  logic program_token;
  logic read_data_clock;

  assign program_token = token_valid && !token_table;

  // no reset: an access that has acted is acknowledged even when a core reset follows
  always_ff @(posedge clk) begin
    program_done <= program_token;
  end

  rde_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(program_token),
    .test_enable(test_enable),
    .gated_clk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    program_read_data <= memory_read_data[32*token_address[2:0] +: 32];
  end

  // table token, on to the match stage
  logic table_token;
  logic table_write;
  logic [12:0] table_address;
  logic table_valid_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_token <= 1'b0;
      table_access_valid <= 1'b0;
    end else begin
      table_token <= token_valid && token_table;
      table_access_valid <= table_token;
    end
  end

  always_ff @(posedge clk) begin
    table_write <= token_write;
    table_address <= token_address;
    table_valid_bit <= token_valid_bit;
    table_access_write <= table_write;
    table_access_address <= table_address;
    table_access_valid_bit <= table_valid_bit;
  end

  // a token takes the slot in place of a pass, and addresses the program or the table only
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(issue_valid && issue_access));
      assert (!issue_access || access_address[15:14] == 2'b00);
    end
  end

endmodule
