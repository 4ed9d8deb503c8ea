`timescale 1ns/1ps

module rde_scan_tb;

`include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int CYCLES = 2 * LONGEST_CHAIN + 64;

  logic clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int failures = 0;

  // both clocks shift at 100 MHz from one source
  rde dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(clk),
    .cfg_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_header('0),
    .in_meta('0),
    .out_valid(),
    .out_ready(1'b0),
    .out_header(),
    .out_meta(),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #((CYCLES + 16) * PERIOD_NS);
    $fatal(1, "SCAN FAIL: watchdog after %0d cycles", CYCLES + 16);
  end

  function automatic bit follows(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unknown_bits(int chain, int from);
    int count = 0;
    for (int cycle = from; cycle < CYCLES; cycle++)
      if ($isunknown(seen[chain][cycle]))
        count++;
    return count;
  endfunction

  // a scan output shows its input after one cycle per flop, inverted once per flop
  task automatic check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    if (follows(chain, length, CHAIN_INVERTS[chain])) begin
      $display("chain %0d: %0d flops, %0sinverted, %0d bits compared", chain, length,
               CHAIN_INVERTS[chain] ? "" : "not ", CYCLES - length);
      return;
    end
    failures++;
    for (int delay = 1; delay < CYCLES - 32; delay++)
      for (int inverted = 0; inverted < 2; inverted++)
        if (follows(chain, delay, inverted)) begin
          $error("chain %0d: shifts through %0d flops %0sinverted, expected %0d %0sinverted", chain, delay,
                 inverted ? "" : "not ", length, CHAIN_INVERTS[chain] ? "" : "not ");
          return;
        end
    $error("chain %0d: output follows no delay of its input, %0d unknown bits after %0d cycles", chain,
           unknown_bits(chain, length), length);
  endtask

  initial begin
    int unsigned state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1);

    // drive on the falling edge, and sample what the rising edge before it shifted out
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    $display("scan: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
