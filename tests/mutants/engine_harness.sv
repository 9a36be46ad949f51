// Sequencer, FFT and power under free inputs

module engine_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_request,
  input  logic        frame_ready,
  input  logic [9:0]  frame_base,
  input  logic [15:0] frame_sigma,
  input  logic        rd_grant,
  input  logic [31:0] rd_data,
  input  logic [31:0] taper_rdata,
  input  logic        weighting_done,
  input  logic        weighting_active,
  input  logic        output_empty,
  input  logic [31:0] bank0_rdata,
  input  logic [31:0] bank1_rdata
);

  logic        run_start;
  logic        run_active;
  logic        active;
  logic        taper_start;
  logic [1:0]  taper;
  logic [9:0]  taper_base;
  logic        load_start;
  logic        taper_done;
  logic        load_valid;
  logic [8:0]  load_index;
  logic [31:0] load_data;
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
  logic        power_done;
  logic        weighting_start;
  logic        weighting_buffer;
  logic [15:0] weighting_sigma;
  logic [15:0] drop_count;
  logic        engine_clock_enable;
  logic        first = 1'b1;

  // Start in reset
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Count unload reads between the FFT's unload state and the power unit's writes
  logic [1:0]  section;
  logic [1:0]  fft_state;
  logic [8:0]  in_flight;
  logic [8:0]  written;

  assign section   = u_sequencer.section_state;
  assign fft_state = u_fft.state;
  assign in_flight = 9'(u_fft.unload_issued) + 9'($countones(u_fft.unload_pipe)) + 9'(u_fft.unload_valid)
                   + 9'($countones(u_power.valid_delay));
  assign written   = 9'(u_power.write_count);

  // Count the taper unit's granted reads on their way to the FFT
  logic [9:0]  taper_flight;
  logic        previous_idle;

  assign taper_flight = 10'($countones(u_taper.grant_delay)) + 10'(u_taper.valid_stage1) + 10'(u_taper.valid_stage2)
                      + 10'(u_taper.valid_stage3) + 10'(u_taper.valid_stage4) + 10'(load_valid)
                      + 10'(load_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_idle <= 1'b0;
    end else begin
      previous_idle <= (section == 2'd0);
    end
  end

  // Check the taper unit is idle outside its load and counts every read inside it
  always_comb begin
    if (rst_n) begin
      assert (!taper_start || section == 2'd1);
      if (section != 2'd1 || taper_start) begin
        assert (!u_taper.active && u_taper.sample == 9'd0 && taper_flight == 10'd0 && !taper_done);
      end else if (u_taper.active) begin
        assert (10'(u_taper.sample) == taper_flight && !taper_done);
      end else if (!taper_done) begin
        assert (u_taper.sample == 9'd0 && taper_flight == 10'd512);
      end else begin
        assert (u_taper.sample == 9'd0 && taper_flight == 10'd0);
      end
    end
  end

  // Check the engine's control registers rest once the sequencer has been idle for a cycle (mutant 103)
  always_comb begin
    if (rst_n && previous_idle && section == 2'd0) begin
      assert (!taper_start && !load_start && !fft_start && !unload_start);
      assert (!u_taper.active && u_taper.grant_delay == 3'd0 && !u_taper.valid_stage1 && !u_taper.valid_stage2
              && !u_taper.valid_stage3 && !u_taper.valid_stage4 && !load_valid && !taper_done);
      assert (u_fft.state == 2'd0 && u_fft.count == 8'd0 && !fft_done && !u_fft.read_enable
              && !u_fft.butterfly_issued && !u_fft.unload_issued && !u_fft.read_swap && u_fft.butterfly_pipe == 7'd0
              && u_fft.unload_pipe == 3'd0 && u_fft.swap_delay == 3'd0 && !u_fft.write_enable0
              && !u_fft.write_enable1 && !unload_valid && !u_fft.unload_done);
      assert (u_power.valid_delay == 3'd0 && !power_done);
    end
  end

  // Check the FFT is idle at every start, with the invariants that make it inductive
  always_comb begin
    if (rst_n) begin
      assert (!(fft_start && fft_state != 2'd0));
      assert (!fft_start || section == 2'd2);
      assert (!unload_start || (section == 2'd3 && fft_state == 2'd0));
      assert (!fft_done || (section == 2'd2 && fft_state == 2'd0));
      assert (!(fft_start && fft_done));
      assert (section == 2'd2 || !(fft_state == 2'd1 || fft_state == 2'd2));
      assert (section == 2'd3 || fft_state != 2'd3);
      assert (!(section == 2'd2 && fft_state == 2'd0) || fft_start || fft_done);
      assert (fft_state != 2'd0 || u_fft.count == 8'd0);
      if (section != 2'd3) begin
        assert (in_flight == 9'd0 && written == 9'd0 && !power_done && u_fft.unload_word == 8'd0);
      end
      if (fft_state == 2'd3) begin
        assert (9'(u_fft.count) == in_flight + written && !power_done && !unload_start);
      end
      if (section == 2'd3 && fft_state == 2'd0) begin
        if (unload_start) begin
          assert (in_flight == 9'd0 && written == 9'd0 && !power_done);
        end else if (power_done) begin
          assert (in_flight == 9'd0 && written == 9'd0);
        end else begin
          assert (in_flight + written == 9'd256);
        end
      end
      if (section == 2'd3) begin
        assert (8'(written + 9'($countones(u_power.valid_delay))) == u_fft.unload_word);
      end
    end
  end

  mtse_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run_request         (run_request),
    .run_start           (run_start),
    .run_active          (run_active),
    .active              (active),
    .frame_ready         (frame_ready),
    .frame_base          (frame_base),
    .frame_sigma         (frame_sigma),
    .taper_start         (taper_start),
    .taper               (taper),
    .taper_base          (taper_base),
    .taper_done          (taper_done),
    .load_start          (load_start),
    .fft_start           (fft_start),
    .fft_done            (fft_done),
    .unload_start        (unload_start),
    .unload_buffer       (unload_buffer),
    .power_done          (power_done),
    .weighting_start     (weighting_start),
    .weighting_buffer    (weighting_buffer),
    .weighting_sigma     (weighting_sigma),
    .weighting_done      (weighting_done),
    .weighting_active    (weighting_active),
    .output_empty        (output_empty),
    .drop_count          (drop_count),
    .engine_clock_enable (engine_clock_enable)
  );

  mtse_taper u_taper (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (taper_start),
    .taper        (taper),
    .frame_base   (taper_base),
    .rd_request   (),
    .rd_index     (),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data),
    .taper_enable (),
    .taper_addr   (),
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
    .unload_done     (),
    .bank0_p0_enable (),
    .bank0_p0_write  (),
    .bank0_p0_mask   (),
    .bank0_p0_addr   (),
    .bank0_p0_wdata  (),
    .bank0_p1_enable (),
    .bank0_p1_addr   (),
    .bank0_p1_rdata  (bank0_rdata),
    .bank1_p0_enable (),
    .bank1_p0_write  (),
    .bank1_p0_mask   (),
    .bank1_p0_addr   (),
    .bank1_p0_wdata  (),
    .bank1_p1_enable (),
    .bank1_p1_addr   (),
    .bank1_p1_rdata  (bank1_rdata)
  );

  mtse_power u_power (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (unload_start),
    .taper          (taper),
    .buffer         (unload_buffer),
    .block_exponent (block_exponent),
    .unload_valid   (unload_valid),
    .unload_bin0    (unload_bin0),
    .unload_data0   (unload_data0),
    .unload_bin1    (unload_bin1),
    .unload_data1   (unload_data1),
    .eigen_enable   (),
    .eigen_mask     (),
    .eigen_addr     (),
    .eigen_wdata    (),
    .done           (power_done)
  );

endmodule
