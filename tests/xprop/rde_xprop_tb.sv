`timescale 1ns/1ps

module rde_xprop_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam int RESET_CFG_CYCLES = 4;
  localparam int CYCLES_AFTER_RESET = 400;
  localparam int HANDSHAKE_CFG_CYCLES = 50;
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic out_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire in_ready;
  wire out_valid;
  wire [511:0] out_header;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  string control_outputs [3] = '{"in_ready", "out_valid", "cfg_ack"};
  bit checking = 1'b0;
  bit done = 1'b0;
  int core_cycles = 0;
  int checks = 0;
  int failures = 0;
  int unknown [3] = '{0, 0, 0};
  int high [3] = '{0, 0, 0};
  int high_in_reset [3] = '{0, 0, 0};
  logic first_header_unknown;

  rde dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_header('0),
    .in_meta('0),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_header(out_header),
    .out_meta(),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  always #(CORE_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  initial begin
    #((RESET_CFG_CYCLES + 4 * HANDSHAKE_CFG_CYCLES + 10) * CFG_PERIOD_NS + CYCLES_AFTER_RESET * CORE_PERIOD_NS);
    $fatal(1, "XPROP FAIL: watchdog");
  end

  task automatic sample(int index, logic value, bit in_reset);
    string name = control_outputs[index];
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $error("%s is unknown at %0t, %0s", name, $time, in_reset ? "in reset" : "after the reset");
      unknown[index]++;
    end else if (value && in_reset) begin
      if (high_in_reset[index] == 0)
        $error("%s is high at %0t while its domain is in reset", name, $time);
      high_in_reset[index]++;
    end else if (value) begin
      high[index]++;
    end
  endtask

  // every core cycle from the assertion of the resets, sampled mid-cycle
  always @(negedge clk) begin
    if (core_cycles == 1)
      first_header_unknown = $isunknown(out_header);
    if (checking && !done) begin
      sample(0, in_ready, !rst_n);
      sample(1, out_valid, !rst_n);
      sample(2, cfg_ack, !cfg_rst_n);
    end
    core_cycles++;
  end

  task automatic access(logic write, logic [15:0] address, logic [31:0] data);
    int waited = 0;
    checks++;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && waited < HANDSHAKE_CFG_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $error("no acknowledge of the access to 0x%04h", address);
      failures++;
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < HANDSHAKE_CFG_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      $error("the acknowledge of the access to 0x%04h stays high", address);
      failures++;
    end
  endtask

  initial begin
    int asserted;
    int start;
    $timeformat(-9, 3, " ns", 0);

    // a few cycles from X, then both resets assert between clock edges
    repeat (3) @(posedge clk);
    #(CORE_PERIOD_NS / 4);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    checking = 1'b1;
    asserted = core_cycles;
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    start = core_cycles;

    access(1'b0, STATUS, '0);
    access(1'b1, CONTROL, 32'h1);
    while (core_cycles - start < CYCLES_AFTER_RESET) begin
      @(negedge clk);
      out_ready = $urandom_range(1);
    end
    done = 1'b1;

    foreach (control_outputs[index]) begin
      checks++;
      if (unknown[index] > 0 || high_in_reset[index] > 0)
        failures++;
      $display("%s: unknown in %0d cycles, high in %0d cycles in reset and %0d after", control_outputs[index],
               unknown[index], high_in_reset[index], high[index]);
    end

    checks++;
    if (high[0] == 0) begin
      $error("in_ready never rose after ENABLE was set");
      failures++;
    end

    // the output register has no reset, so an unknown header in the first cycle shows that the run starts from X
    checks++;
    if (first_header_unknown !== 1'b1) begin
      $error("out_header is known in the first cycle, so the run did not start from X");
      failures++;
    end

    $display("xprop: %0d core cycles in reset, %0d after", start - asserted, core_cycles - start);
    $display("xprop: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
