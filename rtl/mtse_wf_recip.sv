// Working-float reciprocal by restoring division

module mtse_wf_recip (
  input  logic        clk,
  input  logic [15:0] operand_mantissa,
  input  logic [9:0]  operand_exponent,
  output logic [15:0] reciprocal_mantissa,
  output logic [9:0]  reciprocal_exponent
);

  // Double the remainder and subtract the divisor where it fits; bit 16 is the quotient bit
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [17:0] difference;
    difference = {1'b0, remainder, 1'b0} - {2'b00, divisor};
    if (difference[17]) begin
      divide_step = {1'b0, remainder[14:0], 1'b0};
    end else begin
      divide_step = {1'b1, difference[15:0]};
    end
  endfunction

  logic [15:0] divisor_q   [1:4];
  logic [15:0] remainder_q [1:4];
  logic [14:0] quotient_q  [1:4];
  logic [9:0]  exponent_q  [1:4];
  logic        saturate_q  [1:4];
  logic        power_q     [1:4];

  logic               operand_zero;
  logic               operand_power;
  logic        [15:9] at_least;
  logic        [15:8] first_select;
  logic        [15:0] first_remainder;
  logic        [2:0]  first_bits;
  logic signed [10:0] exponent_negated;
  logic               power_over;

  // Classify the operand and take the leading quotient bit and the next three at once. With the
  // operand m normalized, Q = floor(2^19 / m) lies in 8 to 15, and Q >= k exactly where
  // m <= floor(2^19 / k). The remainder 2^19 - Q·m is below 2^16, so it equals the low 16 bits of
  // -Q·m. Both are what the three restoring steps from the remainder 2^16 - m give, but the eight
  // candidate remainders are formed side by side with the comparisons instead of one after
  // another. For m = 2^15 (Q = 16) and m = 0 every comparison holds, and Q = 15 with the
  // remainder m leaves the registers as the restoring steps would; the output is saturated or
  // set to a power of two in both cases.
  assign operand_zero  = (operand_mantissa == 16'd0);
  assign operand_power = (operand_mantissa == 16'h8000);

  always_comb begin
    for (int k = 9; k <= 15; k++) begin
      at_least[k] = (operand_mantissa <= 16'((32'd1 << 19) / k));
    end
    first_select[8] = ~at_least[9];
    for (int k = 9; k <= 14; k++) begin
      first_select[k] = at_least[k] & ~at_least[k + 1];
    end
    first_select[15] = at_least[15];
    first_remainder = 16'd0;
    first_bits      = 3'd0;
    for (int k = 8; k <= 15; k++) begin
      first_remainder = first_remainder | ({16{first_select[k]}} & 16'(-(k * operand_mantissa)));
      first_bits      = first_bits | ({3{first_select[k]}} & 3'(k - 8));
    end
  end

  // Negate the exponent in 11 bits. Only a power of two at e = -512 leaves the range, because
  // -e - 1 never does.
  assign exponent_negated = -$signed({operand_exponent[9], operand_exponent});
  assign power_over       = operand_power & (exponent_negated > 11'sd511);

  // Saturate a zero operand to e = 255 and an overflow to e = 511
  always_ff @(posedge clk) begin
    divisor_q[1]   <= operand_mantissa;
    remainder_q[1] <= first_remainder;
    quotient_q[1][2:0] <= first_bits;
    saturate_q[1]  <= operand_zero | power_over;
    power_q[1]     <= operand_power;
    if (operand_zero) begin
      exponent_q[1] <= 10'd255;
    end else if (power_over) begin
      exponent_q[1] <= 10'd511;
    end else if (operand_power) begin
      exponent_q[1] <= exponent_negated[9:0];
    end else begin
      exponent_q[1] <= ~operand_exponent;
    end
  end

  // Take three quotient bits per stage
  for (genvar stage = 1; stage <= 4; stage++) begin : g_stage
    logic [16:0] step_first;
    logic [16:0] step_second;
    logic [16:0] step_third;
    logic [3 * stage + 2:0] quotient_next;

    assign step_first    = divide_step(remainder_q[stage], divisor_q[stage]);
    assign step_second   = divide_step(step_first[15:0], divisor_q[stage]);
    assign step_third    = divide_step(step_second[15:0], divisor_q[stage]);
    assign quotient_next = {quotient_q[stage][3 * stage - 1:0], step_first[16], step_second[16], step_third[16]};

    if (stage < 4) begin : g_middle
      always_ff @(posedge clk) begin
        divisor_q[stage + 1]   <= divisor_q[stage];
        remainder_q[stage + 1] <= step_third[15:0];
        quotient_q[stage + 1][3 * stage + 2:0] <= quotient_next;
        exponent_q[stage + 1]  <= exponent_q[stage];
        saturate_q[stage + 1]  <= saturate_q[stage];
        power_q[stage + 1]     <= power_q[stage];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        reciprocal_exponent <= exponent_q[stage];
        if (saturate_q[stage]) begin
          reciprocal_mantissa <= 16'hFFFF;
        end else if (power_q[stage]) begin
          reciprocal_mantissa <= 16'h8000;
        end else begin
          reciprocal_mantissa <= {1'b1, quotient_next};
        end
      end
    end
  end

endmodule
