module tb_ready_lists;

  import rde_pkg::*;

  logic clk = 1'b0;
  logic reset;
  logic [7:0] pop;
  logic push_valid;
  logic [2:0] push_list;
  logic [7:0] push_context;
  logic push_bank;
  logic [5:0] push_pc;
  logic [15:0] push_stamp;
  logic [7:0] head_valid;
  logic [7:0][7:0] head_context;
  logic [7:0] head_bank;
  logic [7:0][5:0] head_pc;
  logic [7:0][15:0] head_stamp;

  typedef struct packed {
    logic [7:0] context_id;
    logic bank;
    logic [5:0] pc;
    logic [15:0] stamp;
  } entry_t;

  entry_t lists [8][$];
  bit busy [256];
  int next_context = 0;
  int errors = 0;
  int checks = 0;
  int pops = 0;
  int pushes = 0;
  int same_list = 0;
  int back_to_back = 0;
  int link_reads = 0;
  int longest = 0;
  int last_pop = -1;
  int pops_at_length [0:5];

  rde_ready_lists dut (.*);

  always #5 clk = !clk;

  // a pop must never read the link that a push writes in the same cycle
  always @(posedge clk) begin
    if (!reset && dut.read_enable && dut.write_enable && dut.read_context == dut.write_context) begin
      errors++;
      $display("FAIL link of context %0d read and written in one cycle", dut.read_context);
    end
    if (!reset && dut.read_enable)
      link_reads++;
  end

  // adjacent numbers share one link word, so pushing them in turn checks the write mask
  function automatic int free_context(bit adjacent);
    for (int k = 0; k < 256; k++) begin
      int c;
      c = adjacent ? (next_context + k) % 256 : $urandom_range(0, 255);
      if (!busy[c]) begin
        next_context = c + 1;
        return c;
      end
    end
    return -1;
  endfunction

  task automatic check_heads(string where);
    checks++;
    for (int i = 0; i < 8; i++) begin
      bit expected_valid;
      expected_valid = lists[i].size() != 0;
      if (head_valid[i] !== expected_valid) begin
        errors++;
        if (errors < 20)
          $display("FAIL %s list %0d valid %b expected %b", where, i, head_valid[i], expected_valid);
      end else if (expected_valid) begin
        entry_t head;
        head = {head_context[i], head_bank[i], head_pc[i], head_stamp[i]};
        if (head !== lists[i][0]) begin
          errors++;
          if (errors < 20)
            $display("FAIL %s list %0d head %h expected %h, length %0d", where, i, head, lists[i][0], lists[i].size());
        end
      end
    end
  endtask

  // one cycle: pop list p and push to list q, -1 for none
  task automatic cycle(int p, int q, bit adjacent, string where);
    entry_t entry;
    int c;
    pop = '0;
    push_valid = 1'b0;
    if (p >= 0 && lists[p].size() != 0)
      pop[p] = 1'b1;
    c = q >= 0 ? free_context(adjacent) : -1;
    if (c >= 0) begin
      entry.context_id = 8'(c);
      entry.bank = 1'($urandom);
      entry.pc = 6'($urandom);
      entry.stamp = 16'($urandom);
      push_valid = 1'b1;
      push_list = 3'(q);
      {push_context, push_bank, push_pc, push_stamp} = entry;
    end

    @(posedge clk);
    if (pop != 0) begin
      int l;
      entry_t gone;
      l = $clog2(pop);
      if (lists[l].size() > longest)
        longest = lists[l].size();
      if (lists[l].size() <= 5)
        pops_at_length[lists[l].size()]++;
      if (push_valid && push_list == 3'(l))
        same_list++;
      if (last_pop == l)
        back_to_back++;
      last_pop = l;
      gone = lists[l].pop_front();
      busy[gone.context_id] = 1'b0;
      pops++;
    end else begin
      last_pop = -1;
    end
    if (push_valid) begin
      lists[q].push_back(entry);
      busy[c] = 1'b1;
      pushes++;
    end

    #1;
    pop = '0;
    push_valid = 1'b0;
    check_heads(where);
  endtask

  initial begin
    pop = '0;
    push_valid = 1'b0;
    push_list = '0;
    {push_context, push_bank, push_pc, push_stamp} = '0;
    reset = 1'b1;
    repeat (3) @(posedge clk);
    #1 reset = 1'b0;
    check_heads("reset");

    // every length from 0 to 6, drained by back-to-back pops
    for (int l = 0; l <= 6; l++) begin
      for (int k = 0; k < l; k++)
        cycle(-1, 3, 1, "build");
      for (int k = 0; k < l; k++)
        cycle(3, -1, 0, "drain");
      cycle(3, -1, 0, "empty");
    end

    // a push and a pop of one list in one cycle, at every length
    for (int l = 0; l <= 6; l++) begin
      for (int k = 0; k < l; k++)
        cycle(-1, 5, 1, "build");
      for (int k = 0; k < 4; k++)
        cycle(5, 5, 1, "pop and push");
      while (lists[5].size() != 0)
        cycle(5, -1, 0, "drain");
    end

    // back-to-back pops, most with a push to the same list
    for (int k = 0; k < 8; k++)
      cycle(-1, 0, 1, "build");
    for (int k = 0; k < 12; k++)
      cycle(0, k % 3 == 0 ? -1 : 0, 1, "pop with push");
    while (lists[0].size() != 0)
      cycle(0, -1, 0, "drain");

    // two lists popped in turn
    for (int k = 0; k < 10; k++) begin
      cycle(-1, 1, 1, "build");
      cycle(-1, 2, 1, "build");
    end
    for (int k = 0; k < 20; k++)
      cycle(1 + k % 2, k % 4 == 0 ? 1 : -1, 1, "alternate");
    for (int i = 0; i < 8; i++)
      while (lists[i].size() != 0)
        cycle(i, -1, 0, "drain");

    // random traffic with bursts on one list
    for (int n = 0; n < 300000; n++) begin
      int p;
      int q;
      int focus;
      int push_percent;
      focus = (n / 500) % 8;
      p = $urandom_range(0, 3) == 0 ? $urandom_range(0, 7) : focus;
      if ($urandom_range(0, 9) < 3)
        p = -1;
      push_percent = (n / 20000) % 2 == 0 ? 60 : 40;
      q = -1;
      if ($urandom_range(0, 99) < push_percent)
        q = $urandom_range(0, 1) ? focus : $urandom_range(0, 7);
      cycle(p, q, 1'($urandom_range(0, 1)), "random");
    end

    // all 256 contexts in uneven lists, then emptied
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 300; k++)
        cycle($urandom_range(0, 9) == 0 ? $urandom_range(0, 7) : -1, $urandom_range(0, 2) == 0 ? 6 : $urandom_range(0, 7), 1, "fill");
      for (int k = 0; k < 400; k++)
        cycle($urandom_range(0, 7), $urandom_range(0, 4) == 0 ? $urandom_range(0, 7) : -1, 0, "empty out");
    end

    $display("ready_lists: %0d checks, %0d pops, %0d pushes, %0d link reads", checks, pops, pushes, link_reads);
    $display("ready_lists: %0d back-to-back pops of one list, %0d cycles with a push and a pop of one list", back_to_back, same_list);
    $display("ready_lists: pops at lengths 1 to 5: %0d %0d %0d %0d %0d, longest list popped %0d",
             pops_at_length[1], pops_at_length[2], pops_at_length[3], pops_at_length[4], pops_at_length[5], longest);
    $display("ready_lists: %0d errors", errors);
    if (errors != 0 || pops_at_length[1] == 0 || pops_at_length[5] == 0 || back_to_back == 0 || same_list == 0)
      $fatal(1, "ready_lists failed");
    $finish;
  end

endmodule
