// Taper multiply

module mtse_taper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  taper,
  input  logic [9:0]  frame_base,

  // Capture memory reads
  output logic        rd_request,
  output logic [9:0]  rd_index,
  input  logic        rd_grant,
  input  logic [31:0] rd_data,

  // Taper memory reads
  output logic        taper_enable,
  output logic [8:0]  taper_addr,
  input  logic [31:0] taper_rdata,

  // Products to the FFT
  output logic        load_valid,
  output logic [8:0]  load_index,
  output logic [31:0] load_data,
  output logic        done
);

  logic               active;
  logic [8:0]         sample;
  logic [1:0]         taper_select;
  logic               granted;
  logic [7:0]         half_index;
  logic [2:0]         grant_delay;
  logic [2:0]         mirror_delay;

  logic [15:0]        coefficient_stored;
  logic signed [16:0] coefficient_extended;
  logic               negate;
  logic               valid_stage1;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [16:0] coefficient;
  logic signed [8:0]  coefficient_low;
  logic signed [8:0]  coefficient_high;

  logic               valid_stage2;
  logic signed [23:0] real_low;
  logic signed [23:0] real_high;
  logic signed [23:0] imag_low;
  logic signed [23:0] imag_high;

  logic               valid_stage3;
  logic               valid_stage4;
  logic [31:0]        saturated;
  logic signed [31:0] product_real;
  logic signed [31:0] product_imag;
  logic [16:0]        rounded_real;
  logic [16:0]        rounded_imag;

  function automatic logic signed [31:0] extend(input logic signed [23:0] value);
    extend = {{8{value[23]}}, value};
  endfunction

  // Limit a rounded product to +-32767
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[15:0] == 16'h8000) begin
      saturate = value[16] ? 16'h8001 : 16'h7fff;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Request one frame sample per cycle until all 512 are granted
  assign granted = active && rd_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      sample       <= 9'd0;
      rd_index     <= 10'd0;
      taper_select <= 2'd0;
    end else if (start) begin
      active       <= 1'b1;
      sample       <= 9'd0;
      rd_index     <= frame_base;
      taper_select <= taper;
    end else if (granted) begin
      sample <= sample + 9'd1;
      if (sample == 9'd511) begin
        active <= 1'b0;
      end
      if (rd_index == 10'd767) begin
        rd_index <= 10'd0;
      end else begin
        rd_index <= rd_index + 10'd1;
      end
    end
  end

  assign rd_request = active;

  // Read coefficient h of the taper pair, with h = 511 - n in the second half
  assign half_index   = sample[8] ? ~sample[7:0] : sample[7:0];
  assign taper_enable = active;
  assign taper_addr   = active ? {taper_select[1], half_index} : 9'd0;

  // Follow each granted read to its data three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_delay  <= 3'd0;
      mirror_delay <= 3'd0;
    end else begin
      grant_delay  <= {grant_delay[1:0], granted};
      mirror_delay <= {mirror_delay[1:0], sample[8]};
    end
  end

  // Stage 1: pick the coefficient and apply the antisymmetric sign
  assign coefficient_stored   = taper_select[0] ? taper_rdata[31:16] : taper_rdata[15:0];
  assign coefficient_extended = {coefficient_stored[15], coefficient_stored};
  assign negate               = taper_select[0] && mirror_delay[2];

  always_ff @(posedge clk) begin
    sample_real <= rd_data[15:0];
    sample_imag <= rd_data[31:16];
    if (negate) begin
      coefficient <= -coefficient_extended;
    end else begin
      coefficient <= coefficient_extended;
    end
  end

  // Stage 2: partial products
  assign coefficient_low  = {1'b0, coefficient[7:0]};
  assign coefficient_high = coefficient[16:8];

  always_ff @(posedge clk) begin
    real_low  <= sample_real * coefficient_low;
    real_high <= sample_real * coefficient_high;
    imag_low  <= sample_imag * coefficient_low;
    imag_high <= sample_imag * coefficient_high;
  end

  // Stage 3: round to 16 fraction bits
  assign product_real = (extend(real_high) <<< 8) + extend(real_low) + 32'sd16384;
  assign product_imag = (extend(imag_high) <<< 8) + extend(imag_low) + 32'sd16384;

  always_ff @(posedge clk) begin
    rounded_real <= product_real[31:15];
    rounded_imag <= product_imag[31:15];
  end

  // Stage 4: saturate. Stage 5 carries the products to the FFT banks in the centre column, a long
  // way from the capture and taper memories, so that the wire has a cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      valid_stage3 <= 1'b0;
      valid_stage4 <= 1'b0;
      load_valid   <= 1'b0;
      load_index   <= 9'd0;
      done         <= 1'b0;
    end else begin
      valid_stage1 <= grant_delay[2];
      valid_stage2 <= valid_stage1;
      valid_stage3 <= valid_stage2;
      valid_stage4 <= valid_stage3;
      load_valid   <= valid_stage4;
      done         <= load_valid && (load_index == 9'd511);
      if (load_valid) begin
        load_index <= load_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    saturated <= {saturate(rounded_imag), saturate(rounded_real)};
    load_data <= saturated;
  end

endmodule
