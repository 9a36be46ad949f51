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
  logic        zero_q      [1:4];
  logic        power_q     [1:4];

  logic        operand_zero;
  logic        operand_power;
  logic [15:0] remainder_start;
  logic [16:0] step_14;
  logic [16:0] step_13;
  logic [16:0] step_12;

  // Classify the operand and take the first quotient bits; the leading bit is always one
  assign operand_zero    = (operand_mantissa == 16'd0);
  assign operand_power   = (operand_mantissa == 16'h8000);
  assign remainder_start = ~operand_mantissa + 16'd1;
  assign step_14         = divide_step(remainder_start, operand_mantissa);
  assign step_13         = divide_step(step_14[15:0], operand_mantissa);
  assign step_12         = divide_step(step_13[15:0], operand_mantissa);

  always_ff @(posedge clk) begin
    divisor_q[1]   <= operand_mantissa;
    remainder_q[1] <= step_12[15:0];
    quotient_q[1][2:0] <= {step_14[16], step_13[16], step_12[16]};
    zero_q[1]      <= operand_zero;
    power_q[1]     <= operand_power;
    if (operand_zero) begin
      exponent_q[1] <= 10'd255;
    end else if (operand_power) begin
      exponent_q[1] <= -operand_exponent;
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
        zero_q[stage + 1]      <= zero_q[stage];
        power_q[stage + 1]     <= power_q[stage];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        reciprocal_exponent <= exponent_q[stage];
        if (zero_q[stage]) begin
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
