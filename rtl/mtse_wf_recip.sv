// Working-float reciprocal by restoring division

module mtse_wf_recip (
  input  logic        clk,
  input  logic [15:0] operand_mantissa,
  input  logic [9:0]  operand_exponent,
  output logic [15:0] reciprocal_mantissa,
  output logic [9:0]  reciprocal_exponent
);

  localparam int STAGES = 6;

  // Combine neighbouring groups in pairs, an odd group at the top passing on alone
  function automatic logic [8:0] pair_generate_17(input logic [16:0] propagate, input logic [16:0] generate_in);
    for (int group = 0; group < 9; group++) begin
      if (group < 8) begin
        pair_generate_17[group] = generate_in[2 * group + 1] | (propagate[2 * group + 1] & generate_in[2 * group]);
      end else begin
        pair_generate_17[group] = generate_in[2 * group];
      end
    end
  endfunction

  function automatic logic [8:0] pair_propagate_17(input logic [16:0] propagate);
    for (int group = 0; group < 9; group++) begin
      if (group < 8) begin
        pair_propagate_17[group] = propagate[2 * group + 1] & propagate[2 * group];
      end else begin
        pair_propagate_17[group] = propagate[2 * group];
      end
    end
  endfunction

  logic [15:0] divisor_q   [1:STAGES];
  logic [15:0] remainder_q [1:STAGES];
  logic [12:0] quotient_q  [1:STAGES];
  logic [9:0]  exponent_q  [1:STAGES];
  logic        power_q     [1:STAGES];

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
  // another.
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

  // Set the exponent of a zero operand to 255 and of an overflow to 511. Both need no mantissa
  // flag: every comparison holds for m = 0 and m = 2^15, and with Q = 15 and the remainder 0 or m
  // each later step takes a one, so the quotient saturates to 65535 by itself. Only a power of
  // two in range is set to 2^15 at the end.
  always_ff @(posedge clk) begin
    divisor_q[1]       <= operand_mantissa;
    remainder_q[1]     <= first_remainder;
    quotient_q[1][2:0] <= first_bits;
    power_q[1]         <= operand_power & ~power_over;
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

  // Take two quotient bits per stage, because three steps in series miss the clock. Each step
  // doubles the remainder and subtracts the divisor where it fits. Whether it fits is the carry
  // out of the difference, taken by a tree of kept levels: as part of a plain difference it was
  // built as a chain of about 5 ns, and the two steps of a stage missed the clock by 1 ns after
  // placement.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [15:0] step_remainder [3];
    logic [1:0]  step_bit;
    logic [2 * stage + 2:0] quotient_next;

    assign step_remainder[0] = remainder_q[stage];

    for (genvar step = 0; step < 2; step++) begin : g_step
      logic [16:0] doubled;
      logic [16:0] subtrahend;
      logic [16:0] difference;
      logic [16:0] fit_generate_0;
      logic [16:0] fit_propagate_0;
      (* keep *)
      logic [8:0]  fit_generate_1;
      (* keep *)
      logic [8:0]  fit_propagate_1;
      (* keep *)
      logic [4:0]  fit_generate_2;
      (* keep *)
      logic [4:0]  fit_propagate_2;
      (* keep *)
      logic [2:0]  fit_generate_3;
      (* keep *)
      logic [2:0]  fit_propagate_3;
      (* keep *)
      logic [1:0]  fit_generate_4;
      (* keep *)
      logic [1:0]  fit_propagate_4;
      (* keep *)
      logic        fits;

      assign doubled    = {step_remainder[step], 1'b0};
      assign subtrahend = {1'b0, divisor_q[stage]};
      assign difference = doubled - subtrahend;

      // Reduce the carry of doubled + ~subtrahend + 1 over pairs of groups. A group without a
      // partner passes on alone, so the padding propagates and generates nothing.
      assign fit_generate_0  = {doubled[16:1] & ~subtrahend[16:1], doubled[0] | ~subtrahend[0]};
      assign fit_propagate_0 = doubled | ~subtrahend;
      assign fit_generate_1  = pair_generate_17(fit_propagate_0, fit_generate_0);
      assign fit_propagate_1 = pair_propagate_17(fit_propagate_0);
      assign fit_generate_2  = 5'(pair_generate_17({8'hFF, fit_propagate_1}, {8'd0, fit_generate_1}));
      assign fit_propagate_2 = 5'(pair_propagate_17({8'hFF, fit_propagate_1}));
      assign fit_generate_3  = 3'(pair_generate_17({12'hFFF, fit_propagate_2}, {12'd0, fit_generate_2}));
      assign fit_propagate_3 = 3'(pair_propagate_17({12'hFFF, fit_propagate_2}));
      assign fit_generate_4  = 2'(pair_generate_17({14'h3FFF, fit_propagate_3}, {14'd0, fit_generate_3}));
      assign fit_propagate_4 = 2'(pair_propagate_17({14'h3FFF, fit_propagate_3}));
      assign fits            = fit_generate_4[1] | (fit_propagate_4[1] & fit_generate_4[0]);

      assign step_bit[1 - step]       = fits;
      assign step_remainder[step + 1] = fits ? difference[15:0] : doubled[15:0];
    end

    assign quotient_next = {quotient_q[stage][2 * stage:0], step_bit};

    if (stage < STAGES) begin : g_middle
      always_ff @(posedge clk) begin
        divisor_q[stage + 1]   <= divisor_q[stage];
        remainder_q[stage + 1] <= step_remainder[2];
        quotient_q[stage + 1][2 * stage + 2:0] <= quotient_next;
        exponent_q[stage + 1]  <= exponent_q[stage];
        power_q[stage + 1]     <= power_q[stage];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        reciprocal_exponent <= exponent_q[stage];
        if (power_q[stage]) begin
          reciprocal_mantissa <= 16'h8000;
        end else begin
          reciprocal_mantissa <= {1'b1, quotient_next};
        end
      end
    end
  end

endmodule
