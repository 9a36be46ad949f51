// Radix-2 butterfly datapath

module mtse_butterfly (
  input  logic        clk,
  input  logic [1:0]  shift,
  input  logic [31:0] a_data,
  input  logic [31:0] b_data,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [31:0] a_result,
  output logic [31:0] b_result
);

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  cosine_high;
  logic signed [7:0]  sine_high;

  logic signed [23:0] real_cosine_low;
  logic signed [23:0] real_cosine_high;
  logic signed [23:0] real_sine_low;
  logic signed [23:0] real_sine_high;
  logic signed [23:0] imag_cosine_low;
  logic signed [23:0] imag_cosine_high;
  logic signed [23:0] imag_sine_low;
  logic signed [23:0] imag_sine_high;
  logic signed [15:0] a_real_stage1;
  logic signed [15:0] a_imag_stage1;

  logic signed [31:0] twiddled_real;
  logic signed [31:0] twiddled_imag;
  logic signed [15:0] a_real_stage2;
  logic signed [15:0] a_imag_stage2;

  logic signed [32:0] a_real_scaled;
  logic signed [32:0] a_imag_scaled;
  logic signed [32:0] rounding;
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;
  logic signed [32:0] difference_real;
  logic signed [32:0] difference_imag;
  logic [17:0]        sum_real_stage3;
  logic [17:0]        sum_imag_stage3;
  logic [17:0]        difference_real_stage3;
  logic [17:0]        difference_imag_stage3;
  logic [1:0]         shift_stage3;

  function automatic logic signed [31:0] extend(input logic signed [23:0] value);
    extend = {{8{value[23]}}, value};
  endfunction

  // Split the twiddle into a signed high byte and an unsigned low byte
  assign a_real      = a_data[15:0];
  assign a_imag      = a_data[31:16];
  assign b_real      = b_data[15:0];
  assign b_imag      = b_data[31:16];
  assign cosine_low  = {1'b0, cosine[7:0]};
  assign sine_low    = {1'b0, sine[7:0]};
  assign cosine_high = cosine[15:8];
  assign sine_high   = sine[15:8];

  // Stage 1: partial products
  always_ff @(posedge clk) begin
    real_cosine_low  <= b_real * cosine_low;
    real_cosine_high <= b_real * cosine_high;
    real_sine_low    <= b_real * sine_low;
    real_sine_high   <= b_real * sine_high;
    imag_cosine_low  <= b_imag * cosine_low;
    imag_cosine_high <= b_imag * cosine_high;
    imag_sine_low    <= b_imag * sine_low;
    imag_sine_high   <= b_imag * sine_high;
    a_real_stage1    <= a_real;
    a_imag_stage1    <= a_imag;
  end

  // Stage 2: B times W, with W = cosine - j sine
  always_ff @(posedge clk) begin
    twiddled_real <= ((extend(real_cosine_high) + extend(imag_sine_high)) <<< 8)
                   + extend(real_cosine_low) + extend(imag_sine_low);
    twiddled_imag <= ((extend(imag_cosine_high) - extend(real_sine_high)) <<< 8)
                   + extend(imag_cosine_low) - extend(real_sine_low);
    a_real_stage2 <= a_real_stage1;
    a_imag_stage2 <= a_imag_stage1;
  end

  // Stage 3: sum and difference with the rounding constant 2^(14 + shift)
  assign a_real_scaled   = {{2{a_real_stage2[15]}}, a_real_stage2, 15'd0};
  assign a_imag_scaled   = {{2{a_imag_stage2[15]}}, a_imag_stage2, 15'd0};
  assign rounding        = {16'd0, shift == 2'd2, shift == 2'd1, shift == 2'd0, 14'd0};
  assign sum_real        = a_real_scaled + {twiddled_real[31], twiddled_real} + rounding;
  assign sum_imag        = a_imag_scaled + {twiddled_imag[31], twiddled_imag} + rounding;
  assign difference_real = a_real_scaled - {twiddled_real[31], twiddled_real} + rounding;
  assign difference_imag = a_imag_scaled - {twiddled_imag[31], twiddled_imag} + rounding;

  always_ff @(posedge clk) begin
    sum_real_stage3        <= sum_real[32:15];
    sum_imag_stage3        <= sum_imag[32:15];
    difference_real_stage3 <= difference_real[32:15];
    difference_imag_stage3 <= difference_imag[32:15];
    shift_stage3           <= shift;
  end

  // Scale by 2^-(15 + shift); the input bounds keep every result within 16 bits
  always_comb begin
    case (shift_stage3)
      2'd0: begin
        a_result = {sum_imag_stage3[15:0], sum_real_stage3[15:0]};
        b_result = {difference_imag_stage3[15:0], difference_real_stage3[15:0]};
      end
      2'd1: begin
        a_result = {sum_imag_stage3[16:1], sum_real_stage3[16:1]};
        b_result = {difference_imag_stage3[16:1], difference_real_stage3[16:1]};
      end
      default: begin
        a_result = {sum_imag_stage3[17:2], sum_real_stage3[17:2]};
        b_result = {difference_imag_stage3[17:2], difference_real_stage3[17:2]};
      end
    endcase
  end

endmodule
