// Run and frame sequencer

module mtse_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run_request,
  output logic        run_start,
  output logic        run_active,
  output logic        active,

  input  logic        frame_ready,
  input  logic [9:0]  frame_base,
  input  logic [15:0] frame_sigma,

  output logic        taper_start,
  output logic [1:0]  taper,
  output logic [9:0]  taper_base,
  input  logic        taper_done,
  output logic        load_start,
  output logic        fft_start,
  input  logic        fft_done,
  output logic        unload_start,
  output logic        unload_buffer,
  input  logic        power_done,

  output logic        weighting_start,
  output logic        weighting_buffer,
  output logic [15:0] weighting_sigma,
  input  logic        weighting_done,
  input  logic        weighting_active,
  input  logic        output_empty,

  output logic [15:0] drop_count,
  output logic        engine_clock_enable
);

  typedef enum logic [1:0] {
    SECTION_IDLE,
    SECTION_LOAD,
    SECTION_FFT,
    SECTION_UNLOAD
  } section_state_t;

  section_state_t section_state;

  logic        next_buffer;
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_filled;
  logic [15:0] sigma_a;
  logic [15:0] sigma_b;
  logic        weighting_busy;
  logic        weighting_next;
  logic [2:0]  engine_tail;

  logic        engine_idle;
  logic        frame_take;
  logic        frame_drop;
  logic        section_end;
  logic        weighting_take;

  // Start a run when requested with every spectrum gone
  assign engine_idle = (section_state == SECTION_IDLE) & (buffer_busy == 2'b00) & ~weighting_busy
                     & ~weighting_active & output_empty;
  assign run_start   = run_request & ~active & engine_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      run_active <= 1'b0;
    end else begin
      if (run_start) begin
        active     <= 1'b1;
        run_active <= 1'b1;
      end else begin
        if (!run_request) begin
          run_active <= 1'b0;
        end
        if (!run_active & engine_idle) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Take a ready frame into the free buffer, else drop it
  assign frame_take = frame_ready & run_active & (section_state == SECTION_IDLE)
                    & ~buffer_busy[next_buffer];
  assign frame_drop = frame_ready & run_active & ~frame_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (frame_drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Latch the noise variance of the buffer being filled
  always_ff @(posedge clk) begin
    if (frame_take && !next_buffer) begin
      sigma_a <= frame_sigma;
    end
    if (frame_take && next_buffer) begin
      sigma_b <= frame_sigma;
    end
  end

  // Step through the four taper passes of the FFT section
  assign section_end = (section_state == SECTION_UNLOAD) & power_done & (taper == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      section_state <= SECTION_IDLE;
      taper         <= 2'd0;
      taper_base    <= 10'd0;
      unload_buffer <= 1'b0;
      next_buffer   <= 1'b0;
      taper_start   <= 1'b0;
      load_start    <= 1'b0;
      fft_start     <= 1'b0;
      unload_start  <= 1'b0;
    end else begin
      taper_start  <= 1'b0;
      load_start   <= 1'b0;
      fft_start    <= 1'b0;
      unload_start <= 1'b0;
      if (run_start) begin
        next_buffer <= 1'b0;
      end
      case (section_state)
        SECTION_IDLE: begin
          if (frame_take) begin
            section_state <= SECTION_LOAD;
            taper         <= 2'd0;
            taper_base    <= frame_base;
            unload_buffer <= next_buffer;
            next_buffer   <= ~next_buffer;
            taper_start   <= 1'b1;
            load_start    <= 1'b1;
          end
        end
        SECTION_LOAD: begin
          if (taper_done) begin
            section_state <= SECTION_FFT;
            fft_start     <= 1'b1;
          end
        end
        SECTION_FFT: begin
          if (fft_done) begin
            section_state <= SECTION_UNLOAD;
            unload_start  <= 1'b1;
          end
        end
        default: begin
          if (power_done) begin
            if (taper == 2'd3) begin
              section_state <= SECTION_IDLE;
            end else begin
              section_state <= SECTION_LOAD;
              taper         <= taper + 2'd1;
              taper_start   <= 1'b1;
              load_start    <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Hand finished buffers to the weighting in the order they were filled
  assign weighting_take = ~weighting_busy & buffer_filled[weighting_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy      <= 2'b00;
      buffer_filled    <= 2'b00;
      weighting_busy   <= 1'b0;
      weighting_next   <= 1'b0;
      weighting_buffer <= 1'b0;
      weighting_start  <= 1'b0;
    end else begin
      weighting_start <= 1'b0;
      if (run_start) begin
        weighting_next <= 1'b0;
      end
      if (frame_take) begin
        buffer_busy[next_buffer] <= 1'b1;
      end
      if (section_end) begin
        buffer_filled[unload_buffer] <= 1'b1;
      end
      if (weighting_take) begin
        buffer_filled[weighting_next] <= 1'b0;
        weighting_busy                <= 1'b1;
        weighting_buffer              <= weighting_next;
        weighting_next                <= ~weighting_next;
        weighting_start               <= 1'b1;
      end else if (weighting_done) begin
        weighting_busy                  <= 1'b0;
        buffer_busy[weighting_buffer]   <= 1'b0;
      end
    end
  end

  assign weighting_sigma = weighting_buffer ? sigma_b : sigma_a;

  // Keep the engine clock running a few cycles past the section, and during reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_tail         <= 3'd0;
      engine_clock_enable <= 1'b1;
    end else begin
      if (frame_take || section_state != SECTION_IDLE) begin
        engine_tail <= 3'd7;
      end else if (engine_tail != 3'd0) begin
        engine_tail <= engine_tail - 3'd1;
      end
      engine_clock_enable <= frame_take | (section_state != SECTION_IDLE) | (engine_tail != 3'd0);
    end
  end

endmodule
