// Telluride-MTSE top level

module mtse #(
  parameter int LANES = 2
) (
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        clk,
  input  logic        rst_n,

  output logic        spec_valid,
  input  logic        spec_ready,
  output logic [8:0]  spec_bin,
  output logic [31:0] spec_value,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic clk_rst_n;
  logic cfg_domain_rst_n;
  logic cfg_view_clk_rst_n;

  // Unit clocks
  logic capture_clk;
  logic capture_clock_enable;
  logic engine_clk;
  logic engine_clock_enable;
  logic weighting_clk;
  logic weighting_clock_enable;
  logic weighting_gate_enable;
  logic weighting_active;

  // Run control
  logic        run_request;
  logic        run_start;
  logic        run_active;
  logic        active;
  logic [31:0] leak0;
  logic [31:0] leak1;
  logic [31:0] leak2;
  logic [31:0] leak3;
  logic [15:0] drop_count;

  // Capture
  logic        frame_ready;
  logic [9:0]  frame_base;
  logic [15:0] frame_sigma;
  logic        capture_ram0_enable;
  logic        capture_ram0_write;
  logic [3:0]  capture_ram0_mask;
  logic [8:0]  capture_ram0_addr;
  logic [31:0] capture_ram0_wdata;
  logic [31:0] capture_ram0_rdata;
  logic        capture_ram1_enable;
  logic        capture_ram1_write;
  logic [3:0]  capture_ram1_mask;
  logic [7:0]  capture_ram1_addr;
  logic [31:0] capture_ram1_wdata;
  logic [31:0] capture_ram1_rdata;
  logic        rd_request;
  logic [9:0]  rd_index;
  logic        rd_grant;
  logic [31:0] rd_data;

  // Taper multiply and taper memory
  logic        taper_start;
  logic [1:0]  taper;
  logic [9:0]  taper_base;
  logic        taper_done;
  logic        taper_read_enable;
  logic [8:0]  taper_read_addr;
  logic        window_enable;
  logic        window_write;
  logic [8:0]  window_addr;
  logic [31:0] window_wdata;
  logic        taper_ram_enable;
  logic        taper_ram_write;
  logic [8:0]  taper_ram_addr;
  logic [31:0] taper_ram_rdata;
  logic        load_valid;
  logic [8:0]  load_index;
  logic [31:0] load_data;

  // FFT
  logic        load_start;
  logic        fft_start;
  logic        fft_done;
  logic [5:0]  block_exponent;
  logic        unload_start;
  logic        unload_buffer;
  logic        unload_valid;
  logic [8:0]  unload_bin0;
  logic [31:0] unload_data0;
  logic [8:0]  unload_bin1;
  logic [31:0] unload_data1;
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

  // Eigenspectrum memories
  logic             power_done;
  logic [3:0]       power_enable;
  logic [3:0][3:0]  power_mask;
  logic [3:0][8:0]  power_addr;
  logic [3:0][31:0] power_wdata;
  logic [3:0]       eigen_read;
  logic [3:0][8:0]  eigen_raddr;
  logic [3:0][31:0] eigen_rdata;
  logic [3:0]       eigen_enable;
  logic [3:0][8:0]  eigen_addr;

  // Weighting and output
  logic        weighting_start;
  logic        weighting_buffer;
  logic [15:0] weighting_sigma;
  logic        weighting_done;
  logic        result_valid;
  logic [8:0]  result_bin;
  logic [31:0] result_value;
  logic        output_hold;
  logic        output_empty;

  // Release each reset in its own domain. The cfg_clk domain also passes rst_n through a reset
  // synchronizer of its own, whose output holds back a taper-window acknowledge while the clk
  // domain is in reset.
  mtse_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  mtse_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_port_n (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_domain_rst_n)
  );

  mtse_reset_sync u_cfg_view_clk_reset_sync (
    .clk        (cfg_clk),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_view_clk_rst_n)
  );

  // Gate each unit clock while its unit is idle
  mtse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  mtse_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Open the weighting clock during reset too, as the capture and engine enables do by their reset
  // value, so that every gated register sees clock edges while the reset is low.
  assign weighting_gate_enable = weighting_clock_enable | ~clk_rst_n;

  mtse_clock_gate u_weighting_gate (
    .clk         (clk),
    .enable      (weighting_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (weighting_clk)
  );

  // Register port and crossings
  mtse_regs u_regs (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_domain_rst_n),
    .cfg_view_clk_rst_n (cfg_view_clk_rst_n),
    .scan_en            (scan_en),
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
    .config_load        (run_start),
    .leak0              (leak0),
    .leak1              (leak1),
    .leak2              (leak2),
    .leak3              (leak3),
    .drop_count         (drop_count),
    .taper_enable       (window_enable),
    .taper_write        (window_write),
    .taper_addr         (window_addr),
    .taper_wdata        (window_wdata),
    .taper_rdata        (taper_ram_rdata)
  );

  // Sequencer
  mtse_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .run_request            (run_request),
    .run_start              (run_start),
    .run_active             (run_active),
    .active                 (active),
    .frame_ready            (frame_ready),
    .frame_base             (frame_base),
    .frame_sigma            (frame_sigma),
    .taper_start            (taper_start),
    .taper                  (taper),
    .taper_base             (taper_base),
    .taper_done             (taper_done),
    .load_start             (load_start),
    .fft_start              (fft_start),
    .fft_done               (fft_done),
    .unload_start           (unload_start),
    .unload_buffer          (unload_buffer),
    .power_done             (power_done),
    .weighting_start        (weighting_start),
    .weighting_buffer       (weighting_buffer),
    .weighting_sigma        (weighting_sigma),
    .weighting_done         (weighting_done),
    .weighting_active       (weighting_active),
    .output_empty           (output_empty),
    .drop_count             (drop_count),
    .engine_clock_enable    (engine_clock_enable)
  );

  // Capture and its buffer
  mtse_capture u_capture (
    .clk            (clk),
    .gated_clk      (capture_clk),
    .rst_n          (clk_rst_n),
    .run_start      (run_start),
    .run_active     (run_active),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .clock_enable   (capture_clock_enable),
    .frame_ready    (frame_ready),
    .frame_base     (frame_base),
    .frame_sigma    (frame_sigma),
    .ram0_p0_enable (capture_ram0_enable),
    .ram0_p0_write  (capture_ram0_write),
    .ram0_p0_mask   (capture_ram0_mask),
    .ram0_p0_addr   (capture_ram0_addr),
    .ram0_p0_wdata  (capture_ram0_wdata),
    .ram0_p0_rdata  (capture_ram0_rdata),
    .ram1_p0_enable (capture_ram1_enable),
    .ram1_p0_write  (capture_ram1_write),
    .ram1_p0_mask   (capture_ram1_mask),
    .ram1_p0_addr   (capture_ram1_addr),
    .ram1_p0_wdata  (capture_ram1_wdata),
    .ram1_p0_rdata  (capture_ram1_rdata),
    .rd_request     (rd_request),
    .rd_index       (rd_index),
    .rd_grant       (rd_grant),
    .rd_data        (rd_data)
  );

  mtse_sram512 u_capture_ram0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .p0_enable (capture_ram0_enable),
    .p0_write  (capture_ram0_write),
    .p0_mask   (capture_ram0_mask),
    .p0_addr   (capture_ram0_addr),
    .p0_wdata  (capture_ram0_wdata),
    .p0_rdata  (capture_ram0_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  mtse_sram256 u_capture_ram1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .p0_enable (capture_ram1_enable),
    .p0_write  (capture_ram1_write),
    .p0_mask   (capture_ram1_mask),
    .p0_addr   (capture_ram1_addr),
    .p0_wdata  (capture_ram1_wdata),
    .p0_rdata  (capture_ram1_rdata),
    .p1_enable (1'b0),
    .p1_addr   (8'd0),
    .p1_rdata  ()
  );

  // Taper multiply and the taper memory, shared with the register window while idle
  mtse_taper u_taper (
    .clk          (engine_clk),
    .rst_n        (clk_rst_n),
    .start        (taper_start),
    .taper        (taper),
    .frame_base   (taper_base),
    .rd_request   (rd_request),
    .rd_index     (rd_index),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data),
    .taper_enable (taper_read_enable),
    .taper_addr   (taper_read_addr),
    .taper_rdata  (taper_ram_rdata),
    .load_valid   (load_valid),
    .load_index   (load_index),
    .load_data    (load_data),
    .done         (taper_done)
  );

  assign taper_ram_enable = window_enable | taper_read_enable;
  assign taper_ram_write  = window_write;
  assign taper_ram_addr   = window_enable ? window_addr : taper_read_addr;

  mtse_sram512 u_taper_ram (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .p0_enable (taper_ram_enable),
    .p0_write  (taper_ram_write),
    .p0_mask   (4'hF),
    .p0_addr   (taper_ram_addr),
    .p0_wdata  (window_wdata),
    .p0_rdata  (taper_ram_rdata),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  // FFT engine and its banks
  mtse_fft u_fft (
    .clk             (engine_clk),
    .rst_n           (clk_rst_n),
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
    .unload_done     (),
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

  // Port 0 of each bank is left ungated. It writes in most cycles of a pass, and the testbench counts
  // the butterfly latency in edges of this clock, which a gate would turn into a count of writes.
  mtse_sram256 #(.USE_PORT1(1'b1), .GATE_PORT0(1'b0)) u_fft_bank0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .p0_enable (bank0_p0_enable),
    .p0_write  (bank0_p0_write),
    .p0_mask   (bank0_p0_mask),
    .p0_addr   (bank0_p0_addr),
    .p0_wdata  (bank0_p0_wdata),
    .p0_rdata  (),
    .p1_enable (bank0_p1_enable),
    .p1_addr   (bank0_p1_addr),
    .p1_rdata  (bank0_p1_rdata)
  );

  mtse_sram256 #(.USE_PORT1(1'b1), .GATE_PORT0(1'b0)) u_fft_bank1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .p0_enable (bank1_p0_enable),
    .p0_write  (bank1_p0_write),
    .p0_mask   (bank1_p0_mask),
    .p0_addr   (bank1_p0_addr),
    .p0_wdata  (bank1_p0_wdata),
    .p0_rdata  (),
    .p1_enable (bank1_p1_enable),
    .p1_addr   (bank1_p1_addr),
    .p1_rdata  (bank1_p1_rdata)
  );

  // Eigenspectrum writes
  mtse_power u_power (
    .clk            (engine_clk),
    .rst_n          (clk_rst_n),
    .start          (unload_start),
    .taper          (taper),
    .buffer         (unload_buffer),
    .block_exponent (block_exponent),
    .unload_valid   (unload_valid),
    .unload_bin0    (unload_bin0),
    .unload_data0   (unload_data0),
    .unload_bin1    (unload_bin1),
    .unload_data1   (unload_data1),
    .eigen_enable   (power_enable),
    .eigen_mask     (power_mask),
    .eigen_addr     (power_addr),
    .eigen_wdata    (power_wdata),
    .done           (power_done)
  );

  // Share port 0 of each eigenspectrum memory between unload writes and weighting reads
  assign eigen_enable = power_enable | eigen_read;

  for (genvar ram = 0; ram < 4; ram++) begin : g_eigen
    assign eigen_addr[ram] = power_enable[ram] ? power_addr[ram] : eigen_raddr[ram];
  end

  mtse_sram512 u_eigen_ram0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .p0_enable (eigen_enable[0]),
    .p0_write  (power_enable[0]),
    .p0_mask   (power_mask[0]),
    .p0_addr   (eigen_addr[0]),
    .p0_wdata  (power_wdata[0]),
    .p0_rdata  (eigen_rdata[0]),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  mtse_sram512 u_eigen_ram1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .p0_enable (eigen_enable[1]),
    .p0_write  (power_enable[1]),
    .p0_mask   (power_mask[1]),
    .p0_addr   (eigen_addr[1]),
    .p0_wdata  (power_wdata[1]),
    .p0_rdata  (eigen_rdata[1]),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  mtse_sram512 u_eigen_ram2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .p0_enable (eigen_enable[2]),
    .p0_write  (power_enable[2]),
    .p0_mask   (power_mask[2]),
    .p0_addr   (eigen_addr[2]),
    .p0_wdata  (power_wdata[2]),
    .p0_rdata  (eigen_rdata[2]),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  mtse_sram512 u_eigen_ram3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode),
    .p0_enable (eigen_enable[3]),
    .p0_write  (power_enable[3]),
    .p0_mask   (power_mask[3]),
    .p0_addr   (eigen_addr[3]),
    .p0_wdata  (power_wdata[3]),
    .p0_rdata  (eigen_rdata[3]),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  ()
  );

  // Adaptive weighting
  mtse_weighting #(.LANES(LANES)) u_weighting (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .pipeline_clk    (weighting_clk),
    .pipeline_enable (weighting_clock_enable),
    .start           (weighting_start),
    .buffer          (weighting_buffer),
    .sigma           (weighting_sigma),
    .leak0           (leak0),
    .leak1           (leak1),
    .leak2           (leak2),
    .leak3           (leak3),
    .eigen_read      (eigen_read),
    .eigen_raddr     (eigen_raddr),
    .eigen_rdata     (eigen_rdata),
    .hold            (output_hold),
    .result_valid    (result_valid),
    .result_bin      (result_bin),
    .result_value    (result_value),
    .done            (weighting_done),
    .busy            (weighting_active)
  );

  // Output FIFO and spectrum port
  mtse_output #(
    .POINTER_BITS (2),
    .LATE_RESULTS (1)
  ) u_output (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .result_valid (result_valid),
    .result_bin   (result_bin),
    .result_value (result_value),
    .hold         (output_hold),
    .empty        (output_empty),
    .spec_valid   (spec_valid),
    .spec_ready   (spec_ready),
    .spec_bin     (spec_bin),
    .spec_value   (spec_value)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
