// Squarer input watch

module power_input_watch (
  input logic        clk,
  input logic        rst_n,
  input logic        unload_valid,
  input logic [31:0] unload_data0,
  input logic [31:0] unload_data1,
  input logic [31:0] even_data,
  input logic [31:0] odd_data
);

  longint     cycles = 0;
  longint     unload_cycles = 0;
  longint     moving_outside = 0;
  longint     leaks = 0;
  longint     wrong = 0;
  realtime    first_fault = 0.0;
  logic [31:0] last0 = 'x;
  logic [31:0] last1 = 'x;

  // Sample before each rising edge's updates: the squarers follow the operands only in the unload
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      if (unload_valid === 1'b1) begin
        unload_cycles++;
        if (even_data !== unload_data0 || odd_data !== unload_data1) begin
          if (leaks == 0 && wrong == 0) first_fault = $realtime;
          wrong++;
        end
      end else begin
        if (unload_data0 !== last0 || unload_data1 !== last1) moving_outside++;
        if (even_data !== 32'd0 || odd_data !== 32'd0) begin
          if (leaks == 0 && wrong == 0) first_fault = $realtime;
          leaks++;
        end
      end
    end
    last0 = unload_data0;
    last1 = unload_data1;
  end

  // Fail on any input that is neither the operand in the unload nor zero outside it, and on a run
  // without both kinds of cycle
  final begin
    bit bad;
    bad = leaks != 0 || wrong != 0 || unload_cycles == 0 || moving_outside == 0;
    $display("isolation: %m: %0d clk cycles, %0d in the unload, %0d outside it with the operands moving",
             cycles, unload_cycles, moving_outside);
    $display("isolation: %0d cycles with a nonzero squarer input outside the unload, %0d unload cycles with other data: %s",
             leaks, wrong, bad ? "FAIL" : "pass");
    if (leaks != 0 || wrong != 0) $display("isolation: first fault at %0.2f ns", first_fault);
    if (bad) $display("ISOLATION FAIL");
    else $display("ISOLATION PASS");
  end

endmodule

bind mtse_power power_input_watch u_power_input_watch (
  .clk          (clk),
  .rst_n        (rst_n),
  .unload_valid (unload_valid),
  .unload_data0 (unload_data0),
  .unload_data1 (unload_data1),
  .even_data    (even_data),
  .odd_data     (odd_data)
);
