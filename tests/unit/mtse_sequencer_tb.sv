// Sequencer testbench

`timescale 1ns/1ps

module mtse_sequencer_tb;

  logic        clk = 1'b0;
  logic        rst_n;

  logic        run_request;
  logic        run_start;
  logic        run_active;
  logic        active;
  logic        frame_ready;
  logic [9:0]  frame_base;
  logic [15:0] frame_sigma;
  logic        taper_start;
  logic [1:0]  taper;
  logic [9:0]  taper_base;
  logic        taper_done;
  logic        load_start;
  logic        fft_start;
  logic        fft_done;
  logic        unload_start;
  logic        unload_buffer;
  logic        power_done;
  logic        weighting_start;
  logic        weighting_buffer;
  logic [15:0] weighting_sigma;
  logic        weighting_done;
  logic        output_empty;
  logic [15:0] drop_count;
  logic        engine_clock_enable;
  int          weighting_timer;
  bit          weighting_running;
  int          output_timer;

  int          errors;
  int          cycle;
  int          frames_offered;
  int          frames_taken;
  int          frames_dropped;
  int          spectra_done;
  int          runs;

  // Engine and weighting timing, in cycles
  int          load_cycles;
  int          fft_cycles;
  int          unload_cycles;
  int          weighting_cycles_min;
  int          weighting_cycles_max;

  // Reference of the buffer rule
  bit          model_next;
  bit          model_busy [2];
  bit          model_section;
  int          model_drops;
  bit          model_running;
  logic [15:0] model_sigma [2];
  logic [9:0]  model_base;
  bit          model_buffer;
  int          model_fill_order [$];

  always #5 clk = ~clk;

  mtse_sequencer dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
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
    .weighting_active       (weighting_running),
    .output_empty           (output_empty),
    .drop_count             (drop_count),
    .engine_clock_enable    (engine_clock_enable)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model the engine: each start is answered by its done after a delay
  int  engine_timer;
  int  engine_step;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taper_done   <= 1'b0;
      fft_done     <= 1'b0;
      power_done   <= 1'b0;
      engine_timer <= 0;
      engine_step  <= 0;
    end else begin
      taper_done <= 1'b0;
      fft_done   <= 1'b0;
      power_done <= 1'b0;
      if (taper_start) begin
        engine_step  <= 1;
        engine_timer <= load_cycles;
      end else if (fft_start) begin
        engine_step  <= 2;
        engine_timer <= fft_cycles;
      end else if (unload_start) begin
        engine_step  <= 3;
        engine_timer <= unload_cycles;
      end else if (engine_step != 0) begin
        if (engine_timer == 0) begin
          case (engine_step)
            1: taper_done <= 1'b1;
            2: fft_done   <= 1'b1;
            default: power_done <= 1'b1;
          endcase
          engine_step <= 0;
        end else begin
          engine_timer <= engine_timer - 1;
        end
      end
    end
  end

  // Check that the engine clock runs whenever the engine has work
  always @(posedge clk) begin
    if (rst_n && (engine_step != 0 || taper_start || fft_start || unload_start
                  || taper_done || fft_done || power_done) && !engine_clock_enable) begin
      $display("FAIL engine clock off with work at %0d", cycle);
      errors++;
    end
  end

  // Model the weighting and the output FIFO; a slow consumer stretches the weighting
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighting_done    <= 1'b0;
      weighting_running <= 1'b0;
      weighting_timer   <= 0;
      output_timer      <= 0;
      output_empty      <= 1'b1;
    end else begin
      weighting_done <= 1'b0;
      if (weighting_start) begin
        weighting_running <= 1'b1;
        weighting_timer   <= $urandom_range(weighting_cycles_max, weighting_cycles_min);
        output_empty      <= 1'b0;
      end else if (weighting_running) begin
        if (weighting_timer == 0) begin
          weighting_done    <= 1'b1;
          weighting_running <= 1'b0;
          output_timer      <= 5;
        end else begin
          weighting_timer <= weighting_timer - 1;
        end
      end else if (output_timer > 0) begin
        output_timer <= output_timer - 1;
        if (output_timer == 1) output_empty <= 1'b1;
      end
    end
  end

  // Follow the specification's buffer rule and compare every decision
  int          pass_expected;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_next    = 1'b0;
      model_busy[0] = 1'b0;
      model_busy[1] = 1'b0;
      model_section = 1'b0;
      model_drops   = 0;
      model_running = 1'b0;
      model_fill_order.delete();
      pass_expected = 0;
    end else begin
      if (drop_count !== 16'(model_drops)) begin
        $display("FAIL drop count %0d, expected %0d at %0d", drop_count, model_drops, cycle);
        errors++;
        model_drops = drop_count;
      end
      if (run_start) begin
        if (!(run_request && !active)) begin
          $display("FAIL run start without a request at %0d", cycle);
          errors++;
        end
        model_next = 1'b0;
        model_running = 1'b1;
        runs++;
      end
      if (frame_ready && model_running) begin
        frames_offered++;
        if (model_section || model_busy[model_next]) begin
          if (model_drops < 65535) model_drops++;
          frames_dropped++;
        end else begin
          model_section = 1'b1;
          model_busy[model_next] = 1'b1;
          model_sigma[model_next] = frame_sigma;
          model_base   = frame_base;
          model_buffer = model_next;
          model_next   = ~model_next;
          frames_taken++;
          pass_expected = 0;
        end
      end
      if (taper_start) begin
        if (!model_section || taper !== 2'(pass_expected) || taper_base !== model_base || !load_start) begin
          $display("FAIL pass %0d of base %0d started as taper %0d base %0d at %0d", pass_expected,
                   model_base, taper, taper_base, cycle);
          errors++;
        end
      end
      if (unload_start) begin
        if (unload_buffer !== model_buffer) begin
          $display("FAIL unload into buffer %0d, expected %0d at %0d", unload_buffer, model_buffer, cycle);
          errors++;
        end
      end
      if (power_done && model_section) begin
        pass_expected++;
        if (pass_expected == 4) begin
          model_section = 1'b0;
          model_fill_order.push_back(model_buffer);
        end
      end
      if (weighting_start) begin
        if (model_fill_order.size() == 0) begin
          $display("FAIL weighting started with no filled buffer at %0d", cycle);
          errors++;
        end else begin
          automatic bit expected_buffer = model_fill_order.pop_front();
          if (weighting_buffer !== expected_buffer || weighting_sigma !== model_sigma[expected_buffer]) begin
            $display("FAIL weighting of buffer %0d sigma %h, expected %0d sigma %h at %0d",
                     weighting_buffer, weighting_sigma, expected_buffer,
                     model_sigma[expected_buffer], cycle);
            errors++;
          end
        end
      end
      if (weighting_done) begin
        if (weighting_sigma !== model_sigma[weighting_buffer]) begin
          $display("FAIL weighting sigma %h changed before the end of buffer %0d", weighting_sigma,
                   weighting_buffer);
          errors++;
        end
        model_busy[weighting_buffer] = 1'b0;
        spectra_done++;
      end
      if (!run_request) begin
        model_running = 1'b0;
      end
    end
  end

  // Check the run levels against the engine state
  int idle_cycles;
  always @(negedge clk) begin
    if (rst_n && active && !run_request && !model_section && !model_busy[0] && !model_busy[1]
        && output_empty) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
    end
    if (idle_cycles > 3) begin
      $display("FAIL active held with nothing left at %0d", cycle);
      errors++;
    end
    if (rst_n && run_active && !active) begin
      $display("FAIL accepting samples outside a run at %0d", cycle);
      errors++;
    end
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("FAIL watchdog");
    $finish;
  end

  task automatic offer_frames(input int count, input int interval_min, input int interval_max);
    for (int frame = 0; frame < count; frame++) begin
      repeat ($urandom_range(interval_max, interval_min) - 1) @(negedge clk);
      @(negedge clk);
      frame_ready <= 1'b1;
      frame_base  <= 10'(256 * (frame % 3));
      frame_sigma <= 16'($urandom);
      @(negedge clk);
      frame_ready <= 1'b0;
    end
  endtask

  task automatic start_run();
    @(negedge clk);
    run_request <= 1'b1;
    while (!run_active) @(negedge clk);
  endtask

  task automatic stop_run();
    int waited;
    @(negedge clk);
    run_request <= 1'b0;
    waited = 0;
    while (active && waited < 400000) begin
      @(negedge clk);
      waited++;
    end
    if (active) begin
      $display("FAIL run never ended");
      errors++;
    end
    if (model_section || model_busy[0] || model_busy[1]) begin
      $display("FAIL run ended with spectra in progress");
      errors++;
    end
  endtask

  initial begin
    errors         = 0;
    cycle          = 0;
    frames_offered = 0;
    frames_taken   = 0;
    frames_dropped = 0;
    spectra_done   = 0;
    runs           = 0;
    load_cycles    = 40;
    fft_cycles     = 120;
    unload_cycles  = 20;
    rst_n          = 1'b0;
    run_request    = 1'b0;
    frame_ready    = 1'b0;
    frame_base     = 10'd0;
    frame_sigma    = 16'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // A fast consumer: no drops
    $display("sequencer: consumer keeps up");
    weighting_cycles_min = 300;
    weighting_cycles_max = 700;
    start_run();
    offer_frames(12, 1000, 1100);
    if (frames_dropped != 0) begin
      $display("FAIL %0d frames dropped with a fast consumer", frames_dropped);
      errors++;
    end
    stop_run();

    // An odd number of frames, so that the next run must return to buffer A
    $display("sequencer: each run starts with buffer A");
    start_run();
    offer_frames(3, 1000, 1100);
    stop_run();
    start_run();
    offer_frames(2, 1000, 1100);
    stop_run();

    // A slow consumer: frames wait for their buffer and some are dropped
    $display("sequencer: slow consumer drops frames");
    weighting_cycles_min = 800;
    weighting_cycles_max = 5000;
    start_run();
    offer_frames(40, 900, 1100);
    stop_run();

    // Frames ahead of the engine: dropped while a section runs
    $display("sequencer: frames faster than the engine");
    weighting_cycles_min = 50;
    weighting_cycles_max = 100;
    start_run();
    offer_frames(30, 200, 900);
    stop_run();

    // Frames outside a run are ignored
    $display("sequencer: frames outside a run");
    begin
      int taken_before;
      int drops_before;
      taken_before = frames_taken;
      drops_before = drop_count;
      offer_frames(3, 10, 20);
      repeat (5) @(negedge clk);
      if (frames_taken != taken_before || drop_count != drops_before || active) begin
        $display("FAIL frame taken outside a run");
        errors++;
      end
    end

    // Stop in the middle of a section, then restart before it drains
    $display("sequencer: stop and restart in a section");
    weighting_cycles_min = 3000;
    weighting_cycles_max = 3000;
    start_run();
    offer_frames(2, 1000, 1000);
    repeat (100) @(negedge clk);
    run_request <= 1'b0;
    repeat (50) @(negedge clk);
    run_request <= 1'b1;
    repeat (10000) @(negedge clk);
    if (!run_active) begin
      $display("FAIL no restart after the drain");
      errors++;
    end
    stop_run();

    // Reset in a run: everything idle at once, the drop count cleared
    $display("sequencer: reset in a run");
    weighting_cycles_min = 4000;
    weighting_cycles_max = 4000;
    start_run();
    offer_frames(4, 700, 800);
    @(negedge clk);
    rst_n <= 1'b0;
    run_request <= 1'b0;
    @(negedge clk);
    if (active || run_active || drop_count != 0 || !engine_clock_enable) begin
      $display("FAIL state kept through a reset");
      errors++;
    end
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    // Saturate the drop counter with frames offered while a section runs
    $display("sequencer: drop counter saturation");
    load_cycles          = 200000;
    weighting_cycles_min = 10;
    weighting_cycles_max = 10;
    start_run();
    offer_frames(1, 1, 1);
    for (int frame = 0; frame < 65600; frame++) begin
      @(negedge clk);
      frame_ready <= 1'b1;
    end
    @(negedge clk);
    frame_ready <= 1'b0;
    if (drop_count != 16'hFFFF) begin
      $display("FAIL drop count %0d after 65600 drops", drop_count);
      errors++;
    end
    load_cycles = 40;
    stop_run();

    $display("sequencer: %0d runs, %0d frames offered, %0d taken, %0d dropped, %0d spectra weighted",
             runs, frames_offered, frames_taken, frames_dropped, spectra_done);
    if (errors == 0) begin
      $display("PASS sequencer");
    end else begin
      $display("FAIL sequencer: %0d errors", errors);
    end
    $finish;
  end

endmodule
