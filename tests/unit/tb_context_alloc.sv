module tb_context_alloc;

  logic clk = 1'b0;
  logic reset;
  logic grant_request;
  logic [7:0] grant_context;
  logic retire_valid;
  logic [7:0] retire_context;
  logic [8:0] contexts_in_use;
  bit used [256];
  int in_use = 0;
  int peak = 0;
  int errors = 0;
  int checks = 0;

  rde_context_alloc dut (.*);

  always #5 clk = !clk;

  function automatic int lowest_free();
    for (int i = 0; i < 256; i++)
      if (!used[i])
        return i;
    return -1;
  endfunction

  function automatic int random_used();
    int start;
    start = $urandom_range(0, 255);
    for (int k = 0; k < 256; k++)
      if (used[(start + k) % 256])
        return (start + k) % 256;
    return -1;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  initial begin
    reset = 1'b1;
    grant_request = 1'b0;
    retire_valid = 1'b0;
    retire_context = '0;
    repeat (3) @(posedge clk);
    #1 reset = 1'b0;

    // phases fill to 256, drain, then mix, so every group boundary is crossed
    for (int cycle = 0; cycle < 400000; cycle++) begin
      int phase;
      int expected;
      int victim;
      phase = (cycle / 3000) % 4;
      expected = lowest_free();
      victim = random_used();
      case (phase)
        0: begin
          grant_request = expected >= 0 && chance(90);
          retire_valid = victim >= 0 && chance(10);
        end
        1: begin
          grant_request = expected >= 0 && chance(10);
          retire_valid = victim >= 0 && chance(90);
        end
        default: begin
          grant_request = expected >= 0 && chance(50);
          retire_valid = victim >= 0 && chance(50);
        end
      endcase
      retire_context = 8'(victim);
      #1;
      checks++;
      if (expected >= 0 && grant_context !== 8'(expected)) begin
        errors++;
        if (errors < 10)
          $display("FAIL cycle %0d grant %0d expected %0d", cycle, grant_context, expected);
      end
      if (contexts_in_use !== 9'(in_use)) begin
        errors++;
        if (errors < 10)
          $display("FAIL cycle %0d in use %0d expected %0d", cycle, contexts_in_use, in_use);
      end
      @(posedge clk);
      if (grant_request) begin
        used[expected] = 1'b1;
        in_use++;
      end
      if (retire_valid) begin
        used[victim] = 1'b0;
        in_use--;
      end
      if (in_use > peak)
        peak = in_use;
      #1;
    end

    $display("context_alloc: %0d checks, peak occupancy %0d, %0d errors", checks, peak, errors);
    if (errors != 0 || peak != 256)
      $fatal(1, "context_alloc failed");
    $finish;
  end

endmodule
