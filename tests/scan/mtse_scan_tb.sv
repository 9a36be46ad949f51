// Scan shift testbench

`timescale 1ns / 1ps

module mtse_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int LEAD = 16;

  logic              tester_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               spec_valid;
  wire  [8:0]        spec_bin;
  wire  [31:0]       spec_value;
  wire  [31:0]       cfg_rdata;
  wire               cfg_ack;

  int length [CHAINS];
  int longest;
  int shifts;
  int one_at [CHAINS];
  int last_one [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures;

  mtse dut (
    .smp_valid  (1'b0),
    .smp_i      (16'd0),
    .smp_q      (16'd0),
    .clk        (tester_clock),
    .rst_n      (1'b1),
    .spec_valid (spec_valid),
    .spec_ready (1'b0),
    .spec_bin   (spec_bin),
    .spec_value (spec_value),
    .cfg_clk    (tester_clock),
    .cfg_rst_n  (1'b1),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (10'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Bit of chain c's pattern at shift k: 0011 repeated past the chain's length, then one 1 among zeros
  function automatic logic pattern(int c, int k);
    int walk_start;
    walk_start = longest + LEAD;
    if (k < walk_start) begin
      return ((k + c) % 4) >= 2;
    end
    return k == one_at[c];
  endfunction

  initial begin
    tester_clock = 1'b0;
    forever #(PERIOD_NS / 2) tester_clock = ~tester_clock;
  end

  initial begin
    #(PERIOD_NS * 5000);
    $display("SCAN FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    // Read the lengths traced from the netlist
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN FAIL: no +chain_length%0d", c);
        $error("missing chain length");
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
    for (int c = 0; c < CHAINS; c++) begin
      one_at[c] = longest + LEAD + 8 + 3 * c;
      last_one[c] = -1;
      compared[c] = 0;
      mismatches[c] = 0;
    end
    shifts = 2 * longest + 2 * LEAD + 8 + 3 * CHAINS;
    $display("scan: %0d shifts on every chain, longest chain %0d flops", shifts, longest);

    // Drive each bit ahead of its rising edge and read scan_out after it
    for (int k = 0; k < shifts; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern(c, k);
      @(posedge tester_clock);
      @(negedge tester_clock);
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = k - length[c] + 1;
        if (scan_out[c] === 1'b1) last_one[c] = k;
        if (source < 0) continue;
        compared[c]++;
        if (scan_out[c] !== pattern(c, source)) begin
          if (mismatches[c] < 3) begin
            $display("scan: chain %0d after shift %0d: scan_out %b, expected %b", c, k, scan_out[c], pattern(c, source));
          end
          mismatches[c]++;
        end
      end
      if (k % 500 == 499) $display("scan: %0d of %0d shifts", k + 1, shifts);
    end

    // Judge each chain by its pattern and by the shift at which the walking one, its last 1, left
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int measured;
      measured = last_one[c] < one_at[c] ? -1 : last_one[c] - one_at[c] + 1;
      $display("scan: chain %0d: %0d flops, walking one out after %0d shifts, %0d of %0d bits wrong",
               c, length[c], measured, mismatches[c], compared[c]);
      if (mismatches[c] != 0 || measured != length[c]) failures++;
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
