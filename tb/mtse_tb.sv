// Telluride-MTSE testbench

module mtse_tb;

  // Frame and port figures
  localparam int FRAME = 512;
  localparam int HALF = 256;
  localparam int SAMPLE_INTERVAL = 60;
  localparam int LATENCY_LIMIT = 30720;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_FRAMES = 31;
  localparam int REGISTER_ACK_LIMIT = 4;
  localparam int TAPER_ACK_LIMIT = 16;
  localparam int ACK_FALL_LIMIT = 16;
  localparam int STATUS_POLL_GAP = 16;
  localparam logic [31:0] ID_VALUE = 32'h4D545345;

  // Register map
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] ID = 10'h002;
  localparam logic [9:0] DROPS = 10'h003;
  localparam logic [9:0] LEAK0 = 10'h004;
  localparam logic [9:0] TAPER = 10'h200;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int RUNNING = 1;
  localparam int DROPPED = 2;
  localparam int REJECTED = 3;
  localparam int CLK_RESET = 4;

  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        spec_valid;
  logic        spec_ready;
  logic [8:0]  spec_bin;
  logic [31:0] spec_value;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n;
  logic        cfg_req;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  mtse dut (
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .clk        (clk),
    .rst_n      (rst_n),
    .spec_valid (spec_valid),
    .spec_ready (spec_ready),
    .spec_bin   (spec_bin),
    .spec_value (spec_value),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 13.02;
  real cfg_period_ns = 20.0;
  real cfg_phase_ns;
  int frame_limit = 0;

  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("frames=%d", frame_limit));
    cfg_phase_ns = real'((seed * 7919) % 20000) / 1000.0;
  endfunction

  // Verdicts
  longint cycle = 0;
  longint cfg_cycle = 0;

  function automatic void fail(string why);
    $display("BENCH FAIL: %s (test %s, clk cycle %0d, cfg_clk cycle %0d)", why, test_name, cycle, cfg_cycle);
    $error("bench failure");
    $finish;
  endfunction

  function automatic void pass();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endfunction

  // Clocks, each of which stops low while the tester clock drives both pins
  bit clk_parked = 1'b0;
  bit cfg_clk_parked = 1'b0;

  initial begin
    read_options();
    forever begin
      #(period_ns / 2.0);
      if (!clk_parked) clk = ~clk;
    end
  end

  initial begin
    read_options();
    #(cfg_phase_ns);
    forever begin
      #(cfg_period_ns / 2.0);
      if (!cfg_clk_parked) cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // Reset tracking, counted in rising edges since each reset port rose
  int  clk_edges_since_release = 0;
  bit  clk_reset_acted = 1'b0;
  int  cfg_edges_since_release = 0;
  bit  cfg_reset_acted = 1'b0;
  int  clk_seen_edges = 0;
  int  clk_seen_at_edge = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_edges_since_release <= 0;
      clk_reset_acted <= 1'b1;
    end else if (clk_edges_since_release < 1000000) begin
      clk_edges_since_release <= clk_edges_since_release + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_edges_since_release <= 0;
      cfg_reset_acted <= 1'b1;
    end else if (cfg_edges_since_release < 1000000) begin
      cfg_edges_since_release <= cfg_edges_since_release + 1;
    end
  end

  // Follow the register port's view of the clk-domain reset
  always @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) clk_seen_edges <= 0;
    else if (clk_seen_edges < 1000000) clk_seen_edges <= clk_seen_edges + 1;
  end

  always @(posedge cfg_clk) clk_seen_at_edge <= rst_n ? clk_seen_edges + 1 : 0;

  function automatic bit clk_in_reset();
    return !rst_n || clk_edges_since_release <= 2;
  endfunction

  // Case data from the reference model
  string       case_name = "";
  int          case_sample_count = 0;
  int          case_frame_count = 0;
  logic [31:0] case_samples [MAX_SAMPLES];
  logic [31:0] case_spectra [MAX_FRAMES * FRAME];
  logic [31:0] case_taper [FRAME];
  logic [31:0] case_leak [4];
  logic [31:0] case_count [2];

  task automatic load_case(string name);
    string folder;
    folder = {cases_dir, "/", name};
    case_count[0] = '1;
    case_count[1] = '1;
    $readmemh({folder, "/count.hex"}, case_count);
    if (case_count[0] === '1 || case_count[1] === '1 || $isunknown(case_count[0]) || $isunknown(case_count[1]))
      fail({"cannot read ", folder, "/count.hex"});
    case_sample_count = case_count[0];
    case_frame_count = case_count[1];
    if (case_sample_count > MAX_SAMPLES || case_frame_count > MAX_FRAMES || case_frame_count < 1)
      fail($sformatf("%s: %0d samples and %0d frames do not fit the bench", folder, case_sample_count, case_frame_count));
    if (case_frame_count != (case_sample_count - HALF) / HALF)
      fail($sformatf("%s: %0d frames do not match %0d samples", folder, case_frame_count, case_sample_count));
    case_spectra[case_frame_count * FRAME - 1] = '1;
    case_leak[3] = '1;
    $readmemh({folder, "/samples.hex"}, case_samples);
    $readmemh({folder, "/taper.hex"}, case_taper);
    $readmemh({folder, "/leak.hex"}, case_leak);
    $readmemh({folder, "/spectra.hex"}, case_spectra);
    if (case_spectra[case_frame_count * FRAME - 1] === '1 || case_leak[3] === '1)
      fail({"cannot read the spectra or LEAK values of ", folder});
    case_name = name;
  endtask

  // Register port master
  semaphore    cfg_lock = new(1);
  int          cfg_reset_count = 0;
  bit          access_started = 1'b0;
  bit          access_acked = 1'b0;
  int          after_cfg_reset_slack = 0;
  int          max_register_ack = 0;
  int          max_taper_ack = 0;
  logic        cfg_req_at_edge = 1'b0;
  logic [9:0]  cfg_addr_at_edge = '0;

  always @(posedge cfg_clk) begin
    cfg_req_at_edge <= cfg_req;
    cfg_addr_at_edge <= cfg_addr;
  end

  // Perform one four-phase access; done is 0 when a register-port reset cut it off
  task automatic cfg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int resets;
    int edges;
    int limit;
    cfg_lock.get(1);
    resets = cfg_reset_count;
    done = 1'b0;
    rdata = 'x;
    access_acked = 1'b0;
    @(negedge cfg_clk);
    while (!cfg_rst_n || cfg_edges_since_release < 2) @(negedge cfg_clk);
    resets = cfg_reset_count;

    // Raise the request
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = write ? wdata : $urandom;
    access_started = 1'b1;
    limit = addr[9] ? TAPER_ACK_LIMIT + after_cfg_reset_slack : REGISTER_ACK_LIMIT;
    edges = 0;

    // Wait for the acknowledge
    forever begin
      @(negedge cfg_clk);
      if (cfg_reset_count != resets) break;
      edges++;
      if (addr[9] && clk_seen_edges < 2) edges = 0;
      if (cfg_ack === 1'b1) break;
      if (edges > limit)
        fail($sformatf("%s of address 0x%03x not acknowledged within %0d cfg_clk cycles",
                       write ? "write" : "read", addr, limit));
    end
    access_started = 1'b0;
    if (cfg_reset_count != resets) begin
      cfg_lock.put(1);
      @(negedge cfg_clk);
      return;
    end
    access_acked = 1'b1;
    if (addr[9]) begin
      if (edges > max_taper_ack) max_taper_ack = edges;
      after_cfg_reset_slack = 0;
    end else if (edges > max_register_ack) begin
      max_register_ack = edges;
    end
    rdata = cfg_rdata;
    if (write && rdata !== 32'h0)
      fail($sformatf("cfg_rdata is 0x%08x on the acknowledge of a write to 0x%03x, not 0", rdata, addr));

    // Drop the request; address and data are free again
    cfg_req = 1'b0;
    cfg_write = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    edges = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_reset_count != resets) break;
      if (cfg_ack === 1'b0) break;
      edges++;
      if (edges > ACK_FALL_LIMIT)
        fail($sformatf("cfg_ack of address 0x%03x still high %0d cfg_clk cycles after cfg_req fell", addr, edges));
    end
    done = 1'b1;
    cfg_lock.put(1);

    // Let a waiting process take the port before this one asks again
    @(negedge cfg_clk);
  endtask

  task automatic write_register(logic [9:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    cfg_access(1'b1, addr, data, rdata, done);
    if (!done) fail($sformatf("write to 0x%03x cut off by a reset", addr));
  endtask

  task automatic read_register(logic [9:0] addr, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, addr, 'x, data, done);
    if (!done) fail($sformatf("read of 0x%03x cut off by a reset", addr));
  endtask

  task automatic expect_register(logic [9:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: address 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, addr, data, want, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
    if (status[31:5] !== '0) fail($sformatf("STATUS reads 0x%08x: bits 31:5 are not 0", status));
  endtask

  // Poll a STATUS bit until it reads value
  task automatic wait_status(int index, bit value, int limit_cfg_cycles, string what);
    logic [31:0] status;
    longint start;
    start = cfg_cycle;
    forever begin
      read_status(status);
      if (status[index] === value) break;
      if (cfg_cycle - start > limit_cfg_cycles)
        fail($sformatf("STATUS bit %0d not %0d within %0d cfg_clk cycles (%s), STATUS 0x%08x",
                       index, value, limit_cfg_cycles, what, status));
      repeat (STATUS_POLL_GAP) @(negedge cfg_clk);
    end
  endtask

  // Register-port reset of exactly edges rising edges, asserted on a cfg_clk falling edge
  task automatic pulse_cfg_reset(int edges);
    @(negedge cfg_clk);
    cfg_reset_now(edges);
  endtask

  task automatic cfg_reset_now(int edges);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_reset_count++;
    run_requested = 1'b0;
    after_cfg_reset_slack = 2 * TAPER_ACK_LIMIT;
    repeat (edges) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Sample port
  bit          feed_stop = 1'b0;
  bit          feed_push = 1'b1;
  bit          feed_poison = 1'b0;
  bit          feed_running = 1'b0;
  int          run_samples_fed = 0;
  int          frames_fed = 0;
  longint      frame_last_cycle [MAX_FRAMES];

  // Present run samples first to first + count - 1, one every 60 cycles; call on a clk falling edge
  task automatic feed(int first, int count);
    int n;
    feed_running = 1'b1;
    if (first == 0) begin
      run_samples_fed = 0;
      frames_fed = 0;
    end
    for (int s = first; s < first + count; s++) begin
      if (feed_stop) break;
      smp_valid = 1'b1;
      if (feed_poison || s >= case_sample_count) begin
        {smp_q, smp_i} = $urandom;
      end else begin
        {smp_q, smp_i} = case_samples[s];
      end
      if (!feed_poison) begin
        run_samples_fed = s + 1;
        if (s >= FRAME - 1 && (s + 1) % HALF == 0) begin
          n = (s + 1) / HALF - 2;
          if (n < MAX_FRAMES) begin
            frame_last_cycle[n] = cycle + 1;
            frames_fed = n + 1;
            if (feed_push && n < case_frame_count) expect_frame(n);
          end
        end
      end
      @(negedge clk);
      smp_valid = 1'b0;
      {smp_q, smp_i} = $urandom;
      for (int gap = 1; gap < SAMPLE_INTERVAL; gap++) begin
        @(negedge clk);
        if (feed_stop) break;
      end
    end
    smp_valid = 1'b0;
    feed_running = 1'b0;
  endtask

  task automatic stop_feed();
    feed_stop = 1'b1;
    while (feed_running) @(negedge clk);
    feed_stop = 1'b0;
  endtask

  // Expected spectra
  int          expected_frames [$];
  int          expected_bin = 0;
  int          spectra_done = 0;
  bit          latency_check = 1'b0;
  longint      latency_max = 0;
  longint      first_bin_cycles [$];

  function automatic void expect_frame(int n);
    if (n >= case_frame_count) fail($sformatf("frame %0d is beyond case %s", n, case_name));
    expected_frames.push_back(n);
  endfunction

  function automatic void flush_expected();
    expected_frames.delete();
    expected_bin = 0;
  endfunction

  function automatic void take_value(logic [8:0] bin, logic [31:0] value, longint at_edge);
    int n;
    longint latency;
    logic [31:0] want;
    if (expected_frames.size() == 0)
      fail($sformatf("spectrum value 0x%08x for bin %0d left with no spectrum expected", value, bin));
    n = expected_frames[0];
    if (bin !== expected_bin[8:0])
      fail($sformatf("case %s frame %0d: bin %0d left where bin %0d was expected", case_name, n, bin, expected_bin));
    want = case_spectra[n * FRAME + expected_bin];
    if (value !== want)
      fail($sformatf("case %s frame %0d bin %0d: expected 0x%08x, got 0x%08x", case_name, n, bin, want, value));
    if (expected_bin == 0) first_bin_cycles.push_back(at_edge);
    if (expected_bin == FRAME - 1) begin
      latency = at_edge - frame_last_cycle[n];
      if (latency_check && latency > LATENCY_LIMIT)
        fail($sformatf("spectrum of frame %0d left %0d cycles after its last sample, over %0d", n, latency, LATENCY_LIMIT));
      if (latency > latency_max) latency_max = latency;
      void'(expected_frames.pop_front());
      expected_bin = 0;
      spectra_done++;
    end else begin
      expected_bin++;
    end
  endfunction

  // Port rules do not hold while a scan test drives the ports at random
  bit          ports_unchecked = 1'b0;

  // Spectrum port: sample on the falling edge, transfer on the next rising edge
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 60;

  initial begin
    logic        valid;
    logic [8:0]  bin;
    logic [31:0] value;
    logic        ready;
    bit          holding;
    logic [8:0]  held_bin;
    logic [31:0] held_value;
    longint      at_edge;
    holding = 1'b0;
    forever begin
      @(negedge clk);
      valid = spec_valid;
      bin = spec_bin;
      value = spec_value;
      at_edge = cycle + 1;

      // Skip the falling edge on which the bench itself asserts the reset
      if (ports_unchecked) begin
        holding = 1'b0;
      end else if (!rst_n && clk_edges_since_release > 2) begin
        holding = 1'b0;
      end else if (clk_reset_acted && clk_edges_since_release <= 2) begin
        if (valid !== 1'b0) fail("spec_valid is not low while the clk domain is in reset");
        holding = 1'b0;
      end else if (clk_reset_acted) begin
        if ($isunknown(valid)) fail("spec_valid is unknown");
        if (valid && $isunknown({bin, value})) fail("spec_bin or spec_value is unknown while spec_valid is high");
        if (holding && (valid !== 1'b1 || bin !== held_bin || value !== held_value))
          fail($sformatf("spectrum port changed while spec_ready was low (bin %0d 0x%08x became valid %b bin %0d 0x%08x)",
                         held_bin, held_value, valid, bin, value));
      end
      case (ready_mode)
        READY_HIGH: ready = 1'b1;
        READY_LOW: ready = 1'b0;
        default: ready = $urandom_range(99) < ready_percent;
      endcase
      spec_ready = ready;
      holding = !ports_unchecked && clk_reset_acted && !clk_in_reset() && valid === 1'b1 && !ready;
      held_bin = bin;
      held_value = value;
      @(posedge clk);
      if (!rst_n || ports_unchecked) holding = 1'b0;
      else if (clk_reset_acted && !clk_in_reset() && valid === 1'b1 && ready) take_value(bin, value, at_edge);
    end
  end

  // Register port rules seen at the pins
  initial begin
    logic        ack_before;
    bit          rdata_known;
    logic [31:0] rdata_before;
    ack_before = 1'b0;
    rdata_known = 1'b0;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_reset_acted) continue;
      if (ports_unchecked) begin
        ack_before = 1'b0;
        rdata_known = 1'b0;
        continue;
      end

      // Skip the falling edge on which the bench itself asserts the reset
      if (!cfg_rst_n && cfg_edges_since_release > 2) begin
        ack_before = 1'b0;
        rdata_known = 1'b0;
        continue;
      end
      if (cfg_edges_since_release <= 2) begin
        if (cfg_ack !== 1'b0) fail("cfg_ack is not low while the register port is in reset");
        ack_before = 1'b0;
        rdata_known = 1'b0;
        continue;
      end
      if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
      if (cfg_ack && !ack_before) begin
        if (!cfg_req_at_edge) fail("cfg_ack rose without a request");
        if (cfg_addr_at_edge[9] && clk_seen_at_edge < 3)
          fail("a taper-window access was acknowledged while the register port sees the clk domain in reset");
        rdata_known = 1'b1;
        rdata_before = cfg_rdata;
      end else begin
        if (!cfg_ack && ack_before && cfg_req_at_edge) fail("cfg_ack fell while cfg_req was still high");
        if (rdata_known && cfg_rdata !== rdata_before)
          fail($sformatf("cfg_rdata changed from 0x%08x to 0x%08x between acknowledges", rdata_before, cfg_rdata));
      end
      ack_before = cfg_ack;
    end
  end

  // Reset and configuration
  bit          run_requested = 1'b0;
  logic [31:0] taper_now [FRAME];
  bit          taper_known [FRAME];
  logic [31:0] leak_now [4];

  // Start from random inputs and unknown design state, with both resets held for ten clk cycles
  task automatic first_reset();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    smp_valid = $urandom;
    {smp_q, smp_i} = $urandom;
    cfg_req = $urandom;
    cfg_write = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (10) begin
      @(negedge clk);
      smp_valid = $urandom;
      {smp_q, smp_i} = $urandom;
      cfg_req = $urandom;
      cfg_addr = $urandom;
      cfg_write = $urandom;
    end
    smp_valid = 1'b0;
    cfg_req = 1'b0;
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    foreach (leak_now[k]) leak_now[k] = '0;
    foreach (taper_known[w]) taper_known[w] = 1'b0;
  endtask

  // Check the register file at rest after a full reset
  task automatic check_rest_registers();
    logic [31:0] status;
    expect_register(ID, ID_VALUE, '1, "ID");
    expect_register(CTRL, 32'h0, '1, "CTRL after reset");
    expect_register(DROPS, 32'h0, '1, "DROPS after reset");
    for (int k = 0; k < 4; k++) expect_register(LEAK0 + k, 32'h0, '1, "LEAK after reset");
    read_status(status);
    if (status !== 32'h0) fail($sformatf("STATUS reads 0x%08x after reset, not 0", status));
  endtask

  task automatic write_taper(int word, logic [31:0] data);
    write_register(TAPER + word, data);
    taper_now[word] = data;
    taper_known[word] = 1'b1;
  endtask

  // Write the case's taper words that differ from the memory, then its LEAK values
  task automatic program_case(bit taper_too = 1'b1);
    int written;
    int word;
    written = 0;
    if (taper_too) begin
      for (int w = 0; w < FRAME; w++) begin
        if (!taper_known[w] || taper_now[w] !== case_taper[w]) begin
          write_taper(w, case_taper[w]);
          written++;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      write_register(LEAK0 + k, case_leak[k]);
      leak_now[k] = case_leak[k];
    end
    for (int k = 0; k < 4; k++) expect_register(LEAK0 + k, case_leak[k], '1, "LEAK read back");
    for (int i = 0; i < 12; i++) begin
      word = (i < 4) ? i * 255 / 3 + (i == 3 ? 256 : 0) : $urandom_range(FRAME - 1);
      if (taper_known[word]) expect_register(TAPER + word, taper_now[word], '1, "taper word read back");
    end
    $display("case %s: %0d taper words and 4 LEAK values written", case_name, written);
  endtask

  // Check that the taper words and LEAK values the bench knows are still in place
  task automatic check_configuration(int words [$]);
    foreach (words[i]) begin
      if (taper_known[words[i]])
        expect_register(TAPER + words[i], taper_now[words[i]], '1, "taper word after a run");
    end
    for (int k = 0; k < 4; k++) expect_register(LEAK0 + k, leak_now[k], '1, "LEAK after a run");
  endtask

  // Switch test mode only while both resets have long ended, so that moving each reset from
  // its synchronizer to its port does not pulse it
  task automatic enter_test_mode();
    while (!rst_n || !cfg_rst_n || clk_edges_since_release < 4 || cfg_edges_since_release < 4) @(negedge cfg_clk);
    @(negedge cfg_clk);
    scan_en = 1'b0;
    test_mode = 1'b1;
  endtask

  task automatic leave_test_mode();
    while (!rst_n || !cfg_rst_n || clk_edges_since_release < 4 || cfg_edges_since_release < 4) @(negedge cfg_clk);
    @(negedge cfg_clk);
    test_mode = 1'b0;
  endtask

  // Runs
  task automatic start_run();
    frames_fed = 0;
    run_samples_fed = 0;
    write_register(CTRL, 32'h1);
    run_requested = 1'b1;
    latency_check = ready_mode == READY_HIGH;
    wait_status(RUNNING, 1'b1, 200, "run start");
    wait_status(BUSY, 1'b1, 10, "run start");
  endtask

  // Wait for the expected spectra to leave
  task automatic wait_spectra(string what);
    longint start;
    start = cycle;
    while (expected_frames.size() != 0) begin
      @(negedge clk);
      if (expected_frames.size() == 0) break;
      if (latency_check && cycle > frame_last_cycle[expected_frames[0]] + LATENCY_LIMIT + 2)
        fail($sformatf("%s: spectrum of frame %0d has not left within %0d cycles of its last sample",
                       what, expected_frames[0], LATENCY_LIMIT));
      if (cycle - start > 4 * LATENCY_LIMIT)
        fail($sformatf("%s: spectrum of frame %0d has not left after %0d cycles", what, expected_frames[0], cycle - start));
    end
  endtask

  // Wait until busy falls: the expected spectra must all have left by then
  task automatic wait_idle(string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[BUSY] === 1'b0) break;
      if (cycle - start > 4 * LATENCY_LIMIT) fail($sformatf("%s: STATUS.busy does not fall", what));
      repeat (STATUS_POLL_GAP) @(negedge cfg_clk);
    end
    if (expected_frames.size() != 0)
      fail($sformatf("%s: STATUS.busy fell while the spectrum of frame %0d had not left", what, expected_frames[0]));
    if (status[RUNNING] !== 1'b0) fail($sformatf("%s: STATUS.running is 1 with busy 0", what));
  endtask

  // Clear CTRL.enable, let the started spectra leave and wait for the engine to go idle
  task automatic stop_run(string what);
    write_register(CTRL, 32'h0);
    run_requested = 1'b0;
    wait_spectra(what);
    wait_idle(what);
  endtask

  // Leave spec_ready high for a while and check that nothing else leaves
  task automatic check_quiet(int cycles);
    ready_mode = READY_HIGH;
    repeat (cycles) begin
      @(negedge clk);
      if (spec_valid !== 1'b0) fail("spec_valid is high with no spectrum expected");
    end
  endtask

  // One run of frames frames of the loaded case, from run sample 0
  task automatic run_frames(int frames, string what);

    // Offer samples while idle: the run must not take them
    feed_poison = 1'b1;
    @(negedge clk);
    feed(0, 8);
    feed_poison = 1'b0;
    start_run();

    // End with a partial frame, which is discarded
    @(negedge clk);
    feed(0, HALF * (frames + 1) + 64);
    repeat (100) @(negedge clk);
    stop_run(what);
  endtask

  function automatic int frames_of_case(int wanted);
    int frames;
    frames = case_frame_count;
    if (wanted > 0 && wanted < frames) frames = wanted;
    if (frame_limit > 0 && frame_limit < frames) frames = frame_limit;
    return frames;
  endfunction

  // Light register traffic while spectra flow
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  task automatic register_traffic();
    logic [31:0] status;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      expect_register(ID, ID_VALUE, '1, "ID during a run");
      read_status(status);
      if (status[BUSY] !== 1'b1) fail("STATUS.busy is not 1 during a run");
      repeat (40 + $urandom_range(40)) begin
        @(negedge cfg_clk);
        if (traffic_stop) break;
      end
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running) @(negedge cfg_clk);
    traffic_stop = 1'b0;
  endtask

  // Workload: sustained spectra with spec_ready high
  task automatic test_workload();
    int frames;
    longint interval;
    check_rest_registers();
    load_case("workload");
    program_case();
    frames = frames_of_case(0);
    if (frames < 4) fail($sformatf("the workload case has %0d frames, at least 4 are needed", frames));
    ready_mode = READY_HIGH;
    start_run();
    fork
      register_traffic();
    join_none
    @(negedge clk);
    feed(0, HALF * (frames + 1));
    stop_traffic();
    repeat (100) @(negedge clk);
    stop_run("workload");
    if (spectra_done != frames) fail($sformatf("%0d spectra left, %0d expected", spectra_done, frames));
    expect_register(DROPS, 32'h0, '1, "DROPS after the workload");
    interval = (first_bin_cycles[frames - 1] - first_bin_cycles[0]) / (frames - 1);
    $display("workload: %0d spectra exact, largest register acknowledge %0d and taper acknowledge %0d cfg_clk cycles",
             frames, max_register_ack, max_taper_ack);
    $display("FIGURE spectrum_interval_cycles %0d", interval);
    $display("FIGURE spectrum_latency_cycles %0d", latency_max);
    check_quiet(200);
  endtask

  // Accuracy cases, one run each, with spec_ready high or random
  task automatic test_cases();
    string list;
    string names [$];
    string name;
    int frames;
    if (!$value$plusargs("cases=%s", list)) fail("+cases=NAME,NAME... is missing");
    name = "";
    foreach (list[i]) begin
      if (list[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    if (name != "") names.push_back(name);
    check_rest_registers();
    foreach (names[i]) begin
      load_case(names[i]);
      program_case();
      frames = frames_of_case(0);
      ready_mode = (i % 2 == 0) ? READY_RANDOM : READY_HIGH;
      spectra_done = 0;
      run_frames(frames, names[i]);
      if (spectra_done != frames) fail($sformatf("case %s: %0d spectra left, %0d expected", names[i], spectra_done, frames));
      expect_register(DROPS, 32'h0, '1, "DROPS after a case");
      $display("case %s: %0d spectra exact", names[i], frames);
    end
    check_quiet(200);
  endtask

  // Drops: hold spec_ready low until a frame is dropped, then release it
  task automatic test_drops();
    int frames;
    int dropped_frame;
    int drops_before;
    int expected_after;
    logic [31:0] drops;
    logic [31:0] status;
    check_rest_registers();
    load_case("workload");
    program_case();
    frames = frames_of_case(0);
    ready_mode = READY_LOW;
    feed_push = 1'b0;
    start_run();
    latency_check = 1'b0;
    @(negedge clk);
    fork
      feed(0, HALF * (frames + 1));
    join_none

    // Attribute each increase of DROPS to the frame that became ready last
    dropped_frame = -1;
    drops_before = 0;
    for (int n = 0; n < frames; n++) begin
      while (frames_fed <= n) @(negedge clk);
      while (cycle < frame_last_cycle[n] + 2000) @(negedge clk);
      read_register(DROPS, drops);
      if (drops == drops_before) begin
        expect_frame(n);
      end else if (drops == drops_before + 1) begin
        if (dropped_frame >= 0) fail($sformatf("frame %0d dropped after frame %0d with spec_ready high again", n, dropped_frame));
        dropped_frame = n;
        read_status(status);
        if (status[DROPPED] !== 1'b1) fail("STATUS.dropped is not set after a drop");
        read_status(status);
        if (status[DROPPED] !== 1'b1) fail("reading STATUS cleared STATUS.dropped");
        $display("drops: frame %0d dropped with spec_ready low, %0d spectra waiting", n, expected_frames.size());
        ready_mode = READY_HIGH;
        expected_after = n + 1;
      end else begin
        fail($sformatf("DROPS went from %0d to %0d at frame %0d", drops_before, drops, n));
      end
      drops_before = drops;
      if (dropped_frame < 0 && n == frames - 1) fail("no frame was dropped with spec_ready held low");
      if (dropped_frame >= 0 && n >= expected_after) break;
    end
    stop_feed();
    feed_push = 1'b1;
    stop_run("drops");
    if (spectra_done != expected_after)
      fail($sformatf("%0d spectra left around the dropped frame, %0d expected", spectra_done, expected_after));
    expect_register(DROPS, 32'h1, '1, "DROPS after the drop");

    // Reset the clk domain in test mode, where rst_n acts without its synchronizer
    enter_test_mode();
    @(negedge clk);
    rst_n = 1'b0;
    flush_expected();
    repeat (8) @(negedge cfg_clk);
    read_status(status);
    if (status[CLK_RESET] !== 1'b1) fail($sformatf("STATUS bit 4 is not 1 during rst_n in test mode: 0x%08x", status));
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge cfg_clk);
    read_status(status);
    if (status[CLK_RESET] !== 1'b0) fail($sformatf("STATUS bit 4 is still 1 after rst_n in test mode: 0x%08x", status));

    // Check that the reset cleared DROPS but kept the sticky flag
    repeat (40) @(negedge cfg_clk);
    expect_register(DROPS, 32'h0, '1, "DROPS after a clk-domain reset in test mode");
    read_status(status);
    if (status[DROPPED] !== 1'b1) fail("a clk-domain reset cleared STATUS.dropped");
    write_register(STATUS, 32'h1 << DROPPED);
    read_status(status);
    if (status[DROPPED] !== 1'b0) fail("writing 1 to STATUS.dropped did not clear it");
    $display("drops: %0d spectra exact around dropped frame %0d", spectra_done, dropped_frame);

    // Run one frame after test mode, which selects no SRAM while it lasts
    leave_test_mode();
    load_case("short");
    program_case();
    ready_mode = READY_RANDOM;
    spectra_done = 0;
    run_frames(1, "run after test mode");
    if (spectra_done != 1) fail($sformatf("%0d spectra after test mode, 1 expected", spectra_done));
    $display("drops: rst_n in test mode cleared DROPS, one spectrum exact after test mode");
    check_quiet(200);
  endtask

  // Configuration during a run
  int touched_words [$];

  // Rejected taper write, LEAK write and taper read, each flagged and cleared
  task automatic rejection_round();
    int word;
    int k;
    logic [31:0] data;
    logic [31:0] status;
    word = $urandom_range(FRAME - 1);
    k = $urandom_range(3);
    touched_words.push_back(word);
    for (int step = 0; step < 3; step++) begin
      if (step == 0) write_register(TAPER + word, $urandom);
      if (step == 1) write_register(LEAK0 + k, $urandom);
      if (step == 2) begin
        read_register(TAPER + word, data);
        if (data !== 32'h0) fail($sformatf("rejected read of taper word %0d returned 0x%08x, not 0", word, data));
      end
      wait_status(REJECTED, 1'b1, 32, "rejected access");
      read_status(status);
      if (status[REJECTED] !== 1'b1) fail("reading STATUS cleared STATUS.rejected");
      if (status[BUSY] !== 1'b1) fail("STATUS.busy is 0 while a run is in progress");
      write_register(STATUS, 32'h1 << REJECTED);
      read_status(status);
      if (status[REJECTED] !== 1'b0) fail("writing 1 to STATUS.rejected did not clear it");
    end
  endtask

  function automatic bit engine_surely_busy();
    return run_requested || expected_frames.size() > 1 || (expected_frames.size() == 1 && expected_bin < HALF);
  endfunction

  bit rejections_running = 1'b0;

  task automatic rejection_loop();
    rejections_running = 1'b1;
    while (engine_surely_busy()) rejection_round();
    rejections_running = 1'b0;
  endtask

  // Clear CTRL.enable offset cycles after frame 0 became ready; with again set, enable a new run at once
  task automatic clear_during(string phase, int offset, bit again);
    logic [31:0] control;
    touched_words.delete();
    spectra_done = 0;
    start_run();
    fork
      rejection_loop();
    join_none
    @(negedge clk);
    fork
      feed(0, HALF * 8);
    join_none
    while (frames_fed < 1) @(negedge clk);
    while (cycle < frame_last_cycle[0] + offset) @(negedge clk);
    if (frames_fed != 1) fail("the clear time is not within frame 0");
    feed_push = 1'b0;
    write_register(CTRL, 32'h0);
    run_requested = 1'b0;
    if (again) begin
      write_register(CTRL, 32'h1);
      run_requested = 1'b1;
      expect_register(CTRL, 32'h1, '1, "CTRL after clearing and setting enable");
      feed_poison = 1'b1;
      while (expected_frames.size() != 0) @(negedge clk);
      stop_feed();
      feed_poison = 1'b0;
      repeat (2000) @(negedge clk);
      wait_status(RUNNING, 1'b1, 10, "new run after the earlier spectra left");
      wait_status(BUSY, 1'b1, 10, "new run");
      feed_push = 1'b1;
      @(negedge clk);
      feed(0, HALF * 2);
      repeat (100) @(negedge clk);
      write_register(CTRL, 32'h0);
      run_requested = 1'b0;
      wait_spectra(phase);
      if (spectra_done != 2) fail($sformatf("%s: %0d spectra left over two runs, 2 expected", phase, spectra_done));
      while (rejections_running) @(negedge clk);
    end else begin
      wait_spectra(phase);
      stop_feed();
      feed_push = 1'b1;
      while (rejections_running) @(negedge clk);
      if (spectra_done != 1) fail($sformatf("%s: %0d spectra left, 1 expected", phase, spectra_done));
    end
    wait_idle(phase);
    read_register(CTRL, control);
    if (control !== 32'h0) fail($sformatf("%s: CTRL reads 0x%08x after the run", phase, control));
    check_configuration(touched_words);
    check_quiet(100);
    $display("config: enable cleared during %s, %0d spectra exact, %0d rejected rounds", phase, spectra_done, touched_words.size());
  endtask

  task automatic test_config();
    int phase_select;
    check_rest_registers();

    // Check idle register behaviour
    write_register(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h0, '1, "CTRL bits other than enable");
    write_register(ID, 32'h0);
    expect_register(ID, ID_VALUE, '1, "ID after a write");
    write_register(DROPS, 32'h1234);
    expect_register(DROPS, 32'h0, '1, "DROPS after a write");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0, '1, "STATUS after writing ones");
    for (int i = 0; i < 4; i++) begin
      logic [9:0] unused;
      unused = (i == 0) ? 10'h008 : (i == 1) ? 10'h0FF : (i == 2) ? 10'h100 : 10'h1FF;
      write_register(unused, 32'hA5A5_5A5A);
      expect_register(unused, 32'h0, '1, "unused address");
    end
    load_case("short");
    program_case();
    ready_mode = READY_RANDOM;
    if (!$value$plusargs("phases=%d", phase_select)) phase_select = 15;
    if (phase_select & 1) clear_during("load", 150, 1'b0);
    if (phase_select & 2) clear_during("FFT", 1500, 1'b0);
    if (phase_select & 4) clear_during("unload", 3060, 1'b0);
    if (phase_select & 8) clear_during("weighting", 14000, 1'b1);
    expect_register(DROPS, 32'h0, '1, "DROPS after the configuration runs");
  endtask

  // Resets
  task automatic clk_reset_now(int edges);
    rst_n = 1'b0;
    flush_expected();
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // rst_n at its minimum length in mid-spectrum; the new run takes its first sample on edge 3
  task automatic test_reset_clk();
    logic [31:0] status;
    logic [31:0] data;
    int frames;
    check_rest_registers();
    load_case("short");
    program_case();
    frames = frames_of_case(1);
    ready_mode = READY_RANDOM;
    start_run();
    fork
      register_traffic();
    join_none
    @(negedge clk);
    fork
      feed(0, HALF * 8);
    join_none
    while (spectra_done != 0 || expected_bin < 100) @(negedge clk);
    stop_traffic();
    @(negedge clk);
    feed_stop = 1'b1;
    clk_reset_now(2);
    while (feed_running) @(negedge clk);
    feed_stop = 1'b0;

    // Edge 2 carries a stray sample, edge 3 carries run sample 0
    @(negedge clk);
    smp_valid = 1'b1;
    {smp_q, smp_i} = ~case_samples[0];
    @(negedge clk);
    fork
      begin
        read_status(status);
        read_register(TAPER + 5, data);
        if (data !== 32'h0) fail("taper read during the new run was not rejected");
        wait_status(REJECTED, 1'b1, 32, "rejected read after rst_n");
        write_register(STATUS, 32'h1 << REJECTED);
      end
    join_none
    feed(0, HALF * (frames + 1));
    repeat (100) @(negedge clk);
    stop_run("run after rst_n");
    if (spectra_done != frames) fail($sformatf("%0d spectra after rst_n, %0d expected", spectra_done, frames));
    expect_register(DROPS, 32'h0, '1, "DROPS after rst_n");
    $display("reset_clk: rst_n in mid-spectrum, %0d spectra of the new run exact", frames);
    check_quiet(100);
  endtask

  // cfg_rst_n at its minimum length in mid-traffic: the run ends as on a write of 0
  bit poll_stop = 1'b0;

  task automatic test_reset_cfg();
    logic [31:0] status;
    logic [31:0] data;
    bit done;
    int words [$];
    check_rest_registers();
    load_case("workload");
    program_case();
    ready_mode = READY_RANDOM;
    start_run();
    @(negedge clk);
    fork
      feed(0, HALF * 8);
    join_none

    // Set the sticky flag with a rejected LEAK write
    write_register(LEAK0 + 2, 32'h3F00_0000);
    wait_status(REJECTED, 1'b1, 32, "rejected LEAK write");

    // Assert cfg_rst_n while a register access is in flight, 1000 cycles after frame 1 became ready
    while (frames_fed < 2) @(negedge clk);
    while (cycle < frame_last_cycle[1] + 1000) @(negedge clk);
    feed_push = 1'b0;
    poll_stop = 1'b0;
    fork
      while (!poll_stop) cfg_access(1'b0, STATUS, 'x, data, done);
    join_none
    while (cfg_req !== 1'b1) @(negedge cfg_clk);
    @(negedge cfg_clk);
    poll_stop = 1'b1;
    cfg_reset_now(2);
    foreach (leak_now[k]) leak_now[k] = '0;

    // Access in the first cycle after the reset ends
    read_register(ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID read on edge 3 after cfg_rst_n returned 0x%08x", data));
    expect_register(CTRL, 32'h0, '1, "CTRL after cfg_rst_n");
    for (int k = 0; k < 4; k++) expect_register(LEAK0 + k, 32'h0, '1, "LEAK after cfg_rst_n");
    read_status(status);
    if (status[REJECTED] !== 1'b0 || status[DROPPED] !== 1'b0) fail($sformatf("sticky flags not cleared by cfg_rst_n: STATUS 0x%08x", status));

    // Frames 0 and 1 had started and must finish; frame 2 must not
    while (frames_fed < 3) @(negedge clk);
    while (cycle < frame_last_cycle[2] + 2000) @(negedge clk);
    stop_feed();
    feed_push = 1'b1;
    wait_spectra("run ended by cfg_rst_n");
    wait_idle("run ended by cfg_rst_n");
    if (spectra_done != 2) fail($sformatf("%0d spectra after cfg_rst_n, 2 expected", spectra_done));
    check_quiet(2000);
    for (int i = 0; i < 16; i++) words.push_back($urandom_range(FRAME - 1));
    check_configuration(words);

    // A request seen only on edge 2 after the reset is ignored
    pulse_cfg_reset(2);
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = LEAK0 + 1;
    cfg_wdata = 32'h1234_5678;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    repeat (8) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0) fail("a request seen on edge 2 after cfg_rst_n was acknowledged");
    end
    expect_register(LEAK0 + 1, 32'h0, '1, "LEAK1 after a request on edge 2");

    // A request on edge 3 is taken, also across the crossing
    pulse_cfg_reset(2);
    write_register(LEAK0 + 3, 32'h3000_0000);
    expect_register(LEAK0 + 3, 32'h3000_0000, '1, "LEAK3 written on edge 3");
    pulse_cfg_reset(2);
    write_taper(7, 32'h1357_9BDF);
    expect_register(TAPER + 7, 32'h1357_9BDF, '1, "taper word written on edge 3");
    pulse_cfg_reset(2);
    expect_register(TAPER + 7, 32'h1357_9BDF, '1, "taper word read on edge 3");

    // Configure and start a run, then set the sticky flag with a rejected LEAK write
    enter_test_mode();
    for (int k = 0; k < 4; k++) begin
      write_register(LEAK0 + k, 32'h3F00_0000 + k);
      leak_now[k] = 32'h3F00_0000 + k;
    end
    start_run();
    write_register(LEAK0, 32'h3E00_0000);
    wait_status(REJECTED, 1'b1, 32, "rejected LEAK write in test mode");

    // Reset the register port in test mode, where cfg_rst_n acts without its synchronizer
    pulse_cfg_reset(2);
    foreach (leak_now[k]) leak_now[k] = '0;
    expect_register(CTRL, 32'h0, '1, "CTRL after cfg_rst_n in test mode");
    for (int k = 0; k < 4; k++) expect_register(LEAK0 + k, 32'h0, '1, "LEAK after cfg_rst_n in test mode");
    read_status(status);
    if (status[REJECTED] !== 1'b0) fail($sformatf("STATUS.rejected not cleared by cfg_rst_n in test mode: 0x%08x", status));
    wait_idle("run ended by cfg_rst_n in test mode");
    leave_test_mode();
    $display("reset_cfg: run ended by cfg_rst_n with 2 spectra exact, edge-2 request ignored, edge-3 requests taken, test mode reset");
  endtask

  // Both resets together at their minimum length in mid-spectrum, then a taper write cut by both
  task automatic test_reset_both();
    int frames;
    logic [31:0] data;
    logic [31:0] old;
    bit done;
    bit acked;
    check_rest_registers();
    load_case("short");
    program_case();
    frames = frames_of_case(1);
    ready_mode = READY_RANDOM;
    start_run();
    @(negedge clk);
    fork
      feed(0, HALF * 8);
    join_none
    while (spectra_done != 0 || expected_bin < 50) @(negedge clk);

    // Assert both on one clk falling edge with random inputs, release each after its minimum
    @(negedge clk);
    feed_stop = 1'b1;
    fork
      clk_reset_now(2);
      cfg_reset_now(2);
      repeat (2) begin
        @(negedge clk);
        smp_valid = $urandom;
        {smp_q, smp_i} = $urandom;
      end
    join
    while (feed_running) @(negedge clk);
    feed_stop = 1'b0;
    smp_valid = 1'b0;
    check_quiet(100);
    ready_mode = READY_RANDOM;
    foreach (leak_now[k]) leak_now[k] = '0;
    expect_register(CTRL, 32'h0, '1, "CTRL after both resets");
    expect_register(DROPS, 32'h0, '1, "DROPS after both resets");

    // Cut a taper write by cfg_rst_n first and rst_n one cfg_clk cycle later
    read_register(TAPER + 9, old);
    fork
      begin
        logic [31:0] rdata;
        cfg_access(1'b1, TAPER + 9, ~old, rdata, done);
        acked = access_acked;
      end
      begin
        wait (access_started);
        repeat (3) @(negedge cfg_clk);
        fork
          cfg_reset_now(3);
          begin
            @(negedge clk);
            clk_reset_now(2);
          end
        join
      end
    join
    read_register(TAPER + 9, data);
    if (data !== old && data !== ~old) fail($sformatf("taper word 9 reads 0x%08x after both resets, neither old nor new", data));
    if (acked && data !== ~old) fail("an acknowledged taper write was lost");
    if (data !== old) write_taper(9, old);
    expect_register(TAPER + 0, taper_now[0], '1, "taper word 0 after both resets");

    // The taper memory kept its contents: run the case again with only LEAK written
    program_case(1'b0);
    spectra_done = 0;
    run_frames(frames, "run after both resets");
    if (spectra_done != frames) fail($sformatf("%0d spectra after both resets, %0d expected", spectra_done, frames));
    $display("reset_both: %0d spectra exact after both resets in mid-spectrum", frames);
    check_quiet(100);
  endtask

  // Each reset in each cycle of a taper write and a taper read across the crossing
  task automatic sweep_one(bit cfg_side, bit write, int offset);
    int word;
    logic [31:0] old;
    logic [31:0] fresh;
    logic [31:0] rdata;
    logic [31:0] data;
    bit done;
    bit acked;
    word = 1 + offset + (write ? 0 : 100) + (cfg_side ? 0 : 200);
    old = $urandom;
    fresh = ~old;
    write_taper(word, old);
    acked = 1'b0;
    fork
      begin
        cfg_access(write, TAPER + word, fresh, rdata, done);
        acked = access_acked;
      end
      begin
        wait (access_started);
        if (cfg_side) begin
          repeat (offset) @(negedge cfg_clk);
          cfg_reset_now(2);
        end else begin
          repeat (offset) @(negedge clk);
          clk_reset_now(2);
        end
      end
    join

    // The access completes across rst_n, and is cut off by cfg_rst_n
    if (!cfg_side && !done) fail("a taper access did not complete across rst_n");
    if (!cfg_side && !write && rdata !== old)
      fail($sformatf("taper read across rst_n returned 0x%08x, expected 0x%08x", rdata, old));
    read_register(TAPER + word, data);
    if (write) begin
      if (data !== old && data !== fresh)
        fail($sformatf("taper word %0d reads 0x%08x after a reset in cycle %0d of its write", word, data, offset));
      if ((acked || !cfg_side) && data !== fresh)
        fail($sformatf("taper word %0d lost a write that was acknowledged or waited across rst_n (offset %0d)", word, offset));
      taper_now[word] = data;
    end else if (data !== old) begin
      fail($sformatf("taper word %0d reads 0x%08x after a reset during its read", word, data));
    end
    expect_register(TAPER + 0, taper_now[0], '1, "taper word 0 after a reset during a taper access");
  endtask

  task automatic test_reset_sweep();
    longint start;
    int span_cfg;
    int span_clk;
    logic [31:0] status;
    check_rest_registers();
    write_taper(0, 32'h0BAD_F00D);

    // Measure one undisturbed taper access
    @(negedge cfg_clk);
    start = cfg_cycle;
    write_taper(511, 32'h1111_2222);
    span_cfg = cfg_cycle - start + 2;
    span_clk = int'(real'(span_cfg) * cfg_period_ns / period_ns) + 2;
    $display("reset_sweep: a taper write spans %0d cfg_clk cycles", span_cfg);

    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= span_cfg; offset++) sweep_one(1'b1, write, offset);
      for (int offset = 0; offset <= span_clk; offset++) sweep_one(1'b0, write, offset);
    end

    // A long rst_n: STATUS shows it, registers answer, a taper access waits for the end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge cfg_clk);
    read_status(status);
    if (status[CLK_RESET] !== 1'b1) fail($sformatf("STATUS bit 4 is not 1 during rst_n: 0x%08x", status));
    expect_register(ID, ID_VALUE, '1, "ID during rst_n");
    fork
      begin
        repeat (30) @(negedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      expect_register(TAPER + 511, 32'h1111_2222, '1, "taper read held across rst_n");
    join
    repeat (6) @(negedge cfg_clk);
    read_status(status);
    if (status[CLK_RESET] !== 1'b0) fail($sformatf("STATUS bit 4 is still 1 after rst_n: 0x%08x", status));
    $display("reset_sweep: %0d reset positions, largest taper acknowledge %0d cfg_clk cycles",
             2 * (span_cfg + 1 + span_clk + 1), max_taper_ack);
  endtask

  // Scan test with the memories full: one tester clock on both pins, random inputs in shift and capture
  localparam real TESTER_PERIOD_NS = 40.0;
  localparam int SCAN_ENTRY_OFFSET = 200;

  // Stop each functional clock low, then drive both pins from the tester clock
  task automatic take_clocks();
    @(negedge clk);
    clk_parked = 1'b1;
    @(negedge cfg_clk);
    cfg_clk_parked = 1'b1;
    #(TESTER_PERIOD_NS / 2.0);
  endtask

  task automatic give_clocks();
    #(TESTER_PERIOD_NS / 2.0);
    clk_parked = 1'b0;
    cfg_clk_parked = 1'b0;
  endtask

  // One tester cycle with random scan data, samples and register-port values
  task automatic tester_cycle();
    int pick;
    scan_in = $urandom;
    smp_valid = $urandom;
    {smp_q, smp_i} = $urandom;
    cfg_req = $urandom;
    cfg_write = $urandom;
    cfg_wdata = $urandom;
    pick = $urandom_range(3);
    cfg_addr = (pick == 0) ? CTRL : (pick == 1) ? 10'($urandom) : TAPER + 10'($urandom_range(FRAME - 1));
    #(TESTER_PERIOD_NS / 4.0);
    clk = 1'b1;
    cfg_clk = 1'b1;
    #(TESTER_PERIOD_NS / 2.0);
    clk = 1'b0;
    cfg_clk = 1'b0;
    #(TESTER_PERIOD_NS / 4.0);
  endtask

  // Change scan_en only while both clocks are stopped
  task automatic set_scan_enable(bit value);
    #(TESTER_PERIOD_NS);
    scan_en = value;
    #(TESTER_PERIOD_NS);
  endtask

  task automatic test_mode_deselect();
    longint start;
    int scan_cycles;
    int shifts;
    int captures;
    longint checks;
    int selected;
    int compared;
    int changed;
    check_rest_registers();

    // Fill the taper memory through the register port, and the others with two frames in progress
    load_case("short");
    program_case();
    ready_mode = READY_HIGH;
    start_run();
    @(negedge clk);
    fork
      feed(0, HALF * 8);
    join_none
    while (frames_fed < 2) @(negedge clk);
    while (cycle < frame_last_cycle[1] + SCAN_ENTRY_OFFSET) @(negedge clk);
    stop_feed();
    $display("test_mode_deselect: bins 0 to %0d of frame 0 exact, frame 1 in the engine, scan test from clk cycle %0d",
             expected_bin - 1, cycle);

    // Enter test mode with the memories noted
    ports_unchecked = 1'b1;
    ready_mode = READY_RANDOM;
    flush_expected();
    take_clocks();
    scan_en = 1'b1;
    test_mode = 1'b1;
    sram512_watch::checks = 0;
    sram512_watch::selected = 0;
    sram512_watch::compared = 0;
    sram512_watch::changed = 0;
    sram256_watch::checks = 0;
    sram256_watch::selected = 0;
    sram256_watch::compared = 0;
    sram256_watch::changed = 0;
    $timeformat(-9, 0, " ns", 1);
    sram512_watch::on = 1'b1;
    sram256_watch::on = 1'b1;

    // Alternate shifts and captures for as long as the engine would take with frame 1
    if (!$value$plusargs("scan_cycles=%d", scan_cycles)) scan_cycles = 14000;
    start = cycle;
    shifts = 0;
    captures = 0;
    while (cycle - start < scan_cycles) begin
      repeat ($urandom_range(20, 120)) tester_cycle();
      shifts++;
      set_scan_enable(1'b0);
      repeat ($urandom_range(1, 2)) tester_cycle();
      captures++;
      set_scan_enable(1'b1);
    end

    // Judge the select pins and the memories before test mode ends
    sram512_watch::on = 1'b0;
    sram256_watch::on = 1'b0;
    #1;
    checks = sram512_watch::checks + sram256_watch::checks;
    selected = sram512_watch::selected + sram256_watch::selected;
    compared = sram512_watch::compared + sram256_watch::compared;
    changed = sram512_watch::changed + sram256_watch::changed;
    $display("test_mode_deselect: %0d clk cycles in %0d shifts and %0d captures, %0d select checks, %0d memories compared",
             cycle - start, shifts, captures, checks, compared);
    if (compared != 9 || checks < 9 * 2 * 2 * (cycle - start))
      fail($sformatf("the memory models watched %0d of 9 memories over %0d select checks", compared, checks));
    if (selected != 0)
      fail($sformatf("SRAM ports selected in test mode at %0d of %0d select checks", selected, checks));
    if (changed != 0) fail($sformatf("%0d memory words changed in test mode", changed));
    $display("test_mode_deselect: no SRAM port selected and every memory kept in test mode");

    // Reset both domains in test mode, then leave it with the resets held
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tester_cycle();
    smp_valid = 1'b0;
    cfg_req = 1'b0;
    scan_in = 8'h00;
    scan_en = 1'b0;
    test_mode = 1'b0;
    cfg_reset_count++;
    run_requested = 1'b0;
    flush_expected();
    foreach (leak_now[k]) leak_now[k] = '0;
    give_clocks();
    ports_unchecked = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge cfg_clk);

    // Check that the block works again and the taper memory reads back whole
    check_rest_registers();
    for (int w = 0; w < FRAME; w++) expect_register(TAPER + w, taper_now[w], '1, "taper word after the scan test");
    $display("test_mode_deselect: registers at reset and %0d taper words read back after the scan test", FRAME);
    spectra_done = 0;
    program_case(1'b0);
    run_frames(1, "run after the scan test");
    if (spectra_done != 1) fail($sformatf("%0d spectra after the scan test, 1 expected", spectra_done));
    $display("test_mode_deselect: one spectrum exact after the scan test");
    check_quiet(100);
  endtask

  // Watchdog
  initial begin
    real limit_us;
    read_options();
    case (test_name)
      "reset_sweep": limit_us = 1000.0;
      "config": limit_us = 6000.0;
      "cases": limit_us = 8000.0;
      "test_mode_deselect": limit_us = 4000.0;
      default: limit_us = 3000.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
  end

  // Test sequence
  initial begin
    read_options();
    $display("test %s, seed %0d, clk %0.3f ns, cfg_clk %0.1f ns at %0.3f ns", test_name, seed, period_ns, cfg_period_ns, cfg_phase_ns);
    void'($urandom(seed));
    first_reset();
    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "drops": test_drops();
      "config": test_config();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "test_mode_deselect": test_mode_deselect();
      default: fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
