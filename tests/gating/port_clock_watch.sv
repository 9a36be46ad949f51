// SRAM port clock watch

// Verdicts of every watched macro
package port_clock_watch_results;

  localparam int MEMORIES = 9;
  localparam string NAMES [MEMORIES] = '{"u_capture_ram0", "u_capture_ram1", "u_taper_ram", "u_fft_bank0",
                                         "u_fft_bank1", "u_eigen_ram0", "u_eigen_ram1", "u_eigen_ram2",
                                         "u_eigen_ram3"};

  int     watchers = 0;
  int     reported = 0;
  int     failures = 0;
  int     balances = 0;
  string  failed_checks [$];
  int     found [MEMORIES];
  bit     started = 1'b0;
  longint first_cycle = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Find the memory from the instance path, which a flat netlist keeps as an escaped name
  function automatic int memory_of(string path);
    for (int m = 0; m < MEMORIES; m++) begin
      if (contains(path, {NAMES[m], "."})) return m;
    end
    return -1;
  endfunction

endpackage

module port_clock_watch (
  input logic clk0,
  input logic csb0,
  input logic web0,
  input logic clk1,
  input logic csb1
);

  import port_clock_watch_results::*;

  typedef enum {GATED, FREE, UNUSED} kind_t;

  // Each FFT run writes 256 words of a bank through port 0 at the load and in each of the 9 passes,
  // and reads as many through port 1 in the passes and the unload.
  localparam longint FFT_RUN_ACCESSES = 2560;

  string  path;
  int     memory;
  kind_t  kind [2];
  logic   pin [2];
  logic   select_n [2];

  assign pin[0] = clk0;
  assign pin[1] = clk1;
  assign select_n[0] = csb0;
  assign select_n[1] = csb1;

  // Counts over the judged cycles
  longint cycles [2] = '{0, 0};
  longint edges [2] = '{0, 0};
  longint acting [2] = '{0, 0};
  longint extra [2] = '{0, 0};
  longint missing [2] = '{0, 0};
  longint unfallen [2] = '{0, 0};
  longint unknown [2] = '{0, 0};
  realtime first_fault [2] = '{0.0, 0.0};
  bit     faulted [2] = '{1'b0, 1'b0};

  // Accesses of an FFT bank over the judged cycles
  bit     fft_bank = 1'b0;
  longint writes = 0;
  longint reads = 0;

  // State of the open windows
  bit     reset_seen = 1'b0;
  bit     counting = 1'b0;
  bit     falls_armed = 1'b0;
  bit     selected [2] = '{1'b0, 1'b0};
  bit     expect_rise [2] = '{1'b0, 1'b0};
  int     rises [2] = '{0, 0};
  int     falls [2] = '{0, 0};
  int     rose_last [2] = '{0, 0};
  logic   last [2] = '{1'bx, 1'bx};

  // Name the memory and the role of each port
  initial begin
    path = $sformatf("%m");
    memory = memory_of(path);
    watchers++;
    if (memory < 0) begin
      $display("gating: %s is no memory of the design", path);
      failures++;
    end else begin
      found[memory]++;
    end
    if (memory >= 0 && contains(NAMES[memory], "fft_bank")) begin
      fft_bank = 1'b1;
      balances++;
      kind[0] = FREE;
      kind[1] = GATED;
    end else begin
      kind[0] = GATED;
      kind[1] = UNUSED;
    end
  end

  function automatic void fault(int port);
    if (!faulted[port]) first_fault[port] = $realtime;
    faulted[port] = 1'b1;
  endfunction

  // Count clean edges of each pin, and any move through x or z once counting has begun
  function automatic void follow(int port);
    if (pin[port] === 1'b1 && last[port] === 1'b0) begin
      rises[port]++;
    end else if (pin[port] === 1'b0 && last[port] === 1'b1) begin
      falls[port]++;
    end else if (counting && pin[port] !== last[port]) begin
      unknown[port]++;
      fault(port);
    end
    last[port] = pin[port];
  endfunction

  always @(pin[0]) follow(0);
  always @(pin[1]) follow(1);

  // Count the accesses that the macro takes at the rising edges of its own pins
  always @(posedge clk0) begin
    if (counting && csb0 === 1'b0 && web0 === 1'b0) writes++;
  end

  always @(posedge clk1) begin
    if (counting && csb1 === 1'b0) reads++;
  end

  // Judge the rises between two falling edges of clk, where the rising edge between them acts on
  // the select sampled at the first. The window ends in the middle of the low phase, so a gate's
  // zero-delay edge in the RTL never races the judgement.
  always @(negedge mtse_tb.clk) begin
    for (int port = 0; port < 2; port++) begin
      if (counting) begin
        cycles[port]++;
        edges[port] += rises[port];
        if (selected[port]) acting[port]++;
        if (rises[port] > int'(expect_rise[port])) begin
          extra[port] += rises[port] - int'(expect_rise[port]);
          fault(port);
        end else if (rises[port] < int'(expect_rise[port])) begin
          missing[port]++;
          fault(port);
        end
        rose_last[port] = rises[port];
      end
      rises[port] = 0;
    end
    falls_armed = counting;

    // Begin one clk cycle after the reset is seen asserted, so that it has acted on every select
    if (!counting && reset_seen) begin
      counting = 1'b1;
      if (!started) begin
        started = 1'b1;
        first_cycle = mtse_tb.cycle;
        $display("gating: counting macro clock edges from clk cycle %0d at %0.2f ns", first_cycle, $realtime);
      end
    end
    if (mtse_tb.rst_n === 1'b0) reset_seen = 1'b1;

    // Expect a rise where the select is low, or everywhere in test mode
    for (int port = 0; port < 2; port++) begin
      selected[port] = select_n[port] === 1'b0;
      if (counting && select_n[port] !== 1'b0 && select_n[port] !== 1'b1) begin
        unknown[port]++;
        fault(port);
      end
      case (kind[port])
        FREE:    expect_rise[port] = 1'b1;
        UNUSED:  expect_rise[port] = 1'b0;
        default: expect_rise[port] = selected[port] || mtse_tb.test_mode === 1'b1;
      endcase
    end
  end

  // Expect a fall after each rise, before the next rising edge of clk
  always @(posedge mtse_tb.clk) begin
    for (int port = 0; port < 2; port++) begin
      if (falls_armed && falls[port] != rose_last[port]) begin
        unfallen[port]++;
        fault(port);
      end
      falls[port] = 0;
    end
  end

  function automatic string padded(string text, int width);
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
  endfunction

  function automatic string kind_name(kind_t value);
    case (value)
      FREE:    return "free";
      UNUSED:  return "unused";
      default: return "gated";
    endcase
  endfunction

  // Report each port, and give the verdict after the last watcher has reported
  final begin
    string name;
    string list;
    bit    bad;
    name = memory >= 0 ? NAMES[memory] : path;
    for (int port = 0; port < 2; port++) begin
      bad = extra[port] != 0 || missing[port] != 0 || unfallen[port] != 0 || unknown[port] != 0 || cycles[port] == 0
            || (kind[port] != UNUSED && acting[port] == 0);
      $display("gating: %s port %0d %s %7d edges seen, %7d acting cycles, %7d clk cycles: %s", padded(name, 14),
               port, padded(kind_name(kind[port]), 6), edges[port], acting[port], cycles[port], bad ? "FAIL" : "pass");
      if (bad) begin
        failed_checks.push_back($sformatf("%s port %0d", name, port));
        if (faulted[port])
          $display("gating: %s port %0d: %0d edges not expected, %0d missing, %0d without a fall, %0d unknown, first at %0.2f ns",
                   name, port, extra[port], missing[port], unfallen[port], unknown[port], first_fault[port]);
        else if (cycles[port] == 0)
          $display("gating: %s port %0d: no clk cycle counted", name, port);
        else
          $display("gating: %s port %0d: never selected", name, port);
      end
    end

    // Expect every word that an FFT bank takes to be read back, over whole FFT runs
    if (fft_bank) begin
      bad = reads != writes || writes % FFT_RUN_ACCESSES != 0;
      $display("gating: %s %s %7d port-0 writes, %7d port-1 reads, %0d per FFT run: %s", padded(name, 14),
               padded("read balance", 13), writes, reads, FFT_RUN_ACCESSES, bad ? "FAIL" : "pass");
      if (bad) begin
        failed_checks.push_back($sformatf("%s read balance", name));
        if (reads != writes)
          $display("gating: %s read balance: %0d port-1 reads against %0d port-0 writes", name, reads, writes);
        else
          $display("gating: %s read balance: %0d accesses on each port, not a whole number of FFT runs", name, writes);
      end
    end
    reported++;

    if (reported == watchers) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (found[m] != 1) begin
          $display("gating: %s is watched %0d times, not once", NAMES[m], found[m]);
          failures++;
        end
      end
      list = "";
      foreach (failed_checks[i]) list = {list, i == 0 ? ": " : ", ", failed_checks[i]};
      $display("gating: %0d ports and %0d read balances of %0d memories checked from clk cycle %0d, %0d failed%s",
               2 * watchers, balances, watchers, first_cycle, failed_checks.size(), list);
      if (failures == 0 && failed_checks.size() == 0 && watchers == MEMORIES) $display("GATING PASS");
      else $display("GATING FAIL");
    end
  end

endmodule

// Watch every macro by its module, which holds in the RTL and in a flat netlist
bind sky130_sram_2kbyte_1rw1r_32x512_8 port_clock_watch u_port_clock_watch (
  .clk0 (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .clk1 (clk1),
  .csb1 (csb1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 port_clock_watch u_port_clock_watch (
  .clk0 (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .clk1 (clk1),
  .csb1 (csb1)
);
