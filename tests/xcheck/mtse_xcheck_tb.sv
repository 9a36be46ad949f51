// Four-state reset testbench

`timescale 1ns / 1ps

module mtse_xcheck_tb;

  localparam real CLK_PERIOD_NS = 10.85;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_PHASE_NS = 3.3;
  localparam logic [31:0] IDENTITY = 32'h4D545345;

  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        spec_ready;
  logic        cfg_req;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0]  scan_in;
  wire         spec_valid;
  wire  [8:0]  spec_bin;
  wire  [31:0] spec_value;
  wire  [31:0] cfg_rdata;
  wire         cfg_ack;
  wire  [7:0]  scan_out;

  logic clk_checking;
  logic cfg_checking;
  int   failures;
  int   clk_checks;
  int   cfg_checks;

  mtse dut (
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .clk        (clk),
    .rst_n      (rst_n),
    .spec_valid (spec_valid),
    .spec_ready (spec_ready),
    .spec_bin   (spec_bin),
    .spec_value (spec_value),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks, out of phase
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  initial begin
    #5000;
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  task automatic fail(string text);
    $display("xcheck: %0.2f ns: %s", $realtime, text);
    failures++;
  endtask

  // Control outputs, and spectrum data while spec_valid is high, stay known once the resets are over
  always @(posedge clk) begin
    #2;
    if (clk_checking) begin
      clk_checks++;
      if ($isunknown(spec_valid)) fail($sformatf("spec_valid is %b", spec_valid));
      if (spec_valid === 1'b1 && $isunknown({spec_bin, spec_value})) fail("spectrum data unknown while spec_valid is high");
    end
  end

  always @(posedge cfg_clk) begin
    #2;
    if (cfg_checking) begin
      cfg_checks++;
      if ($isunknown(cfg_ack)) fail($sformatf("cfg_ack is %b", cfg_ack));
    end
  end

  // Read one register; cfg_rdata must be known with the acknowledge
  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    @(negedge cfg_clk);
    cfg_addr = address;
    cfg_write = 1'b0;
    cfg_req = 1'b1;
    for (int cycle = 0; cycle < 8 && cfg_ack !== 1'b1; cycle++) @(posedge cfg_clk) #2;
    value = cfg_rdata;
    if (cfg_ack !== 1'b1) fail($sformatf("no acknowledge of a read of 0x%03h within 8 cycles", address));
    if ($isunknown(cfg_rdata)) fail($sformatf("cfg_rdata is %h with the acknowledge of 0x%03h", cfg_rdata, address));
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_addr = 'x;
    cfg_write = 1'bx;
    for (int cycle = 0; cycle < 8 && cfg_ack !== 1'b0; cycle++) @(posedge cfg_clk) #2;
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack of 0x%03h did not fall within 8 cycles", address));
    $display("xcheck: read 0x%03h = %h", address, value);
  endtask

  initial begin
    logic [31:0] value;
    clk_checking = 1'b0;
    cfg_checking = 1'b0;
    failures = 0;
    clk_checks = 0;
    cfg_checks = 0;

    // Start with every input unknown but the test pins, and check each domain from the edge that ends its reset
    {rst_n, cfg_rst_n, smp_valid, spec_ready, cfg_req} = 'x;
    {smp_i, smp_q, cfg_write, cfg_addr, cfg_wdata, scan_in} = 'x;

    // Assert each reset after an edge of its clock and release it after two more, its minimum length
    fork
      begin
        @(posedge clk);
        #0.5;
        rst_n = 1'b0;
        smp_valid = 1'b0;
        spec_ready = 1'b0;
        $display("xcheck: %0.2f ns: rst_n asserted", $realtime);
        repeat (2) @(posedge clk);
        #0.6;
        rst_n = 1'b1;
        $display("xcheck: %0.2f ns: rst_n released", $realtime);
        repeat (2) @(posedge clk);
        clk_checking = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        #0.5;
        cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
        $display("xcheck: %0.2f ns: cfg_rst_n asserted", $realtime);
        repeat (2) @(posedge cfg_clk);
        #0.6;
        cfg_rst_n = 1'b1;
        $display("xcheck: %0.2f ns: cfg_rst_n released", $realtime);
        repeat (2) @(posedge cfg_clk);
        cfg_checking = 1'b1;
      end
    join
    #0.5;
    $display("xcheck: %0.2f ns: both resets over; spec_valid %b, cfg_ack %b, cfg_rdata %h, spec_bin %h, spec_value %h, scan_out %b",
             $realtime, spec_valid, cfg_ack, cfg_rdata, spec_bin, spec_value, scan_out);

    // Read the identity first, then the status and the drop count
    read_register(10'h002, value);
    if (value !== IDENTITY) fail($sformatf("ID reads %h, not %h", value, IDENTITY));
    read_register(10'h001, value);
    read_register(10'h003, value);
    repeat (20) @(posedge clk);

    $display("xcheck: %0d clk and %0d cfg_clk edges checked", clk_checks, cfg_checks);
    if (failures != 0 || clk_checks == 0 || cfg_checks == 0) begin
      $display("XCHECK FAIL: %0d unknown or wrong values", failures);
      $error("four-state check failed");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
