// Wrapper register clock watch

// Verdicts of every watched wrapper
package register_clock_watch_results;

  int    watchers = 0;
  int    reported = 0;
  int    gated = 0;
  string failed [$];

endpackage

module register_clock_watch #(
  parameter bit GATED = 1'b1
) (
  input logic register_clk,
  input logic p0_enable,
  input logic csb0,
  input logic test_mode
);

  import register_clock_watch_results::*;

  string   path;
  longint  cycles = 0;
  longint  edges = 0;
  longint  extra = 0;
  longint  missing = 0;
  longint  unknown = 0;
  longint  selects = 0;
  longint  wrong_selects = 0;
  realtime first_fault = 0.0;
  bit      counting = 1'b0;
  bit      expect_rise = 1'b0;
  bit      acted = 1'b0;
  bit      requested = 1'b0;
  int      rises = 0;

  initial begin
    path = $sformatf("%m");
    watchers++;
    if (GATED) gated++;
  end

  always @(posedge register_clk) rises++;

  // Judge the rises between two falling edges of clk. A gated wrapper's registers must be clocked at
  // a request, at the access that it makes and at the capture after that, and at every edge in test
  // mode; a free wrapper's at every edge. The select must follow the requests, since with csb0 low
  // at every edge the macro and the registers would be clocked in every cycle, and every other count
  // here would still agree.
  always @(negedge mtse_tb.clk) begin
    if (counting) begin
      cycles++;
      edges += rises;
      if (rises > int'(expect_rise)) begin
        if (extra == 0 && missing == 0) first_fault = $realtime;
        extra += rises - int'(expect_rise);
      end else if (rises < int'(expect_rise)) begin
        if (extra == 0 && missing == 0) first_fault = $realtime;
        missing++;
      end
    end
    rises = 0;

    // Expect csb0 low exactly after a request, outside test mode
    if (counting && test_mode === 1'b0) begin
      if (csb0 === 1'b0) selects++;
      if (csb0 !== !requested) begin
        if (extra == 0 && missing == 0 && wrong_selects == 0) first_fault = $realtime;
        wrong_selects++;
      end
    end
    requested = p0_enable === 1'b1;

    if (!counting && mtse_tb.rst_n === 1'b1) counting = 1'b1;
    if (counting && (p0_enable !== 1'b0 && p0_enable !== 1'b1 || csb0 !== 1'b0 && csb0 !== 1'b1)) unknown++;
    expect_rise = !GATED || p0_enable === 1'b1 || csb0 === 1'b0 || acted || test_mode === 1'b1;
    acted = csb0 === 1'b0;
  end

  final begin
    bit bad;
    bad = extra != 0 || missing != 0 || unknown != 0 || wrong_selects != 0 || cycles == 0 || selects == 0;
    $display("registers: %s %s %7d edges in %7d clk cycles, %0d not expected, %0d missing, %0d unknown inputs, %0d selects, %0d not after a request: %s",
             path, GATED ? "gated" : "free ", edges, cycles, extra, missing, unknown, selects, wrong_selects,
             bad ? "FAIL" : "pass");
    if (extra != 0 || missing != 0 || wrong_selects != 0)
      $display("registers: %s: first fault at %0.2f ns", path, first_fault);
    if (bad) failed.push_back(path);
    reported++;
    if (reported == watchers) begin
      $display("registers: %0d wrappers watched, %0d of them gated, %0d failed", watchers, gated, failed.size());
      if (failed.size() == 0 && gated == 7 && watchers == 9) $display("REGISTERS PASS");
      else $display("REGISTERS FAIL");
    end
  end

endmodule

bind mtse_sram512 register_clock_watch #(.GATED(GATE_PORT0)) u_register_clock_watch (
  .register_clk (register_clk),
  .p0_enable    (p0_enable),
  .csb0         (u_macro.csb0),
  .test_mode    (test_mode)
);

bind mtse_sram256 register_clock_watch #(.GATED(GATE_PORT0)) u_register_clock_watch (
  .register_clk (register_clk),
  .p0_enable    (p0_enable),
  .csb0         (u_macro.csb0),
  .test_mode    (test_mode)
);
