module rde
  import rde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [HEADER_BITS-1:0] in_header,
  input  logic [META_BITS-1:0] in_meta,
  output logic out_valid,
  input  logic out_ready,
  output logic [HEADER_BITS-1:0] out_header,
  output logic [META_BITS-1:0] out_meta,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // resets
  logic core_gate_n;
  logic reset;
  logic cfg_gate_n;
  logic cfg_reset;
  logic port_reset;
  logic port_reset_done;

  // ingress and pick
  logic enable;
  logic accepted;
  logic arrival_valid;
  logic [HEADER_BITS-1:0] arrival_header;
  logic [META_BITS-1:0] arrival_meta;
  logic [15:0] arrival_stamp;
  logic arrival_take;

  // ready lists and allocator
  logic [LISTS-1:0] pop;
  logic [LISTS-1:0] head_valid;
  logic [LISTS-1:0][7:0] head_context;
  logic [LISTS-1:0] head_bank;
  logic [LISTS-1:0][5:0] head_pc;
  logic [LISTS-1:0][15:0] head_stamp;
  logic push_valid;
  logic [2:0] push_list;
  logic [7:0] push_context;
  logic push_bank;
  logic [5:0] push_pc;
  logic [15:0] push_stamp;
  logic [7:0] grant_context;
  logic [8:0] contexts_in_use;

  // issue register
  logic issue_valid;
  logic issue_resume;
  logic [7:0] issue_context;
  logic issue_bank;
  logic [5:0] issue_pc;
  logic [3:0] issue_count;
  logic [15:0] issue_stamp;
  logic [HEADER_BITS-1:0] issue_header;
  logic [META_BITS-1:0] issue_meta;
  logic issue_access;

  // register port
  logic [255:0] stage;
  logic access_request;
  logic access_grant;
  logic access_write;
  logic [15:0] access_address;
  logic access_valid_bit;
  logic access_done;
  logic [31:0] access_read_data;

  // assemble, program and key
  logic pass_valid;
  logic [HEADER_BITS-1:0] pass_header;
  logic [META_BITS-1:0] pass_meta;
  logic [STATE_BITS-1:0] pass_state;
  logic [6*KEY_BYTES-1:0] program_select;
  logic [31:0] program_seed;
  logic [27:0] program_action;
  logic [13:0] program_branch;
  logic program_done;
  logic [31:0] program_read_data;
  logic table_access_valid;
  logic table_access_write;
  logic [12:0] table_access_address;
  logic table_access_valid_bit;
  logic key_valid;
  logic [127:0] key;
  logic [31:0] key_seed;
  logic [HEADER_BITS-1:0] key_header;
  logic [META_BITS-1:0] key_meta;
  logic [3:0] key_count;
  logic [15:0] key_stamp;
  logic [27:0] key_action;
  logic [13:0] key_branch;
  logic [31:0] way_index;

  // match and merge
  logic match_valid;
  logic match_hit;
  logic [31:0] match_action_data;
  logic [HEADER_BITS-1:0] match_header;
  logic [META_BITS-1:0] match_meta;
  logic [3:0] match_count;
  logic [15:0] match_stamp;
  logic [27:0] match_action;
  logic [13:0] match_branch;
  logic done_valid;
  logic done_finish;
  logic done_pass_limit;
  logic [HEADER_BITS-1:0] done_header;
  logic [META_BITS-1:0] done_meta;
  logic [STATE_BITS-1:0] done_state;

  // egress
  logic credit_return;
  logic departed;

  // stitching drives the chains after synthesis
  assign scan_out = '0;

  rde_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .gate_n(core_gate_n),
    .reset(reset),
    .reset_done()
  );

  rde_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .reset_in_n(cfg_rst_n),
    .gate_n(cfg_gate_n),
    .reset(cfg_reset),
    .reset_done()
  );

  rde_reset_sync u_cfg_reset_core (
    .clk(clk),
    .reset_in_n(cfg_rst_n),
    .gate_n(),
    .reset(port_reset),
    .reset_done(port_reset_done)
  );

  rde_ingress u_ingress (
    .clk(clk),
    .reset(reset),
    .port_gate_n(core_gate_n),
    .test_enable(scan_en),
    .enable(enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_header(in_header),
    .in_meta(in_meta),
    .arrival_valid(arrival_valid),
    .arrival_header(arrival_header),
    .arrival_meta(arrival_meta),
    .arrival_stamp(arrival_stamp),
    .arrival_take(arrival_take),
    .accepted(accepted)
  );

  rde_dispatch u_dispatch (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .arrival_valid(arrival_valid),
    .arrival_header(arrival_header),
    .arrival_meta(arrival_meta),
    .arrival_stamp(arrival_stamp),
    .arrival_take(arrival_take),
    .head_valid(head_valid),
    .head_context(head_context),
    .head_bank(head_bank),
    .head_pc(head_pc),
    .head_stamp(head_stamp),
    .pop(pop),
    .access_request(access_request),
    .access_done(access_done),
    .access_grant(access_grant),
    .credit_return(credit_return),
    .done_valid(done_valid),
    .done_finish(done_finish),
    .issue_valid(issue_valid),
    .issue_resume(issue_resume),
    .issue_context(issue_context),
    .issue_bank(issue_bank),
    .issue_pc(issue_pc),
    .issue_count(issue_count),
    .issue_stamp(issue_stamp),
    .issue_header(issue_header),
    .issue_meta(issue_meta),
    .issue_access(issue_access)
  );

  rde_ready_lists u_ready_lists (
    .clk(clk),
    .reset(reset),
    .pop(pop),
    .push_valid(push_valid),
    .push_list(push_list),
    .push_context(push_context),
    .push_bank(push_bank),
    .push_pc(push_pc),
    .push_stamp(push_stamp),
    .head_valid(head_valid),
    .head_context(head_context),
    .head_bank(head_bank),
    .head_pc(head_pc),
    .head_stamp(head_stamp)
  );

  // a park takes a context as it enters the park register, and a resume
  // gives its context back once the bank read has been launched
  rde_context_alloc u_context_alloc (
    .clk(clk),
    .reset(reset),
    .grant_request(done_valid & !done_finish),
    .grant_context(grant_context),
    .retire_valid(issue_valid & issue_resume),
    .retire_context(issue_context),
    .contexts_in_use(contexts_in_use)
  );

  rde_context_store u_context_store (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .issue_valid(issue_valid),
    .issue_resume(issue_resume),
    .issue_context(issue_context),
    .issue_bank(issue_bank),
    .issue_pc(issue_pc),
    .issue_count(issue_count),
    .issue_stamp(issue_stamp),
    .issue_header(issue_header),
    .issue_meta(issue_meta),
    .pass_valid(pass_valid),
    .pass_header(pass_header),
    .pass_meta(pass_meta),
    .pass_state(pass_state),
    .done_valid(done_valid),
    .done_finish(done_finish),
    .done_header(done_header),
    .done_meta(done_meta),
    .done_state(done_state),
    .grant_context(grant_context),
    .push_valid(push_valid),
    .push_list(push_list),
    .push_context(push_context),
    .push_bank(push_bank),
    .push_pc(push_pc),
    .push_stamp(push_stamp)
  );

  rde_program u_program (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .issue_valid(issue_valid),
    .issue_pc(issue_pc),
    .issue_access(issue_access),
    .access_write(access_write),
    .access_address(access_address),
    .access_valid_bit(access_valid_bit),
    .stage(stage),
    .program_select(program_select),
    .program_seed(program_seed),
    .program_action(program_action),
    .program_branch(program_branch),
    .program_done(program_done),
    .program_read_data(program_read_data),
    .table_access_valid(table_access_valid),
    .table_access_write(table_access_write),
    .table_access_address(table_access_address),
    .table_access_valid_bit(table_access_valid_bit)
  );

  rde_key_extract u_key_extract (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .pass_valid(pass_valid),
    .pass_header(pass_header),
    .pass_meta(pass_meta),
    .pass_state(pass_state),
    .program_select(program_select),
    .program_seed(program_seed),
    .program_action(program_action),
    .program_branch(program_branch),
    .key_valid(key_valid),
    .key(key),
    .key_seed(key_seed),
    .key_header(key_header),
    .key_meta(key_meta),
    .key_count(key_count),
    .key_stamp(key_stamp),
    .key_action(key_action),
    .key_branch(key_branch)
  );

  rde_hash u_hash (
    .key(key),
    .seed(key_seed),
    .way_index(way_index)
  );

  rde_match u_match (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .key_valid(key_valid),
    .key(key),
    .way_index(way_index),
    .key_header(key_header),
    .key_meta(key_meta),
    .key_count(key_count),
    .key_stamp(key_stamp),
    .key_action(key_action),
    .key_branch(key_branch),
    .table_access_valid(table_access_valid),
    .table_access_write(table_access_write),
    .table_access_address(table_access_address),
    .table_access_valid_bit(table_access_valid_bit),
    .stage(stage[159:0]),
    .program_done(program_done),
    .program_read_data(program_read_data),
    .match_valid(match_valid),
    .match_hit(match_hit),
    .match_action_data(match_action_data),
    .match_header(match_header),
    .match_meta(match_meta),
    .match_count(match_count),
    .match_stamp(match_stamp),
    .match_action(match_action),
    .match_branch(match_branch),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  rde_action_merge u_action_merge (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .match_valid(match_valid),
    .match_hit(match_hit),
    .match_action_data(match_action_data),
    .match_header(match_header),
    .match_meta(match_meta),
    .match_count(match_count),
    .match_stamp(match_stamp),
    .match_action(match_action),
    .match_branch(match_branch),
    .done_valid(done_valid),
    .done_finish(done_finish),
    .done_pass_limit(done_pass_limit),
    .done_header(done_header),
    .done_meta(done_meta),
    .done_state(done_state)
  );

  rde_egress u_egress (
    .clk(clk),
    .reset(reset),
    .port_gate_n(core_gate_n),
    .test_enable(scan_en),
    .finish_valid(done_valid & done_finish),
    .finish_header(done_header),
    .finish_meta(done_meta),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_header(out_header),
    .out_meta(out_meta),
    .credit_return(credit_return),
    .departed(departed)
  );

  rde_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .cfg_gate_n(cfg_gate_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .port_reset_done(port_reset_done),
    .test_enable(scan_en),
    .enable(enable),
    .stage(stage),
    .access_request(access_request),
    .access_grant(access_grant),
    .access_write(access_write),
    .access_address(access_address),
    .access_valid_bit(access_valid_bit),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .contexts_in_use(contexts_in_use),
    .accepted(accepted),
    .departed(departed),
    .pass_limit(done_valid & done_pass_limit)
  );

endmodule
