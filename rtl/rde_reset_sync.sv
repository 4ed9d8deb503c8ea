module rde_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic gate_n,
  output logic reset
);

  logic first_stage_n;
  logic assert_meta;

  // port gate: asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      gate_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      gate_n <= first_stage_n;
    end
  end

  // logic reset: both edges resynchronized, so that no register sees
  // the asynchronous assertion part-way through a cycle
  always_ff @(posedge clk) begin
    assert_meta <= !gate_n;
    reset <= assert_meta;
  end

endmodule
