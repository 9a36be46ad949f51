// Register port testbench

`timescale 1ns/1ps

module mtse_regs_tb;

  localparam logic [31:0] IDENTITY = 32'h4D545345;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;

  logic        clk_rst_n;
  logic        cfg_side_rst_n;
  logic        cfg_view_clk_rst_n;

  logic        cfg_req;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;

  logic        run_request;
  logic        active;
  logic        config_load;
  logic [31:0] leak0;
  logic [31:0] leak1;
  logic [31:0] leak2;
  logic [31:0] leak3;
  logic [15:0] drop_count;

  logic        taper_enable;
  logic        taper_write;
  logic [8:0]  taper_addr;
  logic [31:0] taper_wdata;
  logic [31:0] taper_rdata;
  logic [31:0] taper_p1_rdata;

  int          errors;
  int          config_loads;
  int          drain_cycles;
  int          drain_count;
  int          drop_requests;
  int          taper_writes_seen;
  real         cfg_half;
  real         clk_half;

  logic [31:0] taper_shadow [512];
  logic [31:0] leak_shadow [4];

  // Run both clocks freely, at periods that plusargs may stretch
  initial begin
    clk_half = 6.51;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    real offset;
    cfg_half = 10.0;
    if (!$value$plusargs("cfg_offset=%f", offset)) offset = 3.3;
    #(offset);
    forever #(cfg_half) cfg_clk = ~cfg_clk;
  end

  // Reset structure of the top
  mtse_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_port_n (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (clk_rst_n)
  );

  mtse_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_port_n (cfg_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (cfg_side_rst_n)
  );

  mtse_reset_sync u_cfg_view_clk_reset_sync (
    .clk        (cfg_clk),
    .rst_port_n (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (cfg_view_clk_rst_n)
  );

  mtse_regs dut (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_side_rst_n),
    .cfg_view_clk_rst_n (cfg_view_clk_rst_n),
    .scan_en            (1'b0),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_ack            (cfg_ack),
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .run_request        (run_request),
    .active             (active),
    .config_load        (config_load),
    .leak0              (leak0),
    .leak1              (leak1),
    .leak2              (leak2),
    .leak3              (leak3),
    .drop_count         (drop_count),
    .taper_enable       (taper_enable),
    .taper_write        (taper_write),
    .taper_addr         (taper_addr),
    .taper_wdata        (taper_wdata),
    .taper_rdata        (taper_rdata)
  );

  mtse_sram512 u_taper_ram (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (1'b0),
    .p0_enable (taper_enable),
    .p0_write  (taper_write),
    .p0_mask   (4'hF),
    .p0_addr   (taper_addr),
    .p0_wdata  (taper_wdata),
    .p0_rdata  (taper_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  (taper_p1_rdata)
  );

  // Watch every two-stage synchronizer of the port. A domain's own reset may clear its
  // synchronizers, so each watch excuses the edges around the receiving domain's reset. The other
  // domain's reset only moves data_in, which the watch follows like any other change.
  mtse_sync_watch #(.NAME("u_run_request_sync")) u_run_request_watch (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (dut.u_run_request_sync.data_in),
    .data_out (dut.u_run_request_sync.data_out)
  );

  mtse_sync_watch #(.NAME("u_transfer_request_sync")) u_transfer_request_watch (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (dut.u_transfer_request_sync.data_in),
    .data_out (dut.u_transfer_request_sync.data_out)
  );

  mtse_sync_watch #(.NAME("u_snapshot_request_sync")) u_snapshot_request_watch (
    .clk      (clk),
    .rst_n    (dut.u_snapshot_request_sync.rst_n),
    .data_in  (dut.u_snapshot_request_sync.data_in),
    .data_out (dut.u_snapshot_request_sync.data_out)
  );

  mtse_sync_watch #(.NAME("u_active_sync")) u_active_watch (
    .clk      (cfg_clk),
    .rst_n    (cfg_side_rst_n),
    .data_in  (dut.u_active_sync.data_in),
    .data_out (dut.u_active_sync.data_out)
  );

  mtse_sync_watch #(.NAME("u_transfer_ack_sync")) u_transfer_ack_watch (
    .clk      (cfg_clk),
    .rst_n    (cfg_side_rst_n),
    .data_in  (dut.u_transfer_ack_sync.data_in),
    .data_out (dut.u_transfer_ack_sync.data_out)
  );

  mtse_sync_watch #(.NAME("u_snapshot_ack_sync")) u_snapshot_ack_watch (
    .clk      (cfg_clk),
    .rst_n    (cfg_side_rst_n),
    .data_in  (dut.u_snapshot_ack_sync.data_in),
    .data_out (dut.u_snapshot_ack_sync.data_out)
  );

  mtse_sync_watch #(.NAME("u_clk_reset_level_sync")) u_clk_reset_level_watch (
    .clk      (cfg_clk),
    .rst_n    (cfg_side_rst_n),
    .data_in  (dut.u_clk_reset_level_sync.data_in),
    .data_out (dut.u_clk_reset_level_sync.data_out)
  );

  // Model the sequencer's run handshake with a drain time
  assign config_load = run_request & ~active & (drain_count == 0);

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      active      <= 1'b0;
      drain_count <= 0;
    end else if (config_load) begin
      active      <= 1'b1;
      drain_count <= 0;
    end else if (active && !run_request) begin
      if (drain_count >= drain_cycles) begin
        active      <= 1'b0;
        drain_count <= 0;
      end else begin
        drain_count <= drain_count + 1;
      end
    end
  end

  // Check the configuration copy at each run start
  always @(posedge clk) begin
    if (clk_rst_n && config_load) begin
      config_loads++;
    end
  end

  always @(negedge clk) begin
    if (active && config_loads > 0
        && {leak0, leak1, leak2, leak3} !== {leak_shadow[0], leak_shadow[1], leak_shadow[2], leak_shadow[3]}) begin
      $display("FAIL configuration copy %h %h %h %h", leak0, leak1, leak2, leak3);
      errors++;
    end
  end

  // Count drops in the clk domain on request
  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_requests > 0) begin
      drop_count    <= drop_count + 16'd1;
      drop_requests <= drop_requests - 1;
    end
  end

  // Watch the taper port: only while idle, never while the clk domain is in reset
  always @(posedge clk) begin
    if (clk_rst_n && taper_enable && active) begin
      $display("FAIL taper access while the engine is active");
      errors++;
    end
    if (clk_rst_n && taper_enable && taper_write) begin
      taper_writes_seen++;
    end
  end

  // Watch the port rules: no ack in reset, read data held between acknowledges
  logic        ack_before;
  logic [31:0] rdata_before;
  always @(posedge cfg_clk) begin
    #0.1;
    if (!cfg_side_rst_n && cfg_ack) begin
      $display("FAIL cfg_ack high in cfg reset");
      errors++;
    end
    if (cfg_side_rst_n && rdata_before !== cfg_rdata && !(cfg_ack && !ack_before)) begin
      $display("FAIL cfg_rdata changed without an acknowledge at %0t", $time);
      errors++;
    end
    ack_before   = cfg_ack;
    rdata_before = cfg_rdata;
  end

  // Stop a hung run
  initial begin
    #40ms;
    $display("FAIL watchdog");
    $finish;
  end

  // One four-phase access; returns the cycles to the acknowledge, or -1 if a cfg reset ended it
  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int ack_cycles);
    int cycles;
    while (!cfg_rst_n) @(posedge cfg_clk);
    @(posedge cfg_clk);
    #1;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cycles    = 0;
    do begin
      @(posedge cfg_clk or negedge cfg_rst_n);
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        rdata   = 32'bx;
        ack_cycles = -1;
        while (!cfg_rst_n) @(posedge cfg_clk);
        return;
      end
      cycles++;
      if (cycles > 200) begin
        $display("FAIL no acknowledge for %h", addr);
        errors++;
        break;
      end
    end while (!cfg_ack);
    rdata      = cfg_rdata;
    ack_cycles = cycles;
    #1;
    cfg_req   = 1'b0;
    cfg_write = 1'bx;
    cfg_addr  = 10'bx;
    cfg_wdata = 32'bx;
    cycles    = 0;
    while (cfg_ack) begin
      @(posedge cfg_clk);
      #0.5;
      cycles++;
      if (cycles > 10) begin
        $display("FAIL acknowledge held for %h", addr);
        errors++;
        break;
      end
    end
  endtask

  task automatic write_register(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int          cycles;
    access(1'b1, addr, wdata, rdata, cycles);
    if (rdata !== 32'd0) begin
      $display("FAIL write to %h returned %h", addr, rdata);
      errors++;
    end
  endtask

  task automatic expect_register(input logic [9:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    int          cycles;
    access(1'b0, addr, 32'd0, rdata, cycles);
    if (rdata !== value) begin
      $display("FAIL %s: read %h from %h, expected %h", what, rdata, addr, value);
      errors++;
    end
  endtask

  task automatic read_register(input logic [9:0] addr, output logic [31:0] value);
    int cycles;
    access(1'b0, addr, 32'd0, value, cycles);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_register(10'h001, status);
      tries++;
    end while (status[0] && tries < 200);
    if (status[0]) begin
      $display("FAIL engine never idle");
      errors++;
    end
  endtask

  task automatic wait_running(input bit level);
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_register(10'h001, status);
      tries++;
    end while (status[1] != level && tries < 200);
    if (status[1] != level) begin
      $display("FAIL STATUS.running never %0d", level);
      errors++;
    end
  endtask

  // Pulse one reset for its minimum length: two rising edges of its own clock
  task automatic pulse_clk_reset();
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #1.7;
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset();
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #2.9;
    cfg_rst_n = 1'b1;
  endtask

  // Check the reset values of every register
  task automatic check_reset_values();
    expect_register(10'h000, 32'd0, "CTRL reset");
    expect_register(10'h001, 32'd0, "STATUS reset");
    expect_register(10'h002, IDENTITY, "ID");
    expect_register(10'h003, 32'd0, "DROPS reset");
    for (int k = 0; k < 4; k++) begin
      expect_register(10'(4 + k), 32'd0, "LEAK reset");
    end
    expect_register(10'h008, 32'd0, "unused 0x008");
    expect_register(10'h0FF, 32'd0, "unused 0x0FF");
    expect_register(10'h100, 32'd0, "unused 0x100");
    expect_register(10'h1FF, 32'd0, "unused 0x1FF");
  endtask

  // Exercise every register and the window while idle
  task automatic check_idle_access();
    logic [31:0] value;
    logic [31:0] rdata;
    int          cycles;
    int          worst_register;
    int          worst_window;

    worst_register = 0;
    worst_window   = 0;
    for (int k = 0; k < 4; k++) begin
      leak_shadow[k] = $urandom;
      write_register(10'(4 + k), leak_shadow[k]);
    end
    for (int k = 0; k < 4; k++) begin
      expect_register(10'(4 + k), leak_shadow[k], "LEAK write");
    end
    write_register(10'h002, 32'hFFFF_FFFF);
    expect_register(10'h002, IDENTITY, "ID after write");
    write_register(10'h003, 32'h0000_1234);
    expect_register(10'h003, 32'd0, "DROPS after write");
    write_register(10'h123, 32'h5555_AAAA);
    write_register(10'h008, 32'h5555_AAAA);
    expect_register(10'h008, 32'd0, "unused after write");
    write_register(10'h000, 32'hFFFF_FFFE);
    expect_register(10'h000, 32'd0, "CTRL other bits");

    for (int word = 0; word < 512; word++) begin
      taper_shadow[word] = $urandom;
      access(1'b1, 10'h200 + 10'(word), taper_shadow[word], rdata, cycles);
      if (cycles > worst_window) worst_window = cycles;
    end
    for (int word = 0; word < 512; word++) begin
      access(1'b0, 10'h200 + 10'(word), 32'd0, rdata, cycles);
      if (rdata !== taper_shadow[word]) begin
        $display("FAIL taper word %0d read %h, expected %h", word, rdata, taper_shadow[word]);
        errors++;
      end
      if (cycles > worst_window) worst_window = cycles;
    end
    for (int addr = 0; addr < 8; addr++) begin
      access(1'b0, 10'(addr), 32'd0, rdata, cycles);
      if (cycles > worst_register) worst_register = cycles;
    end
    $display("regs: acknowledge after %0d cfg_clk cycles for registers, %0d for the taper window",
             worst_register, worst_window);
    if (worst_register > 4) begin
      $display("FAIL register acknowledge slower than 4 cycles");
      errors++;
    end
    if (worst_window > 12) begin
      $display("FAIL taper window acknowledge slower than 12 cycles");
      errors++;
    end
  endtask

  // Run, reject configuration changes, stop, and run again
  task automatic check_run_rules();
    logic [31:0] value;
    logic [31:0] rdata;
    int          cycles;
    int          loads_before;

    loads_before = config_loads;
    drain_cycles = 300;
    write_register(10'h000, 32'd1);
    expect_register(10'h000, 32'd1, "CTRL enable");
    read_register(10'h001, value);
    if (value[0] !== 1'b1) begin
      $display("FAIL STATUS.busy not set by CTRL.enable");
      errors++;
    end
    wait_running(1'b1);
    if (config_loads != loads_before + 1) begin
      $display("FAIL %0d configuration copies for one run", config_loads - loads_before);
      errors++;
    end

    // Reject configuration and window accesses while busy
    write_register(10'h004, 32'hDEAD_BEEF);
    expect_register(10'h004, leak_shadow[0], "LEAK write while busy");
    expect_register(10'h001, 32'h0000_000B, "STATUS rejected");
    write_register(10'h001, 32'h0000_0008);
    expect_register(10'h001, 32'h0000_0003, "STATUS rejected cleared");
    access(1'b1, 10'h205, 32'h1111_2222, rdata, cycles);
    access(1'b0, 10'h205, 32'd0, rdata, cycles);
    if (rdata !== 32'd0 || cycles > 4) begin
      $display("FAIL rejected window read returned %h after %0d cycles", rdata, cycles);
      errors++;
    end
    expect_register(10'h001, 32'h0000_000B, "STATUS rejected by window");
    expect_register(10'h007, leak_shadow[3], "LEAK read while busy");
    write_register(10'h001, 32'h0000_0008);

    // Stop, then rewrite enable before the drain ends
    write_register(10'h000, 32'd0);
    read_register(10'h001, value);
    if (value[0] !== 1'b1) begin
      $display("FAIL STATUS.busy fell before the drain");
      errors++;
    end
    write_register(10'h205, 32'h3333_4444);
    expect_register(10'h001, 32'h0000_000B, "STATUS window write after enable cleared");
    write_register(10'h001, 32'h0000_0008);
    write_register(10'h000, 32'd1);
    for (int tries = 0; tries < 2000 && config_loads != loads_before + 2; tries++) begin
      @(posedge cfg_clk);
    end
    wait_running(1'b1);
    if (config_loads != loads_before + 2) begin
      $display("FAIL %0d configuration copies for two runs", config_loads - loads_before);
      errors++;
    end
    write_register(10'h000, 32'd0);
    drain_cycles = 20;
    wait_idle();
    expect_register(10'h001, 32'h0000_0000, "STATUS idle");
    expect_register(10'h205, taper_shadow[5], "taper word after rejected writes");

    // Enable and disable at once: the run still starts and ends
    write_register(10'h000, 32'd1);
    write_register(10'h000, 32'd0);
    wait_idle();
    if (config_loads != loads_before + 3) begin
      $display("FAIL short enable gave %0d runs", config_loads - loads_before - 2);
      errors++;
    end
  endtask

  // Pass drop counts back and set the sticky flag
  task automatic check_drops();
    logic [31:0] value;
    int          tries;
    drop_requests = 3;
    tries = 0;
    do begin
      read_register(10'h003, value);
      tries++;
    end while (value != 32'd3 && tries < 50);
    if (value != 32'd3) begin
      $display("FAIL DROPS read %0d, expected 3", value);
      errors++;
    end
    expect_register(10'h001, 32'h0000_0004, "STATUS dropped");
    expect_register(10'h001, 32'h0000_0004, "STATUS dropped after a read");
    write_register(10'h001, 32'h0000_0004);
    expect_register(10'h001, 32'h0000_0000, "STATUS dropped cleared");
  endtask

  // Reset the clk domain alone at each point of a window write
  task automatic clk_reset_during_write(input int offset_steps, input int word);
    logic [31:0] rdata;
    logic [31:0] value;
    int          cycles;
    logic [31:0] data;
    bit          done;
    realtime     start;
    bit          early_ack;

    data  = $urandom;
    done  = 1'b0;
    early_ack = 1'b0;
    fork
      begin
        access(1'b1, 10'h200 + 10'(word), data, rdata, cycles);
        done = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        #1;
        repeat (offset_steps) #3.1;
        pulse_clk_reset();
      end
      begin
        // No acknowledge may rise while rst_n is low
        logic ack_last;
        ack_last = cfg_ack;
        while (!done) begin
          @(posedge cfg_clk);
          #0.2;
          if (!rst_n && cfg_ack && !ack_last) early_ack = 1'b1;
          ack_last = cfg_ack;
        end
      end
    join
    if (early_ack) begin
      $display("FAIL cfg_ack rose during the clk reset, offset %0d", offset_steps);
      errors++;
    end
    taper_shadow[word] = data;
    expect_register(10'h200 + 10'(word), data, "window write across a clk reset");
    expect_register(10'h200 + 10'(word ^ 1), taper_shadow[word ^ 1], "neighbour across a clk reset");
    expect_register(10'h200, taper_shadow[0], "word 0 across a clk reset");
    expect_register(10'h003, 32'd0, "DROPS after a clk reset");
  endtask

  // Reset the cfg_clk domain alone at each point of a window write, then access at once
  task automatic cfg_reset_during_write(input int offset_steps, input int word);
    logic [31:0] rdata;
    logic [31:0] data;
    int          cycles;
    int          other;

    data  = $urandom;
    other = (word + 77) % 512;
    fork
      access(1'b1, 10'h200 + 10'(word), data, rdata, cycles);
      begin
        @(posedge cfg_clk);
        #1;
        repeat (offset_steps) #3.1;
        pulse_cfg_reset();
      end
    join
    // Hold a read from edge 1 after the release, so that edge 3 takes it
    @(posedge cfg_clk);
    #1;
    cfg_req   = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = 10'h200 + 10'(other);
    cycles    = 1;
    do begin
      @(posedge cfg_clk);
      #0.1;
      cycles++;
    end while (!cfg_ack && cycles < 100);
    if (cycles < 4 || !cfg_ack) begin
      $display("FAIL window read after a cfg reset acknowledged at edge %0d", cycles);
      errors++;
    end
    rdata = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    while (cfg_ack) @(posedge cfg_clk);
    if (rdata !== taper_shadow[other]) begin
      $display("FAIL read after a cfg reset returned %h, expected %h (offset %0d)", rdata,
               taper_shadow[other], offset_steps);
      errors++;
    end
    read_register(10'h200 + 10'(word), rdata);
    if (rdata !== data && rdata !== taper_shadow[word]) begin
      $display("FAIL interrupted write left %h, expected %h or %h", rdata, data, taper_shadow[word]);
      errors++;
    end
    taper_shadow[word] = rdata;
    expect_register(10'h200, taper_shadow[0], "word 0 across a cfg reset");
    expect_register(10'h000, 32'd0, "CTRL after a cfg reset");
    expect_register(10'h003, 32'd5, "DROPS kept across a cfg reset");
    expect_register(10'h001, 32'd0, "STATUS after a cfg reset");
    for (int k = 0; k < 4; k++) begin
      leak_shadow[k] = 32'd0;
    end
  endtask

  // Hold a request through the cfg reset: edge 3 is the first accepted
  task automatic request_through_cfg_reset();
    int edge_count;
    cfg_req   = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = 10'h002;
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    #2.9;
    cfg_rst_n  = 1'b1;
    edge_count = 0;
    while (!cfg_ack && edge_count < 20) begin
      @(posedge cfg_clk);
      #0.1;
      edge_count++;
    end
    if (edge_count != 4 || cfg_rdata !== IDENTITY) begin
      $display("FAIL held request acknowledged at edge %0d with %h", edge_count, cfg_rdata);
      errors++;
    end
    #1;
    cfg_req = 1'b0;
    while (cfg_ack) @(posedge cfg_clk);
  endtask

  // Hold a window request through the clk reset: performed once the reset ends
  task automatic window_request_through_clk_reset();
    logic [31:0] rdata;
    logic [31:0] data;
    int          cycles;
    data  = $urandom;
    rst_n = 1'b0;
    fork
      access(1'b1, 10'h2A0, data, rdata, cycles);
      begin
        repeat (30) @(posedge clk);
        if (cfg_ack) begin
          $display("FAIL window access acknowledged while the clk domain is in reset");
          errors++;
        end
        #1.7;
        rst_n = 1'b1;
      end
    join
    taper_shadow[10'h0A0] = data;
    expect_register(10'h2A0, data, "window write held through a clk reset");
  endtask

  // Wait for the first stage of the taper request's synchronizer to take the request
  task automatic wait_request_stage1();
    do begin
      @(posedge clk);
      #0.1;
    end while (dut.u_transfer_request_sync.stage1 !== 1'b1);
  endtask

  // Write a taper word and count the clk cycles from the first synchronizer stage taking the
  // request to the write being issued
  task automatic write_taper_timed(input int word, input logic [31:0] data,
                                   output int window_cycles);
    logic [31:0] rdata;
    int          cycles;
    fork
      access(1'b1, 10'h200 + 10'(word), data, rdata, cycles);
      begin
        window_cycles = 0;
        wait_request_stage1();
        while (!taper_enable && window_cycles < 20) begin
          @(posedge clk);
          #0.1;
          window_cycles++;
        end
      end
    join
    taper_shadow[word] = data;
  endtask

  // Reset the cfg_clk domain at a fraction of the window from the first synchronizer stage taking
  // a taper write to the write being issued. The delay counts from the clk edge of that stage.
  task automatic cfg_reset_in_request_sync(input int word, input real fraction,
                                           output int window_cycles);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [8:0]  write_addr;
    logic [31:0] write_data;
    int          cycles;
    int          writes;
    int          reads;
    real         delay;
    bit          done;

    // Store a known old value and read it back
    old_value = $urandom;
    data      = ~old_value;
    write_taper_timed(word, old_value, window_cycles);
    expect_register(10'h200 + 10'(word), old_value, "old taper word");
    if (window_cycles < 1 || window_cycles >= 20) begin
      $display("FAIL no write issued after the request synchronizer (%0d cycles)", window_cycles);
      errors++;
      return;
    end
    delay = fraction * window_cycles * 2.0 * clk_half;

    // Start the new write and reset the cfg_clk domain inside the window
    writes = 0;
    reads  = 0;
    done   = 1'b0;
    if (dut.u_transfer_request_sync.stage1 !== 1'b0) begin
      $display("FAIL request synchronizer not clear before the write to word %0d", word);
      errors++;
    end
    fork
      access(1'b1, 10'h200 + 10'(word), data, rdata, cycles);
      begin
        wait_request_stage1();
        #(delay - 0.1);
        if (dut.u_transfer_request_sync.stage1 !== 1'b1 || taper_enable || writes != 0) begin
          $display("FAIL cfg reset at %0.2f ns is outside the window", delay);
          errors++;
        end
        pulse_cfg_reset();

        // Watch for a stray acknowledge
        repeat (20) begin
          @(posedge cfg_clk);
          #0.1;
          if (cfg_ack) begin
            $display("FAIL stray acknowledge after a cfg reset in the request synchronizer");
            errors++;
            break;
          end
        end
        done = 1'b1;
      end
      while (!done) begin
        @(posedge clk);
        if (clk_rst_n && taper_enable && taper_write) begin
          writes++;
          write_addr = taper_addr;
          write_data = taper_wdata;
        end else if (clk_rst_n && taper_enable) begin
          reads++;
        end
      end
    join

    // Expect exactly one write with the request's own address and data
    if (cycles != -1) begin
      $display("FAIL write to word %0d acknowledged before the cfg reset", word);
      errors++;
    end
    if (writes != 1 || reads != 0) begin
      $display("FAIL %0d writes and %0d reads for word %0d, expected one write (reset at %0.2f ns)",
               writes, reads, word, delay);
      errors++;
    end else if (write_addr !== 9'(word) || write_data !== data) begin
      $display("FAIL write issued as %h to word %0d, expected %h to word %0d",
               write_data, write_addr, data, word);
      errors++;
    end

    // Check the word, its neighbours and word 0
    read_register(10'h200 + 10'(word), rdata);
    if (rdata !== data) begin
      $display("FAIL taper word %0d read %h, expected %h (old %h, reset at %0.2f ns)",
               word, rdata, data, old_value, delay);
      errors++;
    end
    taper_shadow[word] = rdata;
    expect_register(10'h200 + 10'(word - 1), taper_shadow[word - 1], "lower neighbour");
    expect_register(10'h200 + 10'(word + 1), taper_shadow[word + 1], "upper neighbour");
    expect_register(10'h200, taper_shadow[0], "word 0 after the interrupted write");
    expect_register(10'h001, 32'd0, "STATUS after the interrupted write");
    for (int k = 0; k < 4; k++) begin
      leak_shadow[k] = 32'd0;
    end
  endtask

  // Restart a run at the edge where a clk reset ends, and end one on a cfg reset
  task automatic resets_during_run();
    logic [31:0] value;
    int          edge_index;
    int          start_edge;

    drain_cycles = 40;
    write_register(10'h000, 32'd1);
    wait_running(1'b1);
    // Hold the clk reset while STATUS is read, then pulse it at its minimum length
    for (int trial = 0; trial < 2; trial++) begin
      fork
        begin
          if (trial == 0) begin
            rst_n = 1'b0;
            read_register(10'h001, value);
            if (value[4] !== 1'b1 || value[0] !== 1'b1) begin
              $display("FAIL STATUS %h during a clk reset", value);
              errors++;
            end
            @(posedge clk);
            #1.7;
            rst_n = 1'b1;
          end else begin
            pulse_clk_reset();
          end
        end
        begin
          @(posedge rst_n);
          edge_index = 0;
          start_edge = 0;
          while (edge_index < 10) begin
            @(posedge clk);
            edge_index++;
            if (config_load && clk_rst_n && start_edge == 0) start_edge = edge_index;
            if (!run_request) begin
              $display("FAIL run request lost in the clk reset");
              errors++;
            end
          end
        end
      join
      if (start_edge != 3) begin
        $display("FAIL run restarted at edge %0d after the clk reset, expected 3", start_edge);
        errors++;
      end
      wait_running(1'b1);
    end
    expect_register(10'h001, 32'h0000_0003, "STATUS after the clk reset");

    pulse_cfg_reset();
    read_register(10'h001, value);
    if (value !== 32'h0000_0003) begin
      $display("FAIL STATUS %h after a cfg reset in a run", value);
      errors++;
    end
    write_register(10'h204, 32'h7777_7777);
    expect_register(10'h001, 32'h0000_000B, "window write rejected while the run drains");
    write_register(10'h001, 32'h0000_0008);
    wait_idle();
    expect_register(10'h001, 32'h0000_0000, "STATUS once drained");
    expect_register(10'h204, taper_shadow[4], "taper word after the drain");
  endtask

  initial begin
    errors        = 0;
    config_loads  = 0;
    drain_cycles  = 20;
    drop_requests = 0;
    taper_writes_seen = 0;
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = 10'd0;
    cfg_wdata = 32'd0;
    for (int k = 0; k < 4; k++) begin
      leak_shadow[k] = 32'd0;
    end
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #7;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);

    $display("regs: reset values");
    check_reset_values();
    $display("regs: every register and the taper window while idle");
    check_idle_access();
    $display("regs: run, reject and restart");
    check_run_rules();
    $display("regs: drop count and flag");
    check_drops();

    $display("regs: resets during a run");
    resets_during_run();
    $display("regs: clk reset in each step of a window write");
    for (int offset = 0; offset < 100; offset++) begin
      clk_reset_during_write(offset, (offset * 37 + 3) % 512);
    end
    $display("regs: cfg reset in each step of a window write");
    drop_requests = 5;
    #500;
    expect_register(10'h003, 32'd5, "DROPS before the cfg resets");
    write_register(10'h001, 32'h0000_0004);
    for (int offset = 0; offset < 100; offset++) begin
      cfg_reset_during_write(offset, (offset * 53 + 9) % 512);
    end
    $display("regs: requests held through each reset");
    request_through_cfg_reset();
    window_request_through_clk_reset();

    $display("regs: cfg reset while a taper write is in the request synchronizer");
    begin
      int window_cycles;
      for (int position = 0; position < 5; position++) begin
        cfg_reset_in_request_sync((position * 97 + 41) % 510 + 1, (position + 0.5) / 5.0,
                                  window_cycles);
      end
      $display("regs: cfg reset at 5 points across a window of %0d clk cycle", window_cycles);
    end

    $display("regs: both resets together");
    for (int trial = 0; trial < 20; trial++) begin
      fork
        begin
          #($urandom_range(400) * 0.37);
          pulse_clk_reset();
        end
        begin
          #($urandom_range(400) * 0.37);
          pulse_cfg_reset();
        end
        begin
          logic [31:0] rdata;
          int          cycles;
          access(1'b1, 10'h200 + 10'(trial), 32'hC0DE_0000 + trial, rdata, cycles);
        end
      join
      #200;
      read_register(10'h200 + 10'(trial), taper_shadow[trial]);
      expect_register(10'h000, 32'd0, "CTRL after both resets");
      expect_register(10'h002, IDENTITY, "ID after both resets");
    end

    $display("regs: final read of the taper memory");
    for (int word = 0; word < 512; word++) begin
      expect_register(10'h200 + 10'(word), taper_shadow[word], "final taper memory");
    end
    $display("regs: %0d window writes performed, %0d runs", taper_writes_seen, config_loads);

    // Report the synchronizer watches
    errors += u_run_request_watch.report();
    errors += u_transfer_request_watch.report();
    errors += u_snapshot_request_watch.report();
    errors += u_active_watch.report();
    errors += u_transfer_ack_watch.report();
    errors += u_snapshot_ack_watch.report();
    errors += u_clk_reset_level_watch.report();

    if (errors == 0) begin
      $display("PASS regs");
    end else begin
      $display("FAIL regs: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Synchronizer watch

module mtse_sync_watch #(
  parameter string NAME = "synchronizer"
) (
  input logic clk,
  input logic rst_n,
  input logic data_in,
  input logic data_out
);

  int      edges       = 0;
  int      transitions = 0;
  int      failures    = 0;
  bit      armed       = 1'b0;
  logic    expected;
  logic    expected_other;
  logic    expected_before;
  logic    input_last;
  logic    input_before;
  realtime change_time = -1.0;
  realtime reset_time  = -1.0;
  realtime edge_before = -1.0;

  // Keep the input's value before its last change
  always @(data_in) begin
    input_before = input_last;
    input_last   = data_in;
    change_time  = $realtime;
  end

  always @(negedge rst_n) begin
    reset_time = $realtime;
  end

  // Expect data_out after each rising edge to equal data_in at the rising edge before
  always @(posedge clk) begin
    realtime edge_time;
    logic    sampled;
    edge_time = $realtime;
    sampled   = data_in;
    if (!rst_n) reset_time = edge_time;

    // Check once the edge's own updates have settled
    #0.2;
    if (!rst_n) reset_time = $realtime;

    // Skip the edge if the domain was in reset at any time since the edge before
    if (armed && reset_time < edge_before) begin
      edges++;
      if (expected !== expected_before) transitions++;
      if (data_out !== expected && data_out !== expected_other) begin
        failures++;

        // Print the first mismatch only
        if (failures == 1) begin
          $display("FAIL synchronizer %s: data_out %b after the edge at %0.3f ns, data_in %b at the edge before",
                   NAME, data_out, edge_time, expected);
        end
      end
    end

    // Take this edge's input. A change in the edge's own time step may be taken either way.
    expected_before = expected;
    expected        = sampled;
    expected_other  = sampled;
    if (change_time == edge_time) begin
      expected       = input_before;
      expected_other = input_last;
    end
    edge_before = edge_time;
    armed       = 1'b1;
  end

  // Summarize the run; a watch that saw no transition has checked nothing
  function automatic int report();
    $display("regs: synchronizer %s: %0d edges checked, %0d transitions", NAME, edges, transitions);
    if (failures > 0) begin
      $display("FAIL synchronizer %s: %0d of %0d edges wrong", NAME, failures, edges);
      return failures;
    end
    if (transitions == 0) begin
      $display("FAIL synchronizer %s: no transition seen", NAME);
      return 1;
    end
    return 0;
  endfunction

endmodule
