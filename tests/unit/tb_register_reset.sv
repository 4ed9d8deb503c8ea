module tb_register_reset;

  timeunit 1ns;
  timeprecision 1ps;

  import rde_pkg::*;

  localparam real CFG_PERIOD = 10.0;
  localparam int ACK_TIMEOUT = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic in_ready;
  logic out_valid;
  logic [HEADER_BITS-1:0] out_header;
  logic [META_BITS-1:0] out_meta;
  logic [31:0] scan_out;

  real clk_period = 1.176;
  bit clk_stopped = 1'b1;
  int errors = 0;
  int checks = 0;
  int acknowledges = 0;
  bit expected_enable = 1'b0;
  real slow_periods[3] = '{23.0, 41.0, 97.0};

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
    .out_ready(1'b1),
    .out_header(out_header),
    .out_meta(out_meta),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks: clk holds low from its next falling edge while stopped
  initial forever begin
    #(CFG_PERIOD / 2.0);
    cfg_clk = ~cfg_clk;
  end

  initial forever begin
    #(clk_period / 2.0);
    if (clk || !clk_stopped)
      clk = ~clk;
  end

  always @(posedge cfg_ack)
    acknowledges++;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // one access as the master makes it: raise, wait for the acknowledge, lower, wait for its fall
  task automatic access(bit write, bit [31:0] data, string what);
    int count = acknowledges;
    int waited = 0;
    cfg_write = write;
    cfg_addr = ADDR_CONTROL;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    checks++;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("%s: no acknowledge within %0d cfg_clk cycles", what, ACK_TIMEOUT));
      cfg_req = 1'b0;
      return;
    end
    if (!write && cfg_rdata !== {31'b0, expected_enable})
      fail($sformatf("%s: CONTROL read %h, expected %0d", what, cfg_rdata, expected_enable));
    if (write)
      expected_enable = data[0];
    @(posedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0)
      fail($sformatf("%s: acknowledge still high %0d cycles after the request fell", what, ACK_TIMEOUT));
    repeat (4)
      @(posedge cfg_clk);
    if (acknowledges != count + 1)
      fail($sformatf("%s: %0d acknowledges for one request", what, acknowledges - count));
  endtask

  // A register-port reset, with the core reset beside it when asked, and a request in the
  // first cfg_clk cycle after the release. With clk stopped, clk starts some cycles later.
  task automatic reset_round(real period, bit stop, bit core_reset, int start_delay, bit write, string what);
    clk_period = period;
    if (stop)
      clk_stopped = 1'b1;
    @(posedge cfg_clk);
    #(1.3);
    cfg_rst_n = 1'b0;
    if (core_reset) begin
      rst_n = 1'b0;
      expected_enable = 1'b0;
    end
    #(25.0);
    cfg_rst_n = 1'b1;
    if (core_reset) begin
      #(3.0);
      rst_n = 1'b1;
    end
    repeat (4)
      @(posedge cfg_clk);
    #(1.0);
    fork
      access(write, {31'b0, !expected_enable}, what);
      if (stop) begin
        repeat (start_delay)
          @(posedge cfg_clk);
        clk_stopped = 1'b0;
      end
    join
    clk_stopped = 1'b0;
  endtask

  initial begin
    // power-up: every register from X, both resets given and released with clk stopped.
    // the resets start high, since the simulator clears a register only on the falling edge
    #(2.0);
    reset_round(1.176, 1'b1, 1'b1, 7, 1'b1, "power-up, clk stopped");
    access(1'b0, 32'b0, "read after power-up");

    // register-port reset alone, clk stopped, then running at speed
    for (int delay = 1; delay <= 20; delay += 6)
      reset_round(1.176, 1'b1, 1'b0, delay, delay % 2, $sformatf("clk stopped, started after %0d cycles", delay));

    // clk slower than cfg_clk, so that its copy of the reset leaves last
    foreach (slow_periods[i]) begin
      real period = slow_periods[i];
      reset_round(period, 1'b0, 1'b0, 0, 1'b0, $sformatf("clk at %0.1f ns", period));
      reset_round(period, 1'b0, 1'b1, 0, 1'b1, $sformatf("clk at %0.1f ns, both resets", period));
      access(1'b0, 32'b0, $sformatf("read at %0.1f ns", period));
    end

    // both resets with clk stopped, and clk at speed, where its copy leaves first
    reset_round(1.176, 1'b1, 1'b1, 3, 1'b1, "both resets, clk stopped");
    reset_round(1.176, 1'b0, 1'b0, 0, 1'b0, "clk at speed");
    reset_round(1.176, 1'b0, 1'b1, 0, 1'b1, "clk at speed, both resets");
    access(1'b0, 32'b0, "last read");

    $display("register_reset: %0d accesses, %0d errors", checks, errors);
    $finish;
  end

endmodule
