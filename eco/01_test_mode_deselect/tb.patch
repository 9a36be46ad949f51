diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=reset_clk +seed=8",
       "+test=reset_cfg +seed=9",
       "+test=reset_both +seed=10 +verilator+rand+reset+2",
-      "+test=reset_sweep +seed=11"
+      "+test=reset_sweep +seed=11",
+      "+test=test_mode_deselect +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v b/tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v
--- a/tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v
+++ b/tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v
@@ -108,6 +108,17 @@ package sram256_butterflies;
 
 endpackage
 
+// Scan test watch over every 32x256 memory, which the testbench turns on while test_mode is 1
+package sram256_watch;
+
+  bit     on = 1'b0;
+  longint checks = 0;
+  int     selected = 0;
+  int     compared = 0;
+  int     changed = 0;
+
+endpackage
+
 module sky130_sram_1kbyte_1rw1r_32x256_8 (
   input         clk0,
   input         csb0,
@@ -227,4 +238,50 @@ module sky130_sram_1kbyte_1rw1r_32x256_8 (
     end
   end
 
+  // Scan test watch: both selects high at every clock edge, and every word kept
+  reg [31:0] kept [0:255];
+  int        selected0 = 0;
+  int        selected1 = 0;
+  int        changes;
+  int        first;
+
+  always @(posedge sram256_watch::on) begin
+    selected0 = 0;
+    selected1 = 0;
+    for (int word = 0; word < 256; word++) kept[word] = mem[word];
+  end
+
+  always @(negedge sram256_watch::on) begin
+    changes = 0;
+    first = 0;
+    for (int word = 0; word < 256; word++) begin
+      if (mem[word] !== kept[word]) begin
+        if (changes == 0) first = word;
+        changes++;
+      end
+    end
+    sram256_watch::compared++;
+    sram256_watch::changed += changes;
+    if (changes > 0) begin
+      $display("%m: %0d of 256 words changed in test mode, first word %0d from 0x%08x to 0x%08x",
+               changes, first, kept[first], mem[first]);
+    end
+  end
+
+  always @(posedge clk0 or negedge clk0) begin
+    if (sram256_watch::on) begin
+      sram256_watch::checks += 2;
+      if (csb0 !== 1'b1) begin
+        if (selected0 == 0) $display("%m: csb0 is %b in test mode at %t", csb0, $realtime);
+        selected0++;
+        sram256_watch::selected++;
+      end
+      if (csb1 !== 1'b1) begin
+        if (selected1 == 0) $display("%m: csb1 is %b in test mode at %t", csb1, $realtime);
+        selected1++;
+        sram256_watch::selected++;
+      end
+    end
+  end
+
 endmodule
diff --git a/tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v b/tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v
--- a/tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v
+++ b/tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v
@@ -1,5 +1,16 @@
 // Simulation model of sky130_sram_2kbyte_1rw1r_32x512_8
 
+// Scan test watch over every 32x512 memory, which the testbench turns on while test_mode is 1
+package sram512_watch;
+
+  bit     on = 1'b0;
+  longint checks = 0;
+  int     selected = 0;
+  int     compared = 0;
+  int     changed = 0;
+
+endpackage
+
 module sky130_sram_2kbyte_1rw1r_32x512_8 (
   input         clk0,
   input         csb0,
@@ -58,4 +69,50 @@ module sky130_sram_2kbyte_1rw1r_32x512_8 (
     end
   end
 
+  // Scan test watch: both selects high at every clock edge, and every word kept
+  reg [31:0] kept [0:511];
+  int        selected0 = 0;
+  int        selected1 = 0;
+  int        changes;
+  int        first;
+
+  always @(posedge sram512_watch::on) begin
+    selected0 = 0;
+    selected1 = 0;
+    for (int word = 0; word < 512; word++) kept[word] = mem[word];
+  end
+
+  always @(negedge sram512_watch::on) begin
+    changes = 0;
+    first = 0;
+    for (int word = 0; word < 512; word++) begin
+      if (mem[word] !== kept[word]) begin
+        if (changes == 0) first = word;
+        changes++;
+      end
+    end
+    sram512_watch::compared++;
+    sram512_watch::changed += changes;
+    if (changes > 0) begin
+      $display("%m: %0d of 512 words changed in test mode, first word %0d from 0x%08x to 0x%08x",
+               changes, first, kept[first], mem[first]);
+    end
+  end
+
+  always @(posedge clk0 or negedge clk0) begin
+    if (sram512_watch::on) begin
+      sram512_watch::checks += 2;
+      if (csb0 !== 1'b1) begin
+        if (selected0 == 0) $display("%m: csb0 is %b in test mode at %t", csb0, $realtime);
+        selected0++;
+        sram512_watch::selected++;
+      end
+      if (csb1 !== 1'b1) begin
+        if (selected1 == 0) $display("%m: csb1 is %b in test mode at %t", csb1, $realtime);
+        selected1++;
+        sram512_watch::selected++;
+      end
+    end
+  end
+
 endmodule
diff --git a/tb/mtse_tb.sv b/tb/mtse_tb.sv
--- a/tb/mtse_tb.sv
+++ b/tb/mtse_tb.sv
@@ -113,16 +113,25 @@ module mtse_tb;
     $finish;
   endfunction
 
-  // Clocks
+  // Clocks, each of which stops low while the tester clock drives both pins
+  bit clk_parked = 1'b0;
+  bit cfg_clk_parked = 1'b0;
+
   initial begin
     read_options();
-    forever #(period_ns / 2.0) clk = ~clk;
+    forever begin
+      #(period_ns / 2.0);
+      if (!clk_parked) clk = ~clk;
+    end
   end
 
   initial begin
     read_options();
     #(cfg_phase_ns);
-    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
+    forever begin
+      #(cfg_period_ns / 2.0);
+      if (!cfg_clk_parked) cfg_clk = ~cfg_clk;
+    end
   end
 
   always @(posedge clk) cycle <= cycle + 1;
@@ -445,6 +454,9 @@ module mtse_tb;
     end
   endfunction
 
+  // Port rules do not hold while a scan test drives the ports at random
+  bit          ports_unchecked = 1'b0;
+
   // Spectrum port: sample on the falling edge, transfer on the next rising edge
   ready_mode_t ready_mode = READY_HIGH;
   int          ready_percent = 60;
@@ -467,7 +479,9 @@ module mtse_tb;
       at_edge = cycle + 1;
 
       // Skip the falling edge on which the bench itself asserts the reset
-      if (!rst_n && clk_edges_since_release > 2) begin
+      if (ports_unchecked) begin
+        holding = 1'b0;
+      end else if (!rst_n && clk_edges_since_release > 2) begin
         holding = 1'b0;
       end else if (clk_reset_acted && clk_edges_since_release <= 2) begin
         if (valid !== 1'b0) fail("spec_valid is not low while the clk domain is in reset");
@@ -485,11 +499,11 @@ module mtse_tb;
         default: ready = $urandom_range(99) < ready_percent;
       endcase
       spec_ready = ready;
-      holding = clk_reset_acted && !clk_in_reset() && valid === 1'b1 && !ready;
+      holding = !ports_unchecked && clk_reset_acted && !clk_in_reset() && valid === 1'b1 && !ready;
       held_bin = bin;
       held_value = value;
       @(posedge clk);
-      if (!rst_n) holding = 1'b0;
+      if (!rst_n || ports_unchecked) holding = 1'b0;
       else if (clk_reset_acted && !clk_in_reset() && valid === 1'b1 && ready) take_value(bin, value, at_edge);
     end
   end
@@ -504,6 +518,11 @@ module mtse_tb;
     forever begin
       @(negedge cfg_clk);
       if (!cfg_reset_acted) continue;
+      if (ports_unchecked) begin
+        ack_before = 1'b0;
+        rdata_known = 1'b0;
+        continue;
+      end
 
       // Skip the falling edge on which the bench itself asserts the reset
       if (!cfg_rst_n && cfg_edges_since_release > 2) begin
@@ -884,15 +903,15 @@ module mtse_tb;
     if (status[DROPPED] !== 1'b0) fail("writing 1 to STATUS.dropped did not clear it");
     $display("drops: %0d spectra exact around dropped frame %0d", spectra_done, dropped_frame);
 
-    // Run one frame in test mode with scan_en low, which works as in functional mode
+    // Run one frame after test mode, which selects no SRAM while it lasts
+    leave_test_mode();
     load_case("short");
     program_case();
     ready_mode = READY_RANDOM;
     spectra_done = 0;
-    run_frames(1, "run in test mode");
-    if (spectra_done != 1) fail($sformatf("%0d spectra in test mode, 1 expected", spectra_done));
-    leave_test_mode();
-    $display("drops: rst_n in test mode cleared DROPS, one spectrum exact in test mode");
+    run_frames(1, "run after test mode");
+    if (spectra_done != 1) fail($sformatf("%0d spectra after test mode, 1 expected", spectra_done));
+    $display("drops: rst_n in test mode cleared DROPS, one spectrum exact after test mode");
     check_quiet(200);
   endtask
 
@@ -1349,6 +1368,169 @@ module mtse_tb;
              2 * (span_cfg + 1 + span_clk + 1), max_taper_ack);
   endtask
 
+  // Scan test with the memories full: one tester clock on both pins, random inputs in shift and capture
+  localparam real TESTER_PERIOD_NS = 40.0;
+  localparam int SCAN_ENTRY_OFFSET = 200;
+
+  // Stop each functional clock low, then drive both pins from the tester clock
+  task automatic take_clocks();
+    @(negedge clk);
+    clk_parked = 1'b1;
+    @(negedge cfg_clk);
+    cfg_clk_parked = 1'b1;
+    #(TESTER_PERIOD_NS / 2.0);
+  endtask
+
+  task automatic give_clocks();
+    #(TESTER_PERIOD_NS / 2.0);
+    clk_parked = 1'b0;
+    cfg_clk_parked = 1'b0;
+  endtask
+
+  // One tester cycle with random scan data, samples and register-port values
+  task automatic tester_cycle();
+    int pick;
+    scan_in = $urandom;
+    smp_valid = $urandom;
+    {smp_q, smp_i} = $urandom;
+    cfg_req = $urandom;
+    cfg_write = $urandom;
+    cfg_wdata = $urandom;
+    pick = $urandom_range(3);
+    cfg_addr = (pick == 0) ? CTRL : (pick == 1) ? 10'($urandom) : TAPER + 10'($urandom_range(FRAME - 1));
+    #(TESTER_PERIOD_NS / 4.0);
+    clk = 1'b1;
+    cfg_clk = 1'b1;
+    #(TESTER_PERIOD_NS / 2.0);
+    clk = 1'b0;
+    cfg_clk = 1'b0;
+    #(TESTER_PERIOD_NS / 4.0);
+  endtask
+
+  // Change scan_en only while both clocks are stopped
+  task automatic set_scan_enable(bit value);
+    #(TESTER_PERIOD_NS);
+    scan_en = value;
+    #(TESTER_PERIOD_NS);
+  endtask
+
+  task automatic test_mode_deselect();
+    longint start;
+    int scan_cycles;
+    int shifts;
+    int captures;
+    longint checks;
+    int selected;
+    int compared;
+    int changed;
+    check_rest_registers();
+
+    // Fill the taper memory through the register port, and the others with two frames in progress
+    load_case("short");
+    program_case();
+    ready_mode = READY_HIGH;
+    start_run();
+    @(negedge clk);
+    fork
+      feed(0, HALF * 8);
+    join_none
+    while (frames_fed < 2) @(negedge clk);
+    while (cycle < frame_last_cycle[1] + SCAN_ENTRY_OFFSET) @(negedge clk);
+    stop_feed();
+    $display("test_mode_deselect: bins 0 to %0d of frame 0 exact, frame 1 in the engine, scan test from clk cycle %0d",
+             expected_bin - 1, cycle);
+
+    // Enter test mode with the memories noted
+    ports_unchecked = 1'b1;
+    ready_mode = READY_RANDOM;
+    flush_expected();
+    take_clocks();
+    scan_en = 1'b1;
+    test_mode = 1'b1;
+    sram512_watch::checks = 0;
+    sram512_watch::selected = 0;
+    sram512_watch::compared = 0;
+    sram512_watch::changed = 0;
+    sram256_watch::checks = 0;
+    sram256_watch::selected = 0;
+    sram256_watch::compared = 0;
+    sram256_watch::changed = 0;
+    $timeformat(-9, 0, " ns", 1);
+    sram512_watch::on = 1'b1;
+    sram256_watch::on = 1'b1;
+
+    // Alternate shifts and captures for as long as the engine would take with frame 1
+    if (!$value$plusargs("scan_cycles=%d", scan_cycles)) scan_cycles = 14000;
+    start = cycle;
+    shifts = 0;
+    captures = 0;
+    while (cycle - start < scan_cycles) begin
+      repeat ($urandom_range(20, 120)) tester_cycle();
+      shifts++;
+      set_scan_enable(1'b0);
+      repeat ($urandom_range(1, 2)) tester_cycle();
+      captures++;
+      set_scan_enable(1'b1);
+    end
+
+    // Judge the select pins and the memories before test mode ends
+    sram512_watch::on = 1'b0;
+    sram256_watch::on = 1'b0;
+    #1;
+    checks = sram512_watch::checks + sram256_watch::checks;
+    selected = sram512_watch::selected + sram256_watch::selected;
+    compared = sram512_watch::compared + sram256_watch::compared;
+    changed = sram512_watch::changed + sram256_watch::changed;
+    $display("test_mode_deselect: %0d clk cycles in %0d shifts and %0d captures, %0d select checks, %0d memories compared",
+             cycle - start, shifts, captures, checks, compared);
+    if (compared != 9 || checks < 9 * 2 * 2 * (cycle - start))
+      fail($sformatf("the memory models watched %0d of 9 memories over %0d select checks", compared, checks));
+    if (selected != 0)
+      fail($sformatf("SRAM ports selected in test mode at %0d of %0d select checks", selected, checks));
+    if (changed != 0) fail($sformatf("%0d memory words changed in test mode", changed));
+    $display("test_mode_deselect: no SRAM port selected and every memory kept in test mode");
+
+    // Reset both domains in test mode, then leave it with the resets held
+    rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    tester_cycle();
+    smp_valid = 1'b0;
+    cfg_req = 1'b0;
+    scan_in = 8'h00;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    cfg_reset_count++;
+    run_requested = 1'b0;
+    flush_expected();
+    foreach (leak_now[k]) leak_now[k] = '0;
+    give_clocks();
+    ports_unchecked = 1'b0;
+    fork
+      begin
+        repeat (2) @(posedge clk);
+        @(negedge clk);
+        rst_n = 1'b1;
+      end
+      begin
+        repeat (2) @(posedge cfg_clk);
+        @(negedge cfg_clk);
+        cfg_rst_n = 1'b1;
+      end
+    join
+    repeat (4) @(negedge cfg_clk);
+
+    // Check that the block works again and the taper memory reads back whole
+    check_rest_registers();
+    for (int w = 0; w < FRAME; w++) expect_register(TAPER + w, taper_now[w], '1, "taper word after the scan test");
+    $display("test_mode_deselect: registers at reset and %0d taper words read back after the scan test", FRAME);
+    spectra_done = 0;
+    program_case(1'b0);
+    run_frames(1, "run after the scan test");
+    if (spectra_done != 1) fail($sformatf("%0d spectra after the scan test, 1 expected", spectra_done));
+    $display("test_mode_deselect: one spectrum exact after the scan test");
+    check_quiet(100);
+  endtask
+
   // Watchdog
   initial begin
     real limit_us;
@@ -1357,6 +1539,7 @@ module mtse_tb;
       "reset_sweep": limit_us = 1000.0;
       "config": limit_us = 6000.0;
       "cases": limit_us = 8000.0;
+      "test_mode_deselect": limit_us = 4000.0;
       default: limit_us = 3000.0;
     endcase
     void'($value$plusargs("watchdog_us=%f", limit_us));
@@ -1379,6 +1562,7 @@ module mtse_tb;
       "reset_cfg": test_reset_cfg();
       "reset_both": test_reset_both();
       "reset_sweep": test_reset_sweep();
+      "test_mode_deselect": test_mode_deselect();
       default: fail({"unknown test ", test_name});
     endcase
     pass();
diff --git a/tests/bench/bench.json b/tests/bench/bench.json
--- a/tests/bench/bench.json
+++ b/tests/bench/bench.json
@@ -20,6 +20,7 @@
     "+test=reset_clk +seed=8",
     "+test=reset_cfg +seed=9",
     "+test=reset_both +seed=10 +verilator+rand+reset+2",
-    "+test=reset_sweep +seed=11"
+    "+test=reset_sweep +seed=11",
+    "+test=test_mode_deselect +seed=12"
   ]
 }
diff --git a/tests/unit/fft_tb.sv b/tests/unit/fft_tb.sv
--- a/tests/unit/fft_tb.sv
+++ b/tests/unit/fft_tb.sv
@@ -96,6 +96,7 @@ module fft_tb;
   mtse_sram256 #(.USE_PORT1(1'b1)) u_bank0 (
     .clk       (clk),
     .rst_n     (rst_n),
+    .test_mode (1'b0),
     .p0_enable (bank0_p0_enable),
     .p0_write  (bank0_p0_write),
     .p0_mask   (bank0_p0_mask),
@@ -110,6 +111,7 @@ module fft_tb;
   mtse_sram256 #(.USE_PORT1(1'b1)) u_bank1 (
     .clk       (clk),
     .rst_n     (rst_n),
+    .test_mode (1'b0),
     .p0_enable (bank1_p0_enable),
     .p0_write  (bank1_p0_write),
     .p0_mask   (bank1_p0_mask),
diff --git a/tests/unit/mtse_capture_tb.sv b/tests/unit/mtse_capture_tb.sv
--- a/tests/unit/mtse_capture_tb.sv
+++ b/tests/unit/mtse_capture_tb.sv
@@ -111,6 +111,7 @@ module mtse_capture_tb;
   mtse_sram512 u_ram0 (
     .clk       (clk),
     .rst_n     (rst_n),
+    .test_mode (1'b0),
     .p0_enable (ram0_p0_enable),
     .p0_write  (ram0_p0_write),
     .p0_mask   (ram0_p0_mask),
@@ -125,6 +126,7 @@ module mtse_capture_tb;
   mtse_sram256 u_ram1 (
     .clk       (clk),
     .rst_n     (rst_n),
+    .test_mode (1'b0),
     .p0_enable (ram1_p0_enable),
     .p0_write  (ram1_p0_write),
     .p0_mask   (ram1_p0_mask),
diff --git a/tests/unit/mtse_weighting_tb.sv b/tests/unit/mtse_weighting_tb.sv
--- a/tests/unit/mtse_weighting_tb.sv
+++ b/tests/unit/mtse_weighting_tb.sv
@@ -66,6 +66,7 @@ module mtse_weighting_tb #(
     mtse_sram512 u_eigen_ram (
       .clk       (clk),
       .rst_n     (rst_n),
+      .test_mode (1'b0),
       .p0_enable (load_enable[ram] | eigen_read[ram]),
       .p0_write  (load_enable[ram]),
       .p0_mask   (4'hF),
