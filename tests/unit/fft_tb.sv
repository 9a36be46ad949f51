// FFT engine unit testbench

`timescale 1ns/1ps

module fft_tb;

  localparam int MAX_FRAMES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load_start = 1'b0;
  logic        load_valid = 1'b0;
  logic [8:0]  load_index = '0;
  logic [31:0] load_data = '0;
  logic        fft_start = 1'b0;
  logic        unload_start = 1'b0;
  logic        fft_done;
  logic [5:0]  block_exponent;
  logic        unload_valid;
  logic [8:0]  unload_bin0;
  logic [31:0] unload_data0;
  logic [8:0]  unload_bin1;
  logic [31:0] unload_data1;
  logic        unload_done;

  logic        bank0_p0_enable;
  logic        bank0_p0_write;
  logic [3:0]  bank0_p0_mask;
  logic [7:0]  bank0_p0_addr;
  logic [31:0] bank0_p0_wdata;
  logic        bank0_p1_enable;
  logic [7:0]  bank0_p1_addr;
  logic [31:0] bank0_p1_rdata;
  logic        bank1_p0_enable;
  logic        bank1_p0_write;
  logic [3:0]  bank1_p0_mask;
  logic [7:0]  bank1_p0_addr;
  logic [31:0] bank1_p0_wdata;
  logic        bank1_p1_enable;
  logic [7:0]  bank1_p1_addr;
  logic [31:0] bank1_p1_rdata;
  logic [31:0] bank0_p0_rdata;
  logic [31:0] bank1_p0_rdata;

  logic [31:0] load_vectors [MAX_FRAMES * 512];
  logic [31:0] bin_vectors [MAX_FRAMES * 512];
  logic [7:0]  exponent_vectors [MAX_FRAMES];
  logic [15:0] frame_vectors [1];
  string       vector_folder;
  int          frames;
  int          errors = 0;
  longint      cycle = 0;
  bit          seen [512];

  always #6.51 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mtse_fft dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_start      (load_start),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_data       (load_data),
    .fft_start       (fft_start),
    .fft_done        (fft_done),
    .block_exponent  (block_exponent),
    .unload_start    (unload_start),
    .unload_valid    (unload_valid),
    .unload_bin0     (unload_bin0),
    .unload_data0    (unload_data0),
    .unload_bin1     (unload_bin1),
    .unload_data1    (unload_data1),
    .unload_done     (unload_done),
    .bank0_p0_enable (bank0_p0_enable),
    .bank0_p0_write  (bank0_p0_write),
    .bank0_p0_mask   (bank0_p0_mask),
    .bank0_p0_addr   (bank0_p0_addr),
    .bank0_p0_wdata  (bank0_p0_wdata),
    .bank0_p1_enable (bank0_p1_enable),
    .bank0_p1_addr   (bank0_p1_addr),
    .bank0_p1_rdata  (bank0_p1_rdata),
    .bank1_p0_enable (bank1_p0_enable),
    .bank1_p0_write  (bank1_p0_write),
    .bank1_p0_mask   (bank1_p0_mask),
    .bank1_p0_addr   (bank1_p0_addr),
    .bank1_p0_wdata  (bank1_p0_wdata),
    .bank1_p1_enable (bank1_p1_enable),
    .bank1_p1_addr   (bank1_p1_addr),
    .bank1_p1_rdata  (bank1_p1_rdata)
  );

  mtse_sram256 #(.USE_PORT1(1'b1)) u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .p0_enable (bank0_p0_enable),
    .p0_write  (bank0_p0_write),
    .p0_mask   (bank0_p0_mask),
    .p0_addr   (bank0_p0_addr),
    .p0_wdata  (bank0_p0_wdata),
    .p0_rdata  (bank0_p0_rdata),
    .p1_enable (bank0_p1_enable),
    .p1_addr   (bank0_p1_addr),
    .p1_rdata  (bank0_p1_rdata)
  );

  mtse_sram256 #(.USE_PORT1(1'b1)) u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .p0_enable (bank1_p0_enable),
    .p0_write  (bank1_p0_write),
    .p0_mask   (bank1_p0_mask),
    .p0_addr   (bank1_p0_addr),
    .p0_wdata  (bank1_p0_wdata),
    .p0_rdata  (bank1_p0_rdata),
    .p1_enable (bank1_p1_enable),
    .p1_addr   (bank1_p1_addr),
    .p1_rdata  (bank1_p1_rdata)
  );

  // Flag unknown control outputs once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown({fft_done, unload_valid, unload_done, bank0_p0_enable, bank1_p0_enable,
                             bank0_p1_enable, bank1_p1_enable})) begin
      $display("FAIL: unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  // Flag a read and a write of one word in the same cycle
  always @(posedge clk) begin
    if (rst_n && bank0_p0_enable && bank0_p1_enable && bank0_p0_addr == bank0_p1_addr) begin
      $display("FAIL: bank 0 word %0d read and written in one cycle", bank0_p0_addr);
      errors++;
    end
    if (rst_n && bank1_p0_enable && bank1_p1_enable && bank1_p0_addr == bank1_p1_addr) begin
      $display("FAIL: bank 1 word %0d read and written in one cycle", bank1_p0_addr);
      errors++;
    end
  end

  // Measure every butterfly from its read to its write-back at the bank ports, in issue order
  int          butterfly_limit = 10;
  int          butterfly_largest = 0;
  int          butterfly_count = 0;
  int          butterflies_total = 0;
  int          transforms_checked = 0;
  bit          transform_running = 1'b0;
  logic [15:0] read_pairs [$];
  longint      read_cycles [$];

  initial begin
    void'($value$plusargs("butterfly_limit=%d", butterfly_limit));
  end

  always @(posedge clk) begin
    int latency;
    if (!rst_n) begin
      transform_running = 1'b0;
      read_pairs.delete();
      read_cycles.delete();
    end else begin
      // Take a write-back from the oldest read, which must be the same pair of words
      if (transform_running && (bank0_p0_enable || bank1_p0_enable)) begin
        if (!(bank0_p0_enable && bank1_p0_enable)) begin
          $display("FAIL: cycle %0d: a butterfly write-back to one bank only", cycle);
          errors++;
        end else if (read_pairs.size() == 0) begin
          $display("FAIL: cycle %0d: a write-back with no butterfly read", cycle);
          errors++;
        end else if (read_pairs[0] != {bank0_p0_addr, bank1_p0_addr}) begin
          $display("FAIL: cycle %0d: write-back to words %0d and %0d, the oldest read was %0d and %0d", cycle,
                   bank0_p0_addr, bank1_p0_addr, read_pairs[0][15:8], read_pairs[0][7:0]);
          errors++;
          void'(read_pairs.pop_front());
          void'(read_cycles.pop_front());
        end else begin
          latency = int'(cycle - read_cycles.pop_front());
          void'(read_pairs.pop_front());
          butterfly_count++;
          butterflies_total++;
          butterfly_largest = (latency > butterfly_largest) ? latency : butterfly_largest;
          if (latency > butterfly_limit) begin
            $error("cycle %0d: butterfly of words %0d and %0d: read to write-back %0d cycles, over the limit of %0d",
                   cycle, bank0_p0_addr, bank1_p0_addr, latency, butterfly_limit);
            errors++;
          end
        end
      end

      // Queue the pair read in this cycle
      if (transform_running && (bank0_p1_enable || bank1_p1_enable)) begin
        if (!(bank0_p1_enable && bank1_p1_enable)) begin
          $display("FAIL: cycle %0d: a butterfly read of one bank only", cycle);
          errors++;
        end
        read_pairs.push_back({bank0_p1_addr, bank1_p1_addr});
        read_cycles.push_back(cycle);
      end

      // Expect nine passes of 256 butterflies, all written back by fft_done
      if (transform_running && fft_done) begin
        transform_running = 1'b0;
        transforms_checked++;
        if (butterfly_count != 9 * 256 || read_pairs.size() != 0) begin
          $display("FAIL: cycle %0d: %0d butterflies written back, %0d reads left at fft_done", cycle,
                   butterfly_count, read_pairs.size());
          errors++;
        end
        read_pairs.delete();
        read_cycles.delete();
      end

      // Start after the last load write, which can meet fft_start
      if (fft_start) begin
        transform_running = 1'b1;
        butterfly_count = 0;
      end
    end
  end

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic run_frame(input int frame, output int load_cycles, output int fft_cycles,
                           output int unload_cycles);
    longint started;
    int     bin_count;
    int     base;
    base = frame * 512;

    // Load the frame with random gaps
    load_start = 1'b1;
    @(negedge clk);
    load_start = 1'b0;
    started = cycle;
    for (int n = 0; n < 512; n++) begin
      if ($urandom_range(0, 15) == 0) begin
        idle_cycles($urandom_range(1, 3));
      end
      load_valid = 1'b1;
      load_index = 9'(n);
      load_data  = load_vectors[base + n];
      @(negedge clk);
      load_valid = 1'b0;
      load_index = 9'($urandom);
      load_data  = $urandom;
    end
    load_cycles = int'(cycle - started);

    // Start the transform in the first cycle after the load, or later
    if ($urandom_range(0, 3) == 0) begin
      idle_cycles($urandom_range(1, 5));
    end
    fft_start = 1'b1;
    started = cycle;
    @(negedge clk);
    fft_start = 1'b0;
    while (!fft_done) begin
      @(negedge clk);
      if (cycle - started > 5000) begin
        $display("FAIL: frame %0d: no fft_done", frame);
        $finish;
      end
    end
    fft_cycles = int'(cycle - started);
    if (block_exponent != exponent_vectors[frame][5:0]) begin
      $display("FAIL: frame %0d: block exponent %0d, expected %0d", frame,
               $signed(block_exponent), $signed(exponent_vectors[frame][5:0]));
      errors++;
    end

    // Unload in the cycle of fft_done, or later
    if ($urandom_range(0, 3) == 0) begin
      idle_cycles($urandom_range(1, 5));
    end
    unload_start = 1'b1;
    started = cycle;
    @(negedge clk);
    unload_start = 1'b0;
    foreach (seen[m]) begin
      seen[m] = 1'b0;
    end
    bin_count = 0;
    while (!unload_done) begin
      if (unload_valid) begin
        if (unload_bin0[0] != 1'b0 || unload_bin1 != unload_bin0 + 9'd1) begin
          $display("FAIL: frame %0d: bin pair %0d %0d", frame, unload_bin0, unload_bin1);
          errors++;
        end
        if (seen[unload_bin0] || seen[unload_bin1]) begin
          $display("FAIL: frame %0d: bin %0d unloaded twice", frame, unload_bin0);
          errors++;
        end
        seen[unload_bin0] = 1'b1;
        seen[unload_bin1] = 1'b1;
        if (unload_data0 !== bin_vectors[base + int'(unload_bin0)]) begin
          $display("FAIL: frame %0d: bin %0d is %08x, expected %08x", frame, unload_bin0,
                   unload_data0, bin_vectors[base + int'(unload_bin0)]);
          errors++;
        end
        if (unload_data1 !== bin_vectors[base + int'(unload_bin1)]) begin
          $display("FAIL: frame %0d: bin %0d is %08x, expected %08x", frame, unload_bin1,
                   unload_data1, bin_vectors[base + int'(unload_bin1)]);
          errors++;
        end
        bin_count += 2;
      end
      @(negedge clk);
      if (cycle - started > 1000) begin
        $display("FAIL: frame %0d: no unload_done", frame);
        $finish;
      end
    end
    unload_cycles = int'(cycle - started);
    if (bin_count != 512) begin
      $display("FAIL: frame %0d: %0d bin_count unloaded", frame, bin_count);
      errors++;
    end
    if (unload_valid) begin
      $display("FAIL: frame %0d: unload_valid with unload_done", frame);
      errors++;
    end
  endtask

  // Reset the engine at a random point of a frame and check that it goes quiet
  task automatic interrupt_frame(input int frame);
    int stop;
    stop = $urandom_range(1, 3300);
    load_start = 1'b1;
    @(negedge clk);
    load_start = 1'b0;
    for (int n = 0; n < 512 && stop > 0; n++) begin
      load_valid = 1'b1;
      load_index = 9'(n);
      load_data  = load_vectors[frame * 512 + n];
      @(negedge clk);
      stop--;
    end
    load_valid = 1'b0;
    if (stop > 0) begin
      fft_start = 1'b1;
      @(negedge clk);
      fft_start = 1'b0;
      while (stop > 0 && !fft_done) begin
        @(negedge clk);
        stop--;
      end
    end
    if (stop > 0) begin
      unload_start = 1'b1;
      @(negedge clk);
      unload_start = 1'b0;
      while (stop > 0 && !unload_done) begin
        @(negedge clk);
        stop--;
      end
    end
    $display("fft_tb: reset at cycle %0d of frame %0d", cycle, frame);
    rst_n = 1'b0;
    repeat (2) begin
      @(negedge clk);
      if (fft_done || unload_valid || unload_done || bank0_p0_enable || bank1_p0_enable
          || bank0_p1_enable || bank1_p1_enable) begin
        $display("FAIL: frame %0d: engine active in reset", frame);
        errors++;
      end
    end
    rst_n = 1'b1;
  endtask

  initial begin
    int load_cycles;
    int fft_cycles;
    int unload_cycles;
    int most_load;
    int most_fft;
    int most_unload;

    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      $fatal(1, "FAIL: fft_tb needs +vectors=FOLDER");
    end
    $readmemh({vector_folder, "/fft_frames.hex"}, frame_vectors);
    $readmemh({vector_folder, "/fft_load.hex"}, load_vectors);
    $readmemh({vector_folder, "/fft_bins.hex"}, bin_vectors);
    $readmemh({vector_folder, "/fft_exponent.hex"}, exponent_vectors);
    frames = int'(frame_vectors[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      $fatal(1, "FAIL: no vectors in %s", vector_folder);
    end
    $display("fft_tb: %0d frames from %s", frames, vector_folder);

    // Release reset away from the clock edge
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    most_load = 0;
    most_fft = 0;
    most_unload = 0;
    for (int frame = 0; frame < frames; frame++) begin
      if (frame % 8 == 3) begin
        interrupt_frame(frame);
      end
      run_frame(frame, load_cycles, fft_cycles, unload_cycles);
      $display("fft_tb: frame %0d done, exponent %0d, fft %0d cycles, unload %0d cycles, errors %0d",
               frame, $signed(block_exponent), fft_cycles, unload_cycles, errors);
      most_fft = (fft_cycles > most_fft) ? fft_cycles : most_fft;
      most_unload = (unload_cycles > most_unload) ? unload_cycles : most_unload;
      if (errors > 20) begin
        break;
      end
    end
    $display("fft_tb: fft_start to fft_done %0d cycles, unload_start to unload_done %0d cycles",
             most_fft, most_unload);

    // Compare the bank ports with the memory models' own pairing at the macro pins
    $display("fft_tb: %0d butterflies in %0d whole transforms, read to write-back at most %0d cycles (limit %0d)",
             butterflies_total, transforms_checked, butterfly_largest, butterfly_limit);
    $display("fft_tb: the memory models paired %0d butterflies, at most %0d cycles",
             sram256_butterflies::count, sram256_butterflies::largest);
    if (transforms_checked == 0 || sram256_butterflies::count == 0) begin
      $display("FAIL: no butterfly was measured");
      errors++;
    end else if (sram256_butterflies::largest != butterfly_largest) begin
      $display("FAIL: the memory models measured %0d cycles, the bank ports %0d", sram256_butterflies::largest,
               butterfly_largest);
      errors++;
    end

    // Print the figure here, in place of the memory models' own line
    sram256_butterflies::reported = 1'b1;
    $display("FIGURE butterfly_latency_cycles %0d", butterfly_largest);
    if (errors == 0) begin
      $display("PASS: fft_tb, %0d frames", frames);
    end else begin
      $display("FAIL: fft_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
