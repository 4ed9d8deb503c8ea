module rde_match
  import rde_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic key_valid,
  input  logic [127:0] key,
  input  logic [31:0] way_index,
  input  logic [HEADER_BITS-1:0] key_header,
  input  logic [META_BITS-1:0] key_meta,
  input  logic [3:0] key_count,
  input  logic [15:0] key_stamp,
  input  logic [27:0] key_action,
  input  logic [13:0] key_branch,

  input  logic table_access_valid,
  input  logic table_access_write,
  input  logic [12:0] table_access_address,
  input  logic table_access_valid_bit,
  input  logic [159:0] stage,

  input  logic program_done,
  input  logic [31:0] program_read_data,

  output logic match_valid,
  output logic match_hit,
  output logic [31:0] match_action_data,
  output logic [HEADER_BITS-1:0] match_header,
  output logic [META_BITS-1:0] match_meta,
  output logic [3:0] match_count,
  output logic [15:0] match_stamp,
  output logic [27:0] match_action,
  output logic [13:0] match_branch,

  output logic access_done,
  output logic [31:0] access_read_data
);

  // way ports
  logic [3:0] access_way;
  logic [3:0] way_enable;
  logic [3:0] way_write;
  logic [7:0] way_address [WAYS];
  logic [127:0] way_key [WAYS];
  logic [31:0] way_data [WAYS];

  // a table access acts only at an edge outside the core reset
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      access_way[w] = table_access_valid && !reset && table_access_address[12:11] == 2'(w);
      way_enable[w] = key_valid || access_way[w];
      way_write[w] = access_way[w] && table_access_write;
      way_address[w] = table_access_valid ? table_access_address[10:3] : way_index[8*w +: 8];
    end
  end

  rde_sram_256x128 u_way0_key (
    .clk(clk),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .address(way_address[0]),
    .write_data(stage[127:0]),
    .read_data(way_key[0])
  );

  rde_sram_256x128 u_way1_key (
    .clk(clk),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .address(way_address[1]),
    .write_data(stage[127:0]),
    .read_data(way_key[1])
  );

  rde_sram_256x128 u_way2_key (
    .clk(clk),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .address(way_address[2]),
    .write_data(stage[127:0]),
    .read_data(way_key[2])
  );

  rde_sram_256x128 u_way3_key (
    .clk(clk),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .address(way_address[3]),
    .write_data(stage[127:0]),
    .read_data(way_key[3])
  );

  rde_sram_256x32 u_way0_action (
    .clk(clk),
    .enable(way_enable[0]),
    .write(way_write[0]),
    .address(way_address[0]),
    .write_data(stage[159:128]),
    .read_data(way_data[0])
  );

  rde_sram_256x32 u_way1_action (
    .clk(clk),
    .enable(way_enable[1]),
    .write(way_write[1]),
    .address(way_address[1]),
    .write_data(stage[159:128]),
    .read_data(way_data[1])
  );

  rde_sram_256x32 u_way2_action (
    .clk(clk),
    .enable(way_enable[2]),
    .write(way_write[2]),
    .address(way_address[2]),
    .write_data(stage[159:128]),
    .read_data(way_data[2])
  );

  rde_sram_256x32 u_way3_action (
    .clk(clk),
    .enable(way_enable[3]),
    .write(way_write[3]),
    .address(way_address[3]),
    .write_data(stage[159:128]),
    .read_data(way_data[3])
  );

  // entry valid bits
  logic [7:0] lookup_index [WAYS];
  logic [3:0] entry_valid;

  for (genvar w = 0; w < WAYS; w++) begin : g_valid
    logic valid_clock;
    logic [CONTEXTS-1:0] valid_bits;

    rde_clock_gate u_valid_gate (
      .clk(clk),
      .enable(reset || way_write[w]),
      .test_enable(test_enable),
      .gated_clk(valid_clock)
    );

    always_ff @(posedge valid_clock) begin
      if (reset)
        valid_bits <= '0;
      else
        valid_bits[table_access_address[10:3]] <= table_access_valid_bit;
    end

    assign entry_valid[w] = valid_bits[lookup_index[w]];
  end

  // the valid bits are read in the cycle after edge 5, beside the SRAM access, to keep the
  // 256-way select off the hash path. writes still land at edge 5, so a pass sees every
  // access issued before it and none issued after it.
  always_ff @(posedge clk) begin
    lookup_index <= way_address;
  end

  // lookup stage
  logic lookup_valid;
  logic lookup_token;
  logic [1:0] lookup_way;
  logic [2:0] lookup_field;
  logic lookup_clock;
  logic [8*KEY_BYTES-1:0] lookup_key;
  logic [HEADER_BITS-1:0] lookup_header;
  logic [META_BITS-1:0] lookup_meta;
  logic [3:0] lookup_count;
  logic [15:0] lookup_stamp;
  logic [27:0] lookup_action;
  logic [13:0] lookup_branch;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_token <= 1'b0;
    end else begin
      lookup_valid <= key_valid;
      lookup_token <= table_access_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_way <= table_access_address[12:11];
    lookup_field <= table_access_address[2:0];
  end

  rde_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(test_enable),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_key <= key[8*KEY_BYTES-1:0];
    lookup_header <= key_header;
    lookup_meta <= key_meta;
    lookup_count <= key_count;
    lookup_stamp <= key_stamp;
    lookup_action <= key_action;
    lookup_branch <= key_branch;
  end

  // compare and way select, lowest way first
  logic [3:0] way_hit;
  logic hit_next;
  logic [31:0] action_data_next;

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      way_hit[w] = entry_valid[w] && way_key[w] == 128'(lookup_key);
  end

  always_comb begin
    hit_next = |way_hit;
    action_data_next = way_data[3];
    for (int w = WAYS - 2; w >= 0; w--)
      if (way_hit[w])
        action_data_next = way_data[w];
  end

  // match stage
  logic match_clock;

  rde_clock_gate u_match_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(test_enable),
    .gated_clk(match_clock)
  );

  // the hit bit is kept clear between passes, so the merge never chooses on an unknown
  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
      match_hit <= 1'b0;
    end else begin
      match_valid <= lookup_valid;
      match_hit <= lookup_valid && hit_next;
    end
  end

  always_ff @(posedge match_clock) begin
    match_action_data <= action_data_next;
    match_header <= lookup_header;
    match_meta <= lookup_meta;
    match_count <= lookup_count;
    match_stamp <= lookup_stamp;
    match_action <= lookup_action;
    match_branch <= lookup_branch;
  end

  // table access completion
  logic table_done;
  logic [31:0] table_read_data;
  logic [31:0] field_next;
  logic read_data_clock;

  always_comb begin
    case (lookup_field)
      3'd0: field_next = way_key[lookup_way][31:0];
      3'd1: field_next = way_key[lookup_way][63:32];
      3'd2: field_next = way_key[lookup_way][95:64];
      3'd3: field_next = way_key[lookup_way][127:96];
      3'd4: field_next = way_data[lookup_way];
      3'd5: field_next = 32'(entry_valid[lookup_way]);
      default: field_next = '0;
    endcase
  end

  // no reset: an access that has acted is acknowledged even when a core reset follows
  always_ff @(posedge clk) begin
    table_done <= lookup_token;
  end

  rde_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(lookup_token),
    .test_enable(test_enable),
    .gated_clk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    table_read_data <= field_next;
  end

  // one access is in flight at a time, so the two completions never meet
  assign access_done = table_done || program_done;
  assign access_read_data = ({32{table_done}} & table_read_data) | ({32{program_done}} & program_read_data);

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(table_done && program_done));
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(key_valid && table_access_valid));
  end

endmodule
