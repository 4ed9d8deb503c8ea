module rde_ready_lists
  import rde_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [LISTS-1:0] pop,
  input  logic push_valid,
  input  logic [2:0] push_list,
  input  logic [7:0] push_context,
  input  logic push_bank,
  input  logic [5:0] push_pc,
  input  logic [15:0] push_stamp,
  output logic [LISTS-1:0] head_valid,
  output logic [LISTS-1:0][7:0] head_context,
  output logic [LISTS-1:0] head_bank,
  output logic [LISTS-1:0][5:0] head_pc,
  output logic [LISTS-1:0][15:0] head_stamp
);

  // entry: context [30:23], bank [22], pc [21:16], stamp [15:0]
  localparam int ENTRY_BITS = 31;

  logic [LISTS-1:0][ENTRY_BITS-1:0] head;
  logic [LISTS-1:0][ENTRY_BITS-1:0] second;
  logic [LISTS-1:0][ENTRY_BITS-1:0] tail;
  logic [LISTS-1:0][8:0] length;

  logic [ENTRY_BITS-1:0] push_entry;
  logic [LISTS-1:0] pushing;
  logic [LISTS-1:0][8:0] length_popped;
  logic [LISTS-1:0][8:0] length_kept;
  logic [LISTS-1:0] length_one;
  logic [LISTS-1:0] length_two;
  logic [LISTS-1:0] length_three;
  logic [LISTS-1:0] length_four_up;

  // link read in flight, for the list popped in the last cycle
  logic [LISTS-1:0] pending;
  logic pending_half;
  logic [63:0] read_word;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [LISTS-1:0][ENTRY_BITS-1:0] effective_second;

  logic read_enable;
  logic [7:0] read_context;
  logic write_enable;
  logic [7:0] write_context;
  logic [63:0] write_mask;

  assign push_entry = {push_context, push_bank, push_pc, push_stamp};

  // next length with and without a pop, ready before the pick settles
  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      pushing[i] = push_valid & (push_list == 3'(i));
      length_popped[i] = pushing[i] ? length[i] : length[i] - 9'd1;
      length_kept[i] = pushing[i] ? length[i] + 9'd1 : length[i];
      length_one[i] = length[i] == 9'd1;
      length_two[i] = length[i] == 9'd2;
      length_three[i] = length[i] == 9'd3;
      length_four_up[i] = length[i] >= 9'd4;
    end
  end

  assign read_entry = pending_half ? read_word[32 +: ENTRY_BITS] : read_word[0 +: ENTRY_BITS];

  always_comb begin
    for (int i = 0; i < LISTS; i++)
      effective_second[i] = pending[i] ? read_entry : second[i];
  end

  // link read: the successor of the new head, needed only when it is not the tail
  always_comb begin
    read_enable = 1'b0;
    read_context = '0;
    for (int i = 0; i < LISTS; i++) begin
      if (pop[i] & length_four_up[i]) begin
        read_enable = 1'b1;
        read_context = read_context | effective_second[i][30:23];
      end
    end
  end

  // link write: the old tail points to the pushed entry; the tail's link is
  // read only once the list holds four or more, so shorter lists skip it
  always_comb begin
    write_enable = 1'b0;
    write_context = '0;
    for (int i = 0; i < LISTS; i++) begin
      if (pushing[i] & (length[i] >= 9'd2)) begin
        write_enable = 1'b1;
        write_context = tail[i][30:23];
      end
    end
    write_mask = write_context[0] ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
  end

  rde_regfile_128x64 u_links (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_context[7:1]),
    .read_data(read_word),
    .write_enable(write_enable),
    .write_address(write_context[7:1]),
    .write_mask(write_mask),
    .write_data({2{1'b0, push_entry}})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= pop & length_four_up;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      pending_half <= read_context[0];
  end

  // list registers
  always_ff @(posedge clk) begin
    for (int i = 0; i < LISTS; i++) begin
      if (pop[i]) begin
        if (length_one[i])
          head[i] <= push_entry;
        else
          head[i] <= effective_second[i];
      end else if (pushing[i] & (length[i] == 9'd0)) begin
        head[i] <= push_entry;
      end

      if (pop[i]) begin
        if (length_two[i])
          second[i] <= push_entry;
        else if (length_three[i])
          second[i] <= tail[i];
      end else if (pending[i]) begin
        second[i] <= read_entry;
      end else if (pushing[i] & length_one[i]) begin
        second[i] <= push_entry;
      end

      if (pushing[i])
        tail[i] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      length <= '0;
      head_valid <= '0;
    end else begin
      for (int i = 0; i < LISTS; i++) begin
        length[i] <= pop[i] ? length_popped[i] : length_kept[i];
        head_valid[i] <= pushing[i] | (head_valid[i] & !(pop[i] & length_one[i]));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LISTS; i++) begin
      head_context[i] = head[i][30:23];
      head_bank[i] = head[i][22];
      head_pc[i] = head[i][21:16];
      head_stamp[i] = head[i][15:0];
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(pop));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (pop & ~head_valid) == '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) push_valid |-> length[push_list] < 9'(CONTEXTS));

endmodule
