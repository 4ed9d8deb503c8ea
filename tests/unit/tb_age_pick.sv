module tb_age_pick;

  logic [8:0] valid;
  logic [8:0][15:0] stamp;
  logic [8:0] winner;
  int errors = 0;
  int checks = 0;

  rde_age_pick dut (
    .candidate_valid(valid),
    .candidate_stamp(stamp),
    .winner(winner)
  );

  // reference: smallest distance from a base that is older than every stamp
  function automatic logic [8:0] oldest(logic [8:0] v, logic [8:0][15:0] s, logic [15:0] base);
    logic [8:0] result = '0;
    int best = -1;
    int best_age = 0;
    for (int i = 0; i < 9; i++) begin
      if (v[i]) begin
        int age = int'(16'(s[i] - base));
        if (best < 0 || age < best_age) begin
          best = i;
          best_age = age;
        end
      end
    end
    if (best >= 0)
      result[best] = 1'b1;
    return result;
  endfunction

  task automatic check(logic [15:0] base, string name);
    logic [8:0] expected;
    #1;
    expected = oldest(valid, stamp, base);
    checks++;
    if (winner !== expected) begin
      errors++;
      if (errors < 10)
        $display("FAIL %s valid %b stamps %p winner %b expected %b", name, valid, stamp, winner, expected);
    end
  endtask

  initial begin
    // wrap across zero
    valid = 9'b1_0000_0011;
    stamp = '0;
    stamp[0] = 16'h0002;
    stamp[1] = 16'hfffe;
    stamp[8] = 16'h0001;
    check(16'hff00, "wrap");

    valid = '0;
    check(16'h0000, "none");

    for (int i = 0; i < 9; i++) begin
      valid = 9'(1) << i;
      stamp = {9{16'h1234}};
      check(16'h1000, "single");
    end

    valid = '1;
    for (int i = 0; i < 9; i++)
      stamp[i] = 16'h7ff0 + 16'(8 - i);
    check(16'h7f00, "across 0x8000");

    // live stamps lie within a window narrower than 2^15, distinct by construction
    for (int n = 0; n < 200000; n++) begin
      logic [15:0] base;
      base = 16'($urandom);
      valid = 9'($urandom);
      for (int i = 0; i < 9; i++) begin
        int offset;
        if (n % 4 == 0)
          offset = $urandom_range(0, 32758) / 9 * 9 + i;
        else
          offset = $urandom_range(0, 400) * 9 + i;
        stamp[i] = base + 16'(offset);
      end
      check(base, "random");
    end

    $display("age_pick: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "age_pick failed");
    $finish;
  end

endmodule
