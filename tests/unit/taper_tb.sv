// Taper multiply unit testbench

`timescale 1ns/1ps

module taper_tb;

  localparam int MAX_CASES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [1:0]  taper = '0;
  logic [9:0]  frame_base = '0;
  logic        rd_request;
  logic [9:0]  rd_index;
  logic        rd_grant;
  logic [31:0] rd_data;
  logic        taper_enable;
  logic [8:0]  taper_addr;
  logic [31:0] taper_rdata;
  logic        load_valid;
  logic [8:0]  load_index;
  logic [31:0] load_data;
  logic        done;

  logic        bench_enable = 1'b0;
  logic [8:0]  bench_addr = '0;
  logic [31:0] bench_wdata = '0;
  logic [31:0] unused_rdata;

  logic        refuse = 1'b0;
  logic [31:0] capture [768];
  logic [31:0] read_pipe [3];
  logic [31:0] memory_vectors [MAX_CASES * 512];
  logic [15:0] setup_vectors [MAX_CASES * 2];
  logic [31:0] capture_vectors [MAX_CASES * 768];
  logic [31:0] expected_vectors [MAX_CASES * 512];
  logic [15:0] case_vectors [1];
  string       vector_folder;
  int          refusal_period;
  int          cases;
  int          errors = 0;
  longint      cycle = 0;

  always #6.51 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mtse_taper dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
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
    .done         (done)
  );

  // Taper memory: the bench writes it before a run, the unit reads it during one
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
    .p1_rdata  (unused_rdata)
  );

  // Capture memory: refuse some requests, return data three cycles after a grant
  assign rd_grant = rd_request && !refuse;
  assign rd_data  = read_pipe[2];

  always @(posedge clk) begin
    read_pipe[0] <= rd_grant ? capture[rd_index] : $urandom;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  always @(negedge clk) begin
    if (refusal_period > 0) begin
      refuse <= (cycle % longint'(refusal_period) == 0);
    end else begin
      refuse <= ($urandom_range(0, 7) == 0);
    end
    if (rd_request && rd_index > 10'd767) begin
      $display("FAIL: buffer index %0d", rd_index);
      errors++;
    end
    if (!taper_enable && taper_addr != 9'd0) begin
      $display("FAIL: taper address %0d while idle", taper_addr);
      errors++;
    end
  end

  // Flag unknown control outputs once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown({rd_request, taper_enable, taper_addr, load_valid, done})) begin
      $display("FAIL: unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  task automatic run_case(input int number, output int cycles);
    longint started;
    int     next;

    // Fill the taper memory through port 0
    for (int address = 0; address < 512; address++) begin
      bench_enable = 1'b1;
      bench_addr   = 9'(address);
      bench_wdata  = memory_vectors[number * 512 + address];
      @(negedge clk);
    end
    bench_enable = 1'b0;
    bench_addr   = '0;
    @(negedge clk);
    for (int index = 0; index < 768; index++) begin
      capture[index] = capture_vectors[number * 768 + index];
    end
    taper      = setup_vectors[2 * number][1:0];
    frame_base = setup_vectors[2 * number + 1][9:0];
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    taper = 2'($urandom);
    frame_base = 10'($urandom);
    next = 0;
    while (!done) begin
      if (load_valid) begin
        if (load_index != 9'(next)) begin
          $display("FAIL: case %0d: load index %0d, expected %0d", number, load_index, next);
          errors++;
        end
        if (load_data !== expected_vectors[number * 512 + next]) begin
          $display("FAIL: case %0d: product %0d is %08x, expected %08x", number, next, load_data,
                   expected_vectors[number * 512 + next]);
          errors++;
        end
        next++;
      end
      @(negedge clk);
      if (cycle - started > 2000) begin
        $display("FAIL: case %0d: no done", number);
        $finish;
      end
    end
    cycles = int'(cycle - started);
    if (next != 512 || load_valid) begin
      $display("FAIL: case %0d: %0d products before done", number, next);
      errors++;
    end
  endtask

  // Reset the unit partway through a case and check that it goes quiet
  task automatic interrupt_case(input int number);
    taper      = setup_vectors[2 * number][1:0];
    frame_base = setup_vectors[2 * number + 1][9:0];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat ($urandom_range(0, 540)) @(negedge clk);
    $display("taper_tb: reset at cycle %0d of case %0d", cycle, number);
    rst_n = 1'b0;
    repeat (2) begin
      @(negedge clk);
      if (rd_request || taper_enable || load_valid || done) begin
        $display("FAIL: case %0d: unit active in reset", number);
        errors++;
      end
    end
    rst_n = 1'b1;
  endtask

  initial begin
    int cycles;
    int most;

    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      $fatal(1, "FAIL: taper_tb needs +vectors=FOLDER");
    end
    if (!$value$plusargs("refusal_period=%d", refusal_period)) begin
      refusal_period = 0;
    end
    $readmemh({vector_folder, "/taper_cases.hex"}, case_vectors);
    $readmemh({vector_folder, "/taper_memory.hex"}, memory_vectors);
    $readmemh({vector_folder, "/taper_setup.hex"}, setup_vectors);
    $readmemh({vector_folder, "/taper_capture.hex"}, capture_vectors);
    $readmemh({vector_folder, "/taper_expected.hex"}, expected_vectors);
    cases = int'(case_vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "FAIL: no vectors in %s", vector_folder);
    end
    $display("taper_tb: %0d cases from %s", cases, vector_folder);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    repeat (2) @(negedge clk);

    most = 0;
    for (int number = 0; number < cases; number++) begin
      if (number % 8 == 5) begin
        interrupt_case(number);
      end
      run_case(number, cycles);
      most = (cycles > most) ? cycles : most;
      $display("taper_tb: case %0d done, taper %0d, start to done %0d cycles, errors %0d", number,
               setup_vectors[2 * number], cycles, errors);
      repeat ($urandom_range(0, 3)) @(negedge clk);
      if (errors > 20) begin
        break;
      end
    end
    if (refusal_period > 0) begin
      $display("taper_tb: longest start to done %0d cycles with one refusal every %0d cycles", most,
               refusal_period);
    end else begin
      $display("taper_tb: longest start to done %0d cycles with one refusal in eight", most);
    end
    if (errors == 0) begin
      $display("PASS: taper_tb, %0d cases", cases);
    end else begin
      $display("FAIL: taper_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
