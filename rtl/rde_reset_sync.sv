module rde_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic gate_n,
  output logic reset,
  output logic reset_done
);

  logic first_stage_n;
  logic release_n;
  logic assert_meta;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage_n <= 1'b0;
      release_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      release_n <= first_stage_n;
    end
  end

  // logic reset: both edges resynchronized, so that no register sees
  // the asynchronous assertion part-way through a cycle
  always_ff @(posedge clk) begin
    assert_meta <= !release_n;
    reset <= assert_meta;
  end

  // the port gate opens only once the logic has seen its reset, even
  // after a reset pulse that spanned no clock edge
  assign gate_n = release_n & !reset;

  // the gate as a register, cleared with the release stage, for another
  // clock domain: low from the assertion, even with clk stopped, and high
  // only once the logic reset that follows it has ended
  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n)
      reset_done <= 1'b0;
    else
      reset_done <= !reset;
  end

endmodule
