// Weighting and output testbench

`timescale 1ns / 1ps

module mtse_weighting_tb #(
  parameter int LANES = 2
);

  localparam int CASE_WORDS  = 8 + 1024 + 512;
  localparam int MAX_CASES   = 16;
  localparam int WATCHDOG_NS = 4_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gated_clk;

  logic [31:0] case_words [MAX_CASES * CASE_WORDS];
  int          case_count;
  string       vector_file;
  int          seed;

  logic             pipeline_enable;
  logic             start = 1'b0;
  logic             buffer = 1'b0;
  logic [15:0]      sigma = 16'd0;
  logic [31:0]      leak [4];
  logic [3:0]       eigen_read;
  logic [3:0][8:0]  eigen_raddr;
  logic [3:0][31:0] eigen_rdata;
  logic             hold;
  logic             result_valid;
  logic [8:0]       result_bin;
  logic [31:0]      result_value;
  logic             done;
  logic             busy;
  logic             empty;
  logic             spec_valid;
  logic             spec_ready = 1'b0;
  logic [8:0]       spec_bin;
  logic [31:0]      spec_value;

  logic [3:0]       load_enable = 4'd0;
  logic [8:0]       load_address = 9'd0;
  logic [31:0]      load_data [4];

  int errors = 0;
  int received = 0;
  int ready_mode = 0;
  int hold_cycles = 0;
  int frozen_cycles = 0;
  int held_starts = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      leak[k]      = 32'd0;
      load_data[k] = 32'd0;
    end
  end

  always #5 clk = ~clk;

  // Eigenspectrum memories, loaded by the bench on the buffer that is not being weighted
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    logic [31:0] unused_rdata;

    mtse_sram512 u_eigen_ram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (1'b0),
      .p0_enable (load_enable[ram] | eigen_read[ram]),
      .p0_write  (load_enable[ram]),
      .p0_mask   (4'hF),
      .p0_addr   (load_enable[ram] ? load_address : eigen_raddr[ram]),
      .p0_wdata  (load_data[ram]),
      .p0_rdata  (eigen_rdata[ram]),
      .p1_enable (1'b0),
      .p1_addr   (9'd0),
      .p1_rdata  (unused_rdata)
    );
  end

  mtse_clock_gate u_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  mtse_weighting #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pipeline_clk    (gated_clk),
    .pipeline_enable (pipeline_enable),
    .start           (start),
    .buffer          (buffer),
    .sigma           (sigma),
    .leak0           (leak[0]),
    .leak1           (leak[1]),
    .leak2           (leak[2]),
    .leak3           (leak[3]),
    .eigen_read      (eigen_read),
    .eigen_raddr     (eigen_raddr),
    .eigen_rdata     (eigen_rdata),
    .hold            (hold),
    .result_valid    (result_valid),
    .result_bin      (result_bin),
    .result_value    (result_value),
    .done            (done),
    .busy            (busy)
  );

  mtse_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_bin   (result_bin),
    .result_value (result_value),
    .hold         (hold),
    .empty        (empty),
    .spec_valid   (spec_valid),
    .spec_ready   (spec_ready),
    .spec_bin     (spec_bin),
    .spec_value   (spec_value)
  );

  function automatic logic [31:0] case_word(input int index, input int offset);
    case_word = case_words[index * CASE_WORDS + offset];
  endfunction

  // Check memory use and, once reset has acted, the control outputs every cycle
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && $isunknown({pipeline_enable, eigen_read, result_valid, done, busy, hold, empty, spec_valid})) begin
      errors++;
      $display("ERROR %0t: unknown control output", $time);
    end
    if (rst_n) begin
      if (!busy && eigen_read != 4'd0) begin
        errors++;
        $display("ERROR %0t: memory read while the weighting is idle", $time);
      end
      if ((eigen_read & load_enable) != 4'd0) begin
        errors++;
        $display("ERROR %0t: weighting read on the buffer being loaded", $time);
      end
      if (busy && (eigen_read[{~buffer, 1'b0}] | eigen_read[{~buffer, 1'b1}])) begin
        errors++;
        $display("ERROR %0t: read of the other buffer", $time);
      end
      if (hold) begin
        hold_cycles++;
      end
      if (busy && !pipeline_enable) begin
        frozen_cycles++;
      end
      if (dut.flow_state == 2'd2 && hold) begin
        errors++;
        $display("ERROR %0t: hold rose during a replay", $time);
      end
      if (start && hold) begin
        held_starts++;
      end
    end
  end

  // Drive spec_ready by the mode of the case being weighted
  always @(posedge clk) begin
    int draw;
    draw = $urandom_range(0, 999);
    case (ready_mode)
      0: spec_ready <= 1'b1;
      1: spec_ready <= (draw < 500);
      2: spec_ready <= (draw < 60);
      default: spec_ready <= ((($time / 10) % 400) > 250) && (draw < 800);
    endcase
  end

  // Score the spectrum port: bins in order, values exact, held while not taken
  int          expect_case = 0;
  int          expect_bin = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [8:0]  last_bin;
  logic [31:0] last_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      if (spec_valid) begin
        errors++;
        $display("ERROR %0t: spec_valid high in reset", $time);
      end
    end else begin
      if (last_valid && !last_ready && (!spec_valid || spec_bin !== last_bin || spec_value !== last_value)) begin
        errors++;
        $display("ERROR %0t: spectrum port changed while not taken", $time);
      end
      if (spec_valid && spec_ready) begin
        if (expect_case >= case_count) begin
          errors++;
          $display("ERROR %0t: extra output bin %0d", $time, spec_bin);
        end else if (spec_bin !== 9'(expect_bin) ||
                     spec_value !== case_word(expect_case, 8 + 1024 + expect_bin)) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR %0t: case %0d got bin %0d value %h, expected bin %0d value %h", $time, expect_case,
                     spec_bin, spec_value, expect_bin, case_word(expect_case, 8 + 1024 + expect_bin));
          end
        end
        received++;
        expect_bin++;
        if (expect_bin == 512) begin
          expect_bin = 0;
          expect_case++;
        end
      end
      last_valid <= spec_valid;
      last_ready <= spec_ready;
      last_bin   <= spec_bin;
      last_value <= spec_value;
    end
  end

  // Write one case's eigenspectra into a buffer through port 0
  task automatic load_buffer(input int index);
    int target;
    target = case_word(index, 0) & 1;
    for (int word = 0; word < 512; word++) begin
      @(negedge clk);
      load_enable             = 4'd0;
      load_enable[2 * target]     = 1'b1;
      load_enable[2 * target + 1] = 1'b1;
      load_address            = 9'(word);
      load_data[2 * target]       = case_word(index, 8 + word);
      load_data[2 * target + 1]   = case_word(index, 8 + 512 + word);
    end
    @(negedge clk);
    load_enable = 4'd0;
  endtask

  // Set a case's configuration and start its buffer
  task automatic leak_and_start(input int index, input int mode);
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      leak[k] = case_word(index, 2 + k);
    end
    ready_mode = mode;
    buffer     = case_word(index, 0) & 1;
    sigma      = 16'(case_word(index, 1));
    start      = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  initial begin
    int started;
    int restart_case;
    int cycles;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/unit/vectors/weighting.hex";
    end
    if (!$value$plusargs("cases=%d", case_count)) begin
      case_count = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (case_count <= 0 || case_count > MAX_CASES) begin
      $display("BENCH FAIL: no case count given (+cases=N)");
      $fatal(1);
    end
    $readmemh(vector_file, case_words, 0, case_count * CASE_WORDS - 1);
    if ($isunknown(case_words[case_count * CASE_WORDS - 1])) begin
      $display("BENCH FAIL: vector file %s is missing or short", vector_file);
      $fatal(1);
    end
    $display("weighting bench: LANES=%0d, %0d cases from %s, seed %0d", LANES, case_count, vector_file, seed);

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    load_buffer(0);

    for (int index = 0; index < case_count; index++) begin
      // Start the buffer once the weighting is free, with its own configuration
      while (busy) @(negedge clk);
      repeat (2) @(negedge clk);
      leak_and_start(index, case_word(index, 6));
      started = $time;
      $display("weighting bench: case %0d started on buffer %0d, spec_ready mode %0d", index, buffer, ready_mode);

      // Fill the other buffer meanwhile, as the eigenspectrum unit would
      if (index + 1 < case_count) begin
        if ((case_word(index + 1, 0) & 1) == buffer) begin
          $display("BENCH FAIL: cases %0d and %0d use the same buffer", index, index + 1);
          $fatal(1);
        end
        load_buffer(index + 1);
      end
      while (!done) @(posedge clk);
      cycles = ($time - started) / 10;
      $display("weighting bench: case %0d done after %0d cycles, %0d outputs received so far", index, cycles, received);
      if (ready_mode == 0) begin
        $display("FIGURE cycles %0d", cycles);
      end
    end

    // Drain the FIFO
    ready_mode = 1;
    while (received < case_count * 512 || !empty) @(posedge clk);
    repeat (20) @(posedge clk);

    // Reset in the middle of a stalled buffer, then weight the same buffer again
    restart_case = case_count - 2;
    expect_case  = restart_case;
    expect_bin   = 0;
    leak_and_start(restart_case, 2);
    repeat (1500 + seed % 500) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    $display("weighting bench: reset after %0d outputs of case %0d, busy %0d, hold %0d", expect_bin, restart_case,
             busy, hold);
    repeat (2) @(negedge clk);
    if (busy || spec_valid || eigen_read != 4'd0 || !empty) begin
      errors++;
      $display("ERROR %0t: weighting or output not idle in reset", $time);
    end
    rst_n = 1'b1;
    expect_case = restart_case;
    expect_bin  = 0;
    received    = 0;
    repeat (2) @(negedge clk);
    leak_and_start(restart_case, 1);
    while (!done) @(posedge clk);
    while (received < 512 || !empty) @(posedge clk);
    repeat (20) @(posedge clk);

    $display("weighting bench: %0d hold cycles, %0d frozen cycles, %0d starts under hold", hold_cycles,
             frozen_cycles, held_starts);
    $display("weighting bench: %0d outputs after the reset, %0d errors", received, errors);
    if (errors == 0 && received == 512 && expect_case == restart_case + 1 && !busy) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("weighting bench failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog after %0d ns, %0d outputs received", WATCHDOG_NS, received);
    $fatal(1);
  end

endmodule
