// Eigenspectrum power unit testbench

`timescale 1ns/1ps

module power_tb;

  localparam int MAX_CASES = 64;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic [1:0]       taper = '0;
  logic             buffer = 1'b0;
  logic [5:0]       block_exponent = '0;
  logic             unload_valid = 1'b0;
  logic [8:0]       unload_bin0 = '0;
  logic [31:0]      unload_data0 = '0;
  logic [8:0]       unload_bin1 = '0;
  logic [31:0]      unload_data1 = '0;
  logic [3:0]       eigen_enable;
  logic [3:0][3:0]  eigen_mask;
  logic [3:0][8:0]  eigen_addr;
  logic [3:0][31:0] eigen_wdata;
  logic             done;

  logic [31:0] memory [4][512];
  logic [31:0] expected_memory [4][512];
  logic [7:0]  setup_vectors [MAX_CASES * 3];
  logic [31:0] data_vectors [MAX_CASES * 512];
  logic [15:0] expected_vectors [MAX_CASES * 512];
  logic [15:0] case_vectors [1];
  string       vector_folder;
  int          cases;
  int          errors = 0;
  int          writes = 0;
  longint      cycle = 0;
  int          order [256];

  always #6.51 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mtse_power dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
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
    .done           (done)
  );

  // Model the four memories' masked writes and check idle ports are zero
  always @(posedge clk) begin
    for (int ram = 0; ram < 4; ram++) begin
      if (eigen_enable[ram]) begin
        writes++;
        for (int lane = 0; lane < 4; lane++) begin
          if (eigen_mask[ram][lane]) begin
            memory[ram][eigen_addr[ram]][lane * 8 +: 8] <= eigen_wdata[ram][lane * 8 +: 8];
          end
        end
      end else if (rst_n && (eigen_mask[ram] != 4'd0 || eigen_addr[ram] != 9'd0 || eigen_wdata[ram] != 32'd0)) begin
        $display("FAIL: ram %0d port not zero while idle", ram);
        errors++;
      end
    end
  end

  // Flag unknown outputs once reset has acted, also while idle
  always @(negedge clk) begin
    if (rst_n && $isunknown({eigen_enable, done})) begin
      $display("FAIL: unknown control output at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && eigen_enable == 4'd0 && $isunknown({eigen_mask, eigen_addr, eigen_wdata})) begin
      $display("FAIL: unknown idle write port at cycle %0d", cycle);
      errors++;
    end
  end

  task automatic run_case(input int number);
    int k;
    int half;
    int bin;
    int swap;
    k = int'(setup_vectors[3 * number]);

    // Expect the previous contents with this taper's half of every bin replaced
    for (int ram = 0; ram < 4; ram++) begin
      for (int address = 0; address < 512; address++) begin
        expected_memory[ram][address] = memory[ram][address];
      end
    end
    for (int b = 0; b < 512; b++) begin
      half = k % 2;
      expected_memory[2 * int'(setup_vectors[3 * number + 1]) + b % 2][2 * (b / 2) + k / 2][16 * half +: 16]
        = expected_vectors[number * 512 + b];
    end

    // Send the bin pairs in a random order
    foreach (order[w]) begin
      order[w] = w;
    end
    for (int w = 255; w > 0; w--) begin
      swap = $urandom_range(0, w);
      bin = order[w];
      order[w] = order[swap];
      order[swap] = bin;
    end

    taper          = setup_vectors[3 * number][1:0];
    buffer         = setup_vectors[3 * number + 1][0];
    block_exponent = setup_vectors[3 * number + 2][5:0];
    start = 1'b1;
    writes = 0;
    @(negedge clk);
    start = 1'b0;
    taper = 2'($urandom);
    buffer = 1'($urandom);
    block_exponent = 6'($urandom);
    for (int w = 0; w < 256; w++) begin
      if ($urandom_range(0, 7) == 0) begin
        repeat ($urandom_range(1, 2)) @(negedge clk);
      end
      unload_valid = 1'b1;
      unload_bin0  = 9'(2 * order[w]);
      unload_bin1  = 9'(2 * order[w] + 1);
      unload_data0 = data_vectors[number * 512 + 2 * order[w]];
      unload_data1 = data_vectors[number * 512 + 2 * order[w] + 1];
      @(negedge clk);
      unload_valid = 1'b0;
      unload_data0 = $urandom;
      unload_data1 = $urandom;
    end
    while (!done) begin
      @(negedge clk);
      if (writes > 512 || cycle > 10000000) begin
        $display("FAIL: case %0d: no done", number);
        $finish;
      end
    end
    if (writes != 512) begin
      $display("FAIL: case %0d: %0d writes before done", number, writes);
      errors++;
    end
    @(negedge clk);
    for (int ram = 0; ram < 4; ram++) begin
      for (int address = 0; address < 512; address++) begin
        if (memory[ram][address] !== expected_memory[ram][address]) begin
          if (errors < 10) begin
            $display("FAIL: case %0d: ram %0d word %0d is %08x, expected %08x", number, ram, address,
                     memory[ram][address], expected_memory[ram][address]);
          end
          errors++;
        end
      end
    end
  endtask

  // Reset the unit partway through a stream and check that it goes quiet
  task automatic interrupt_case(input int number);
    int stop;
    stop = $urandom_range(0, 260);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int w = 0; w < stop; w++) begin
      unload_valid = (w < 256);
      unload_bin0  = 9'(2 * w);
      unload_bin1  = 9'(2 * w + 1);
      unload_data0 = $urandom;
      unload_data1 = $urandom;
      @(negedge clk);
    end
    unload_valid = 1'b0;
    $display("power_tb: reset at cycle %0d of case %0d", cycle, number);
    rst_n = 1'b0;
    repeat (2) begin
      @(negedge clk);
      if (eigen_enable != 4'd0 || done) begin
        $display("FAIL: case %0d: unit active in reset", number);
        errors++;
      end
    end
    rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      $fatal(1, "FAIL: power_tb needs +vectors=FOLDER");
    end
    $readmemh({vector_folder, "/power_cases.hex"}, case_vectors);
    $readmemh({vector_folder, "/power_setup.hex"}, setup_vectors);
    $readmemh({vector_folder, "/power_data.hex"}, data_vectors);
    $readmemh({vector_folder, "/power_expected.hex"}, expected_vectors);
    cases = int'(case_vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "FAIL: no vectors in %s", vector_folder);
    end
    $display("power_tb: %0d cases from %s", cases, vector_folder);

    // Start from known memory contents
    for (int ram = 0; ram < 4; ram++) begin
      for (int address = 0; address < 512; address++) begin
        memory[ram][address] = $urandom;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; number < cases; number++) begin
      if (number % 8 == 6) begin
        interrupt_case(number);
      end
      run_case(number);
      $display("power_tb: case %0d done, taper %0d, buffer %0d, block exponent %0d, errors %0d", number,
               setup_vectors[3 * number], setup_vectors[3 * number + 1],
               $signed(setup_vectors[3 * number + 2]), errors);
      if (errors > 20) begin
        break;
      end
    end
    if (errors == 0) begin
      $display("PASS: power_tb, %0d cases", cases);
    end else begin
      $display("FAIL: power_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
