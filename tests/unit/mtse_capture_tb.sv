// Capture unit testbench

`timescale 1ns/1ps

module mtse_capture_tb;

  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_FRAMES  = 64;
  localparam int BUFFER_SIZE = 768;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        gated_clk;
  logic        clock_enable;
  logic        run_start;
  logic        run_active;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        frame_ready;
  logic [9:0]  frame_base;
  logic [15:0] frame_sigma;

  logic        ram0_p0_enable;
  logic        ram0_p0_write;
  logic [3:0]  ram0_p0_mask;
  logic [8:0]  ram0_p0_addr;
  logic [31:0] ram0_p0_wdata;
  logic [31:0] ram0_p0_rdata;
  logic        ram1_p0_enable;
  logic        ram1_p0_write;
  logic [3:0]  ram1_p0_mask;
  logic [7:0]  ram1_p0_addr;
  logic [31:0] ram1_p0_wdata;
  logic [31:0] ram1_p0_rdata;
  logic [31:0] ram0_p1_rdata;
  logic [31:0] ram1_p1_rdata;

  logic        rd_request;
  logic [9:0]  rd_index;
  logic        rd_grant;
  logic [31:0] rd_data;

  logic [43:0] stimulus [MAX_SAMPLES];
  logic [27:0] expected [MAX_FRAMES];
  int          sample_count;
  int          frame_count;
  int          frames_seen;
  int          errors;
  int          cycle;
  int          reads_checked;
  int          reads_stalled;
  int          run_sample;
  int          frame_end_cycle [$];
  int          latency;
  int          latency_min;
  int          latency_max;
  bit          reader_on;
  bit          reader_random;

  logic [31:0] shadow [BUFFER_SIZE];
  bit          shadow_valid [BUFFER_SIZE];
  int          pointer;
  bit          write_pending;
  int          write_index;
  logic [31:0] write_value;

  logic [31:0] read_expect [4];
  bit          read_check [4];

  always #5 clk = ~clk;

  mtse_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  mtse_capture dut (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (rst_n),
    .run_start      (run_start),
    .run_active     (run_active),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .clock_enable   (clock_enable),
    .frame_ready    (frame_ready),
    .frame_base     (frame_base),
    .frame_sigma    (frame_sigma),
    .ram0_p0_enable (ram0_p0_enable),
    .ram0_p0_write  (ram0_p0_write),
    .ram0_p0_mask   (ram0_p0_mask),
    .ram0_p0_addr   (ram0_p0_addr),
    .ram0_p0_wdata  (ram0_p0_wdata),
    .ram0_p0_rdata  (ram0_p0_rdata),
    .ram1_p0_enable (ram1_p0_enable),
    .ram1_p0_write  (ram1_p0_write),
    .ram1_p0_mask   (ram1_p0_mask),
    .ram1_p0_addr   (ram1_p0_addr),
    .ram1_p0_wdata  (ram1_p0_wdata),
    .ram1_p0_rdata  (ram1_p0_rdata),
    .rd_request     (rd_request),
    .rd_index       (rd_index),
    .rd_grant       (rd_grant),
    .rd_data        (rd_data)
  );

  mtse_sram512 u_ram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .p0_enable (ram0_p0_enable),
    .p0_write  (ram0_p0_write),
    .p0_mask   (ram0_p0_mask),
    .p0_addr   (ram0_p0_addr),
    .p0_wdata  (ram0_p0_wdata),
    .p0_rdata  (ram0_p0_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  (ram0_p1_rdata)
  );

  mtse_sram256 u_ram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .p0_enable (ram1_p0_enable),
    .p0_write  (ram1_p0_write),
    .p0_mask   (ram1_p0_mask),
    .p0_addr   (ram1_p0_addr),
    .p0_wdata  (ram1_p0_wdata),
    .p0_rdata  (ram1_p0_rdata),
    .p1_enable (1'b0),
    .p1_addr   (8'd0),
    .p1_rdata  (ram1_p1_rdata)
  );

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Track every accepted sample and its write in the next cycle
  always @(posedge clk) begin
    if (write_pending) begin
      shadow[write_index]       = write_value;
      shadow_valid[write_index] = 1'b1;
    end
    write_pending = 1'b0;
    if (rst_n && smp_valid && (run_active || run_start)) begin
      if (run_start) begin
        pointer    = 0;
        run_sample = 0;
      end
      if (run_sample >= 511 && (run_sample - 511) % 256 == 0) begin
        frame_end_cycle.push_back(cycle);
      end
      run_sample++;
      write_pending = 1'b1;
      write_index   = pointer;
      write_value   = {smp_q, smp_i};
      pointer       = (pointer + 1) % BUFFER_SIZE;
    end else if (rst_n && run_start) begin
      pointer    = 0;
      run_sample = 0;
    end
  end

  // Check that a write always takes the port from a read
  always @(posedge clk) begin
    if (rst_n && rd_request && rd_grant && dut.port_valid) begin
      $display("FAIL read granted in a write cycle at %0d", cycle);
      errors++;
    end
    if (rst_n && !dut.port_valid && !rd_grant) begin
      $display("FAIL read refused without a write at %0d", cycle);
      errors++;
    end
  end

  // Compare read data three cycles after each granted read
  always @(posedge clk) begin
    if (read_check[2] && rd_data !== read_expect[2]) begin
      $display("FAIL read data %h, expected %h at %0d", rd_data, read_expect[2], cycle);
      errors++;
    end
    if (read_check[2]) begin
      reads_checked++;
    end
    read_check[2]  = read_check[1];
    read_expect[2] = read_expect[1];
    read_check[1]  = read_check[0];
    read_expect[1] = read_expect[0];
    read_check[0]  = 1'b0;
    if (rd_request && rd_grant && shadow_valid[rd_index]) begin
      read_check[0]  = 1'b1;
      read_expect[0] = shadow[rd_index];
    end
    if (rd_request && !rd_grant) begin
      reads_stalled++;
    end
  end

  // Drive taper-like reads of written indices
  always @(negedge clk) begin
    if (reader_on && (!reader_random || ($urandom_range(3) != 0))) begin
      rd_request <= 1'b1;
      rd_index   <= 10'($urandom_range(BUFFER_SIZE - 1));
    end else begin
      rd_request <= 1'b0;
    end
  end

  // Compare each frame with the reference
  always @(posedge clk) begin
    if (rst_n && frame_ready) begin
      if (frame_end_cycle.size() > 0) begin
        latency = cycle - frame_end_cycle.pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
      if (frames_seen >= frame_count) begin
        $display("FAIL unexpected frame %0d", frames_seen);
        errors++;
      end else if ({2'b00, frame_base} !== expected[frames_seen][27:16]
                   || frame_sigma !== expected[frames_seen][15:0]) begin
        $display("FAIL frame %0d base %0d sigma %h, expected base %0d sigma %h",
                 frames_seen, frame_base, frame_sigma, expected[frames_seen][27:16],
                 expected[frames_seen][15:0]);
        errors++;
      end
      frames_seen++;
    end
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

  task automatic idle_cycles(input int count, input bit junk);
    for (int step = 0; step < count; step++) begin
      @(negedge clk);
      if (run_start) begin
        run_active <= 1'b1;
      end
      run_start <= 1'b0;
      smp_valid <= junk && (step % 3 == 0);
      smp_i     <= 16'($urandom);
      smp_q     <= 16'($urandom);
    end
  endtask

  initial begin
    string case_name;
    string folder;
    int    handle;
    int    status;

    errors      = 0;
    cycle       = 0;
    frames_seen = 0;
    pointer     = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    reads_checked = 0;
    reads_stalled = 0;
    write_pending = 1'b0;
    reader_on     = 1'b0;
    reader_random = 1'b0;
    for (int index = 0; index < BUFFER_SIZE; index++) begin
      shadow_valid[index] = 1'b0;
    end
    for (int index = 0; index < 4; index++) begin
      read_check[index] = 1'b0;
    end
    if (!$value$plusargs("case=%s", case_name)) case_name = "paced";
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit/vectors";
    handle = $fopen({folder, "/capture_", case_name, "_counts.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL no vectors for case %s", case_name);
      $finish;
    end
    status = $fscanf(handle, "%d %d", sample_count, frame_count);
    $fclose(handle);
    $readmemh({folder, "/capture_", case_name, "_stimulus.hex"}, stimulus);
    $readmemh({folder, "/capture_", case_name, "_expected.hex"}, expected);
    $display("capture %s: %0d samples, %0d frames expected", case_name, sample_count, frame_count);

    rst_n      = 1'b0;
    run_start  = 1'b0;
    run_active = 1'b0;
    smp_valid  = 1'b0;
    smp_i      = 16'd0;
    smp_q      = 16'd0;
    rd_request = 1'b0;
    rd_index   = 10'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(6, 1'b1);
    reader_on     = 1'b1;
    reader_random = 1'b1;

    for (int sample = 0; sample < sample_count; sample++) begin
      if (stimulus[sample][40]) begin
        @(negedge clk);
        run_active <= 1'b0;
        idle_cycles(14, 1'b1);
        // Start some runs a few cycles ahead of their first sample
        if (sample % 2 == 1) begin
          @(negedge clk);
          run_start  <= 1'b1;
          smp_valid  <= 1'b0;
          @(negedge clk);
          run_start  <= 1'b0;
          run_active <= 1'b1;
          idle_cycles(2, 1'b0);
          @(negedge clk);
        end else begin
          @(negedge clk);
          run_start <= 1'b1;
        end
      end else begin
        idle_cycles(int'(stimulus[sample][39:32]) - 1, 1'b0);
        @(negedge clk);
        run_start  <= 1'b0;
        run_active <= 1'b1;
      end
      smp_valid <= 1'b1;
      smp_i     <= stimulus[sample][15:0];
      smp_q     <= stimulus[sample][31:16];
    end
    @(negedge clk);
    run_start  <= 1'b0;
    run_active <= 1'b1;
    smp_valid  <= 1'b0;
    idle_cycles(20, 1'b0);
    run_active <= 1'b0;
    idle_cycles(10, 1'b1);

    // Read back the whole buffer
    reader_on = 1'b0;
    for (int index = 0; index < BUFFER_SIZE; index++) begin
      @(negedge clk);
      rd_request <= 1'b1;
      rd_index   <= 10'(index);
    end
    @(negedge clk);
    rd_request <= 1'b0;
    idle_cycles(6, 1'b0);

    if (frames_seen != frame_count) begin
      $display("FAIL %0d frames seen, %0d expected", frames_seen, frame_count);
      errors++;
    end
    $display("capture %s: %0d frames, frame_ready %0d to %0d cycles after the frame's last sample",
             case_name, frames_seen, latency_min, latency_max);
    $display("capture %s: %0d reads checked, %0d stalled by writes", case_name, reads_checked,
             reads_stalled);
    if (errors == 0) begin
      $display("PASS capture %s", case_name);
    end else begin
      $display("FAIL capture %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
