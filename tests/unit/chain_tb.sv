// Taper, FFT and power chain testbench

`timescale 1ns/1ps

module chain_tb;

  localparam int MAX_FRAMES = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Sequencer stand-in
  logic        taper_start = 1'b0;
  logic [1:0]  taper = '0;
  logic [9:0]  frame_base = '0;
  logic        load_start = 1'b0;
  logic        fft_start = 1'b0;
  logic        unload_start = 1'b0;
  logic        power_start = 1'b0;
  logic        buffer = 1'b0;

  // Taper to capture and taper memory
  logic        rd_request;
  logic [9:0]  rd_index;
  logic        rd_grant;
  logic [31:0] rd_data;
  logic        taper_enable;
  logic [8:0]  taper_addr;
  logic [31:0] taper_rdata;
  logic        bench_enable = 1'b0;
  logic [8:0]  bench_addr = '0;
  logic [31:0] bench_wdata = '0;
  logic [31:0] unused_taper_rdata;

  // Taper to FFT
  logic        load_valid;
  logic [8:0]  load_index;
  logic [31:0] load_data;
  logic        taper_done;

  // FFT to power
  logic        fft_done;
  logic [5:0]  block_exponent;
  logic        unload_valid;
  logic [8:0]  unload_bin0;
  logic [31:0] unload_data0;
  logic [8:0]  unload_bin1;
  logic [31:0] unload_data1;
  logic        unload_done;
  logic        power_done;

  // FFT banks
  logic        bank0_p0_enable;
  logic        bank0_p0_write;
  logic [3:0]  bank0_p0_mask;
  logic [7:0]  bank0_p0_addr;
  logic [31:0] bank0_p0_wdata;
  logic [31:0] bank0_p0_rdata;
  logic        bank0_p1_enable;
  logic [7:0]  bank0_p1_addr;
  logic [31:0] bank0_p1_rdata;
  logic        bank1_p0_enable;
  logic        bank1_p0_write;
  logic [3:0]  bank1_p0_mask;
  logic [7:0]  bank1_p0_addr;
  logic [31:0] bank1_p0_wdata;
  logic [31:0] bank1_p0_rdata;
  logic        bank1_p1_enable;
  logic [7:0]  bank1_p1_addr;
  logic [31:0] bank1_p1_rdata;

  // Eigenspectrum writes
  logic [3:0]       eigen_enable;
  logic [3:0][3:0]  eigen_mask;
  logic [3:0][8:0]  eigen_addr;
  logic [3:0][31:0] eigen_wdata;

  logic [31:0] capture [768];
  logic [31:0] read_pipe [3];
  logic [31:0] eigen_memory [4][512];
  logic [15:0] setup_vectors [MAX_FRAMES * 2];
  logic [31:0] capture_vectors [MAX_FRAMES * 768];
  logic [31:0] taper_vectors [MAX_FRAMES * 512];
  logic [31:0] eigen_vectors [MAX_FRAMES * 1024];
  logic [15:0] frame_vectors [1];
  string       vector_folder;
  int          frames;
  int          errors = 0;
  longint      cycle = 0;

  always #6.51 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mtse_taper u_taper (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (taper_start),
    .taper        (taper),
    .frame_base   (frame_base),
    .rd_request   (rd_request),
    .rd_index     (rd_index),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data),
    .taper_enable (taper_enable),
    .taper_addr   (taper_addr),
    .taper_rdata  (taper_rdata),
    .load_valid   (load_valid),
    .load_index   (load_index),
    .load_data    (load_data),
    .done         (taper_done)
  );

  mtse_fft u_fft (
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

  mtse_power u_power (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (power_start),
    .taper          (taper),
    .buffer         (buffer),
    .block_exponent (block_exponent),
    .unload_valid   (unload_valid),
    .unload_bin0    (unload_bin0),
    .unload_data0   (unload_data0),
    .unload_bin1    (unload_bin1),
    .unload_data1   (unload_data1),
    .eigen_enable   (eigen_enable),
    .eigen_mask     (eigen_mask),
    .eigen_addr     (eigen_addr),
    .eigen_wdata    (eigen_wdata),
    .done           (power_done)
  );

  mtse_sram512 u_taper_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .p0_enable (taper_enable | bench_enable),
    .p0_write  (bench_enable),
    .p0_mask   (4'b1111),
    .p0_addr   (taper_addr | bench_addr),
    .p0_wdata  (bench_wdata),
    .p0_rdata  (taper_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  (unused_taper_rdata)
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

  // Capture memory: a sample write every 60 cycles takes the port from the taper unit
  assign rd_grant = rd_request && (cycle % 60 != 17);
  assign rd_data  = read_pipe[2];

  always @(posedge clk) begin
    read_pipe[0] <= rd_grant ? capture[rd_index] : $urandom;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  // Eigenspectrum memories with byte masks
  always @(posedge clk) begin
    for (int ram = 0; ram < 4; ram++) begin
      if (eigen_enable[ram]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (eigen_mask[ram][lane]) begin
            eigen_memory[ram][eigen_addr[ram]][lane * 8 +: 8] <= eigen_wdata[ram][lane * 8 +: 8];
          end
        end
      end
    end
  end

  task automatic wait_for(ref logic signal, input string name, input int limit);
    int waited;
    waited = 0;
    while (!signal) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        $display("FAIL: no %s after %0d cycles", name, limit);
        $finish;
      end
    end
  endtask

  // Run the four taper passes of a frame with every start in the cycle that allows it
  task automatic run_frame(input int frame);
    longint section_start;
    longint step_start;
    int     load_cycles;
    int     fft_cycles;
    int     unload_cycles;
    int     base;

    for (int index = 0; index < 768; index++) begin
      capture[index] = capture_vectors[frame * 768 + index];
    end
    for (int address = 0; address < 512; address++) begin
      bench_enable = 1'b1;
      bench_addr   = 9'(address);
      bench_wdata  = taper_vectors[frame * 512 + address];
      @(negedge clk);
    end
    bench_enable = 1'b0;
    bench_addr   = '0;
    @(negedge clk);

    frame_base = setup_vectors[2 * frame][9:0];
    buffer     = setup_vectors[2 * frame + 1][0];
    section_start = cycle;
    for (int k = 0; k < 4; k++) begin
      taper       = 2'(k);
      taper_start = 1'b1;
      load_start  = 1'b1;
      step_start  = cycle;
      @(negedge clk);
      taper_start = 1'b0;
      load_start  = 1'b0;
      wait_for(taper_done, "taper done", 2000);
      load_cycles = int'(cycle - step_start);

      fft_start  = 1'b1;
      step_start = cycle;
      @(negedge clk);
      fft_start = 1'b0;
      wait_for(fft_done, "fft_done", 4000);
      fft_cycles = int'(cycle - step_start);

      unload_start = 1'b1;
      power_start  = 1'b1;
      step_start   = cycle;
      @(negedge clk);
      unload_start = 1'b0;
      power_start  = 1'b0;
      wait_for(unload_done, "unload_done", 1000);
      unload_cycles = int'(cycle - step_start);
      $display("chain_tb: frame %0d taper %0d: load %0d, fft %0d, unload %0d cycles, block exponent %0d",
               frame, k, load_cycles, fft_cycles, unload_cycles, $signed(block_exponent));
    end
    wait_for(power_done, "power done", 100);
    $display("chain_tb: frame %0d: FFT section %0d cycles", frame, cycle - section_start);
    @(negedge clk);

    // Compare the buffer that the frame filled
    base = 2 * int'(buffer);
    for (int ram = 0; ram < 2; ram++) begin
      for (int address = 0; address < 512; address++) begin
        if (eigen_memory[base + ram][address] !== eigen_vectors[frame * 1024 + ram * 512 + address]) begin
          if (errors < 10) begin
            $display("FAIL: frame %0d: eigen ram %0d word %0d is %08x, expected %08x", frame, base + ram,
                     address, eigen_memory[base + ram][address],
                     eigen_vectors[frame * 1024 + ram * 512 + address]);
          end
          errors++;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      $fatal(1, "FAIL: chain_tb needs +vectors=FOLDER");
    end
    $readmemh({vector_folder, "/chain_frames.hex"}, frame_vectors);
    $readmemh({vector_folder, "/chain_setup.hex"}, setup_vectors);
    $readmemh({vector_folder, "/chain_capture.hex"}, capture_vectors);
    $readmemh({vector_folder, "/chain_taper.hex"}, taper_vectors);
    $readmemh({vector_folder, "/chain_eigen.hex"}, eigen_vectors);
    frames = int'(frame_vectors[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      $fatal(1, "FAIL: no vectors in %s", vector_folder);
    end
    $display("chain_tb: %0d frames from %s", frames, vector_folder);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      run_frame(frame);
      $display("chain_tb: frame %0d done, errors %0d", frame, errors);
    end
    if (errors == 0) begin
      $display("PASS: chain_tb, %0d frames", frames);
    end else begin
      $display("FAIL: chain_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
