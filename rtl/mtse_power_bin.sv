// Bin power and format conversion

module mtse_power_bin (
  input  logic        clk,
  input  logic [31:0] data,
  input  logic [7:0]  exponent_offset,
  output logic [15:0] value
);

  logic signed [7:0]  real_high;
  logic [7:0]         real_low;
  logic signed [7:0]  imag_high;
  logic [7:0]         imag_low;

  logic [14:0]        real_high_square;
  logic [15:0]        real_low_square;
  logic signed [15:0] real_cross;
  logic [14:0]        imag_high_square;
  logic [15:0]        imag_low_square;
  logic signed [15:0] imag_cross;

  logic [31:0]        part [4];
  logic [31:0]        first_sum;
  logic [31:0]        first_carry;
  logic [31:0]        row_sum_word;
  logic [31:0]        row_carry_word;
  logic [31:0]        power;
  logic [15:0]        upper_half;
  logic [7:0]         upper_byte;
  logic [3:0]         upper_nibble;
  logic [4:0]         msb;
  logic [31:0]        shifted16;
  logic [31:0]        shifted8;
  logic [31:0]        shifted4;
  logic [31:0]        shifted2;
  logic [31:0]        normalized;
  logic               power_zero;
  logic               leading_zero;
  logic [4:0]         leading_msb;
  logic [9:0]         leading_fraction;
  logic [7:0]         exponent;
  logic               overflow;
  logic               underflow;

  // Sum and carry rows of three words
  function automatic logic [31:0] row_sum(input logic [31:0] first, input logic [31:0] second,
                                          input logic [31:0] third);
    row_sum = first ^ second ^ third;
  endfunction

  function automatic logic [31:0] row_carry(input logic [31:0] first, input logic [31:0] second,
                                            input logic [31:0] third);
    row_carry = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Sum of two words through a Kogge-Stone carry network
  function automatic logic [31:0] prefix_sum(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    group_generate  = left & right;
    group_propagate = left ^ right;
    for (int distance = 1; distance < 32; distance = 2 * distance) begin
      for (int position = 31; position >= distance; position--) begin
        group_generate[position]  = group_generate[position]
                                  | (group_propagate[position] & group_generate[position - distance]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
      end
    end
    prefix_sum = left ^ right ^ {group_generate[30:0], 1'b0};
  endfunction

  // Stage 1: byte products. A part x = 256 h + l, with h signed and l unsigned, has
  // x^2 = 2^16 h^2 + l^2 + 2^9 h l.
  assign real_high = data[15:8];
  assign real_low  = data[7:0];
  assign imag_high = data[31:24];
  assign imag_low  = data[23:16];

  always_ff @(posedge clk) begin
    real_high_square <= real_high * real_high;
    real_low_square  <= real_low * real_low;
    real_cross       <= real_high * $signed({1'b0, real_low});
    imag_high_square <= imag_high * imag_high;
    imag_low_square  <= imag_low * imag_low;
    imag_cross       <= imag_high * $signed({1'b0, imag_low});
  end

  // Stage 2: I^2 + Q^2, at most 2^31, from the byte products. The sum is written as rows and a carry
  // network of its own, because synthesis builds the plain sum with ripple adders that its estimate
  // takes as fast enough and placement finds up to 1.6 ns short.
  assign part[0] = {1'b0, real_high_square, real_low_square};
  assign part[1] = {1'b0, imag_high_square, imag_low_square};
  assign part[2] = {{7{real_cross[15]}}, real_cross, 9'd0};
  assign part[3] = {{7{imag_cross[15]}}, imag_cross, 9'd0};

  assign first_sum      = row_sum(part[0], part[1], part[2]);
  assign first_carry    = row_carry(part[0], part[1], part[2]);
  assign row_sum_word   = row_sum(first_sum, first_carry, part[3]);
  assign row_carry_word = row_carry(first_sum, first_carry, part[3]);

  always_ff @(posedge clk) begin
    power <= prefix_sum(row_sum_word, row_carry_word);
  end

  // Stage 3: find the leading one by halving the field, widest step first
  assign msb[4]       = (power[31:16] != 16'd0);
  assign upper_half   = msb[4] ? power[31:16] : power[15:0];
  assign msb[3]       = (upper_half[15:8] != 8'd0);
  assign upper_byte   = msb[3] ? upper_half[15:8] : upper_half[7:0];
  assign msb[2]       = (upper_byte[7:4] != 4'd0);
  assign upper_nibble = msb[2] ? upper_byte[7:4] : upper_byte[3:0];
  assign msb[1]       = (upper_nibble[3:2] != 2'd0);
  assign msb[0]       = msb[1] ? upper_nibble[3] : upper_nibble[1];

  // Shift the leading one to bit 31 in the same order, so that each step waits for its own bit
  assign shifted16  = msb[4] ? power : {power[15:0], 16'd0};
  assign shifted8   = msb[3] ? shifted16 : {shifted16[23:0], 8'd0};
  assign shifted4   = msb[2] ? shifted8 : {shifted8[27:0], 4'd0};
  assign shifted2   = msb[1] ? shifted4 : {shifted4[29:0], 2'd0};
  assign normalized = msb[0] ? shifted2 : {shifted2[30:0], 1'b0};

  assign power_zero = (power == 32'd0);

  always_ff @(posedge clk) begin
    leading_zero     <= power_zero;
    leading_msb      <= msb;
    leading_fraction <= normalized[30:21];
  end

  // Stage 4: clamp the exponent, with the fraction truncated to ten bits
  assign exponent  = {3'd0, leading_msb} + exponent_offset;
  assign overflow  = !exponent[7] && (exponent > 8'd63);
  assign underflow = exponent[7] || (exponent == 8'd0) || leading_zero;

  always_ff @(posedge clk) begin
    if (underflow) begin
      value <= 16'd0;
    end else if (overflow) begin
      value <= 16'hffff;
    end else begin
      value <= {exponent[5:0], leading_fraction};
    end
  end

endmodule
