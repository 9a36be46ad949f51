// Memory deselect testbench

`timescale 1ns / 1ps

// Tap a select pin and the macro clock that samples it
`define SELECT(index, macro, pin, clock, name) \
  assign select_n[index] = dut.macro .pin; \
  assign select_clock[index] = dut.macro .clock; \
  initial pin_name[index] = name;

// Load random words into a macro and keep a copy
`define LOAD(index, macro, words, name) \
  memory_name[index] = name; \
  memory_words[index] = words; \
  for (int w = 0; w < words; w++) begin \
    contents[index][w] = $urandom; \
    dut.macro .mem[w] = contents[index][w]; \
  end

// Count the words that differ from the copy
`define COMPARE(index, macro) \
  for (int w = 0; w < memory_words[index]; w++) begin \
    if (dut.macro .mem[w] !== contents[index][w]) begin \
      if (changed[index] < 3) begin \
        $display("deselect: %s word %0d is %h, loaded %h", memory_name[index], w, dut.macro .mem[w], contents[index][w]); \
      end \
      changed[index]++; \
    end \
  end

module mtse_deselect_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int LEAD = 16;
  localparam int USED_PINS = 11;
  localparam int PINS = 18;
  localparam int MEMORIES = 9;

  logic              tester_clock;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic              smp_valid;
  logic [15:0]       smp_i;
  logic [15:0]       smp_q;
  logic              spec_ready;
  logic              cfg_req;
  logic              cfg_write;
  logic [9:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  wire  [CHAINS-1:0] scan_out;
  wire               spec_valid;
  wire  [8:0]        spec_bin;
  wire  [31:0]       spec_value;
  wire  [31:0]       cfg_rdata;
  wire               cfg_ack;

  mtse dut (
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .clk        (tester_clock),
    .rst_n      (1'b1),
    .spec_valid (spec_valid),
    .spec_ready (spec_ready),
    .spec_bin   (spec_bin),
    .spec_value (spec_value),
    .cfg_clk    (tester_clock),
    .cfg_rst_n  (1'b1),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Tap the used select pins first and the tied csb1 pins after them
  wire   [PINS-1:0] select_n;
  wire   [PINS-1:0] select_clock;
  string            pin_name [PINS];

  `SELECT(0, \u_capture_ram0.u_macro , csb0, clk0, "u_capture_ram0 csb0")
  `SELECT(1, \u_capture_ram1.u_macro , csb0, clk0, "u_capture_ram1 csb0")
  `SELECT(2, \u_taper_ram.u_macro , csb0, clk0, "u_taper_ram csb0")
  `SELECT(3, \u_fft_bank0.u_macro , csb0, clk0, "u_fft_bank0 csb0")
  `SELECT(4, \u_fft_bank1.u_macro , csb0, clk0, "u_fft_bank1 csb0")
  `SELECT(5, \u_eigen_ram0.u_macro , csb0, clk0, "u_eigen_ram0 csb0")
  `SELECT(6, \u_eigen_ram1.u_macro , csb0, clk0, "u_eigen_ram1 csb0")
  `SELECT(7, \u_eigen_ram2.u_macro , csb0, clk0, "u_eigen_ram2 csb0")
  `SELECT(8, \u_eigen_ram3.u_macro , csb0, clk0, "u_eigen_ram3 csb0")
  `SELECT(9, \u_fft_bank0.u_macro , csb1, clk1, "u_fft_bank0 csb1")
  `SELECT(10, \u_fft_bank1.u_macro , csb1, clk1, "u_fft_bank1 csb1")
  `SELECT(11, \u_capture_ram0.u_macro , csb1, clk1, "u_capture_ram0 csb1 (tied)")
  `SELECT(12, \u_capture_ram1.u_macro , csb1, clk1, "u_capture_ram1 csb1 (tied)")
  `SELECT(13, \u_taper_ram.u_macro , csb1, clk1, "u_taper_ram csb1 (tied)")
  `SELECT(14, \u_eigen_ram0.u_macro , csb1, clk1, "u_eigen_ram0 csb1 (tied)")
  `SELECT(15, \u_eigen_ram1.u_macro , csb1, clk1, "u_eigen_ram1 csb1 (tied)")
  `SELECT(16, \u_eigen_ram2.u_macro , csb1, clk1, "u_eigen_ram2 csb1 (tied)")
  `SELECT(17, \u_eigen_ram3.u_macro , csb1, clk1, "u_eigen_ram3 csb1 (tied)")

  // Check each pin at both edges of the tester clock and of its own macro clock, and at every
  // change, so that a glitch between edges counts too
  logic  watching;
  int    round;
  string phase;
  int    tester_edges [PINS];
  int    macro_edges [PINS];
  int    low [PINS];
  int    unknown [PINS];
  int    departures [PINS];
  int    low_reports [PINS];
  int    unknown_reports [PINS];

  // Show the first few lows and unknowns of each pin apart, since a netlist without the change
  // starts with unknown selects until the first shift has filled the chains
  function automatic void check(int index, string when);
    int shown;
    if (select_n[index] === 1'b1) return;
    if (select_n[index] === 1'b0) begin
      shown = low_reports[index]++;
      low[index]++;
    end else begin
      shown = unknown_reports[index]++;
      unknown[index]++;
    end
    if (shown < 3) begin
      $display("deselect: %s is %b at %0.1f ns, round %0d %s, %s",
               pin_name[index], select_n[index], $realtime, round, phase, when);
    end
  endfunction

  for (genvar p = 0; p < PINS; p++) begin : g_watch
    always @(posedge tester_clock or negedge tester_clock) begin
      if (watching) begin
        tester_edges[p]++;
        check(p, "at a tester clock edge");
      end
    end

    always @(posedge select_clock[p] or negedge select_clock[p]) begin
      if (watching) begin
        macro_edges[p]++;
        check(p, "at a macro clock edge");
      end
    end

    always @(select_n[p]) begin
      if (watching && select_n[p] !== 1'b1) begin
        departures[p]++;
        check(p, "on a change");
      end
    end
  end

  // Keep each memory's words as loaded
  logic [31:0] contents [MEMORIES][512];
  int          memory_words [MEMORIES];
  string       memory_name [MEMORIES];
  int          changed [MEMORIES];

  task automatic load_memories();
    `LOAD(0, \u_capture_ram0.u_macro , 512, "u_capture_ram0")
    `LOAD(1, \u_capture_ram1.u_macro , 256, "u_capture_ram1")
    `LOAD(2, \u_taper_ram.u_macro , 512, "u_taper_ram")
    `LOAD(3, \u_fft_bank0.u_macro , 256, "u_fft_bank0")
    `LOAD(4, \u_fft_bank1.u_macro , 256, "u_fft_bank1")
    `LOAD(5, \u_eigen_ram0.u_macro , 512, "u_eigen_ram0")
    `LOAD(6, \u_eigen_ram1.u_macro , 512, "u_eigen_ram1")
    `LOAD(7, \u_eigen_ram2.u_macro , 512, "u_eigen_ram2")
    `LOAD(8, \u_eigen_ram3.u_macro , 512, "u_eigen_ram3")
  endtask

  task automatic compare_memories();
    for (int m = 0; m < MEMORIES; m++) changed[m] = 0;
    `COMPARE(0, \u_capture_ram0.u_macro )
    `COMPARE(1, \u_capture_ram1.u_macro )
    `COMPARE(2, \u_taper_ram.u_macro )
    `COMPARE(3, \u_fft_bank0.u_macro )
    `COMPARE(4, \u_fft_bank1.u_macro )
    `COMPARE(5, \u_eigen_ram0.u_macro )
    `COMPARE(6, \u_eigen_ram1.u_macro )
    `COMPARE(7, \u_eigen_ram2.u_macro )
    `COMPARE(8, \u_eigen_ram3.u_macro )
  endtask

  // Pulse the tester clock once, with inputs set while it is low
  task automatic pulse();
    #(PERIOD_NS / 2) tester_clock = 1'b1;
    #(PERIOD_NS / 2) tester_clock = 1'b0;
  endtask

  task automatic shift(int count);
    phase = "shift";
    for (int k = 0; k < count; k++) begin
      scan_in = $urandom;
      pulse();
    end
  endtask

  task automatic capture(int count);
    phase = "capture";
    for (int k = 0; k < count; k++) begin
      scan_in = $urandom;
      smp_valid = $urandom;
      {smp_i, smp_q} = $urandom;
      spec_ready = $urandom;
      {cfg_req, cfg_write, cfg_addr} = $urandom;
      cfg_wdata = $urandom;
      pulse();
    end
  endtask

  // Change scan_en only while the clock is stopped
  task automatic set_scan_enable(logic value);
    #(PERIOD_NS) scan_en = value;
    phase = value ? "shift" : "capture";
    #(PERIOD_NS);
  endtask

  int length [CHAINS];
  int longest;
  int seed;
  int rounds;
  int captures;
  int shifts;
  int failed_pins;
  bit held;
  int low_pins;
  int failed_memories;

  initial begin
    tester_clock = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    spec_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    watching = 1'b0;
    round = 0;
    phase = "start";
    for (int p = 0; p < PINS; p++) begin
      tester_edges[p] = 0;
      macro_edges[p] = 0;
      low[p] = 0;
      unknown[p] = 0;
      departures[p] = 0;
      low_reports[p] = 0;
      unknown_reports[p] = 0;
    end

    // Read the traced chain lengths and the run's settings
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("DESELECT FAIL: no +chain_length%0d", c);
        $error("missing chain length");
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 4;
    if (!$value$plusargs("captures=%d", captures)) captures = 6;
    shifts = longest + LEAD;
    $display("deselect: %0d rounds from seed %0d, each %0d shifts and %0d captures, longest chain %0d flops",
             rounds, seed, shifts, captures, longest);

    // Stop a run that hangs
    fork
      begin
        #(PERIOD_NS * ((rounds + 1) * (shifts + captures + 8) + 100));
        $display("DESELECT FAIL: watchdog");
        $error("watchdog");
        $finish;
      end
    join_none

    // Load the memories and start watching before the first edge
    process::self().srandom(seed);
    load_memories();
    $display("deselect: loaded %0d memories with random words", MEMORIES);
    #(PERIOD_NS / 4);
    watching = 1'b1;
    for (int p = 0; p < PINS; p++) begin
      if (select_n[p] !== 1'b1) begin
        departures[p]++;
        check(p, "when the watch starts");
      end
    end

    // Shift, capture with random inputs, and shift again, each round from its own seed
    for (round = 1; round <= rounds; round++) begin
      process::self().srandom(seed * 1000 + round);
      shift(shifts);
      set_scan_enable(1'b0);
      capture(captures);
      set_scan_enable(1'b1);
      $display("deselect: round %0d of %0d done at %0.1f us, seed %0d", round, rounds, $realtime / 1000.0, seed * 1000 + round);
    end
    round = rounds;
    shift(shifts);
    #(PERIOD_NS);
    watching = 1'b0;
    $display("deselect: final shift done at %0.1f us", $realtime / 1000.0);

    // Judge the pins and the memories
    failed_pins = 0;
    low_pins = 0;
    for (int p = 0; p < PINS; p++) begin
      $display("deselect: %s: %0d tester and %0d macro clock edges checked, %0d checks low, %0d unknown, %0d changes away from high",
               pin_name[p], tester_edges[p], macro_edges[p], low[p], unknown[p], departures[p]);
      held = low[p] == 0 && unknown[p] == 0 && departures[p] == 0;
      if (low[p] != 0) low_pins++;

      // Fail a used pin whose macro clock never ran, since no access was tried on it
      if (tester_edges[p] == 0 || (p < USED_PINS && macro_edges[p] == 0)) begin
        $display("deselect: %s: no clock edge seen", pin_name[p]);
        held = 1'b0;
      end
      if (!held) failed_pins++;
    end
    compare_memories();
    failed_memories = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      $display("deselect: %s memory: %0d of %0d words changed", memory_name[m], changed[m], memory_words[m]);
      if (changed[m] != 0) failed_memories++;
    end
    if (failed_pins != 0 || failed_memories != 0) begin
      $display("DESELECT FAIL: %0d of %0d select pins not held high (%0d seen low), %0d of %0d memories changed",
               failed_pins, PINS, low_pins, failed_memories, MEMORIES);
      $error("memory deselect failed");
    end else begin
      $display("DESELECT PASS");
    end
    $finish;
  end

endmodule
