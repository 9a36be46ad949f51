// Adaptive weighting lane

module mtse_lane (
  input  logic        clk,
  input  logic [4:0]  slot,
  input  logic [4:0]  slot_next,
  input  logic        new_bin,
  input  logic [15:0] lambda_mantissa,
  input  logic [9:0]  lambda_exponent,
  input  logic [15:0] noise_mantissa,
  input  logic [9:0]  noise_exponent,
  input  logic [31:0] eigen_data,
  input  logic        load_lower,
  input  logic        load_upper,
  input  logic        load_start,
  output logic [15:0] estimate_mantissa,
  output logic [9:0]  estimate_exponent
);

  logic        issue_first_q;
  logic [1:0]  issue_estimate_q;
  logic        history_shift_q;
  logic [3:0]  start_sum_q;
  logic        start_halve_q;
  logic        start_keep_q;
  logic [2:0]  divide_weights_q;
  logic [1:0]  ratio_sum_q;
  logic [2:0]  eigen_slot_q;
  logic [15:0] eigen_operand_mantissa;
  logic [9:0]  eigen_operand_exponent;
  logic [1:0]  weight_first_a_q;
  logic        weight_late_b_q;
  logic        weight_keep_q;
  logic        term_first_a_q;
  logic        term_late_b_q;
  logic        term_keep_q;
  logic [15:0] lambda_scale_mantissa_q;
  logic [9:0]  lambda_scale_exponent_q;
  logic [15:0] lambda_weight_mantissa_q;
  logic [9:0]  lambda_weight_exponent_q;
  logic [15:0] noise_mantissa_q;
  logic [9:0]  noise_exponent_q;

  logic [31:0] lower_word;
  logic [31:0] upper_word;
  logic [31:0] start_word;

  logic [15:0] start_estimate_mantissa;
  logic [9:0]  start_estimate_exponent;
  logic [15:0] issue_mantissa;
  logic [9:0]  issue_exponent;
  logic [15:0] frame_estimate_mantissa;
  logic [9:0]  frame_estimate_exponent;
  logic [15:0] delayed_estimate_mantissa;
  logic [9:0]  delayed_estimate_exponent;
  logic [15:0] twice_delayed_estimate_mantissa;
  logic [9:0]  twice_delayed_estimate_exponent;

  logic [15:0] scaled_mantissa;
  logic [9:0]  scaled_exponent;
  logic [15:0] start_low_mantissa;
  logic [9:0]  start_low_exponent;
  logic [15:0] start_high_mantissa;
  logic [9:0]  start_high_exponent;
  logic [15:0] addend_a_mantissa;
  logic [9:0]  addend_a_exponent;
  logic [15:0] addend_b_mantissa;
  logic [9:0]  addend_b_exponent;
  logic [15:0] denominator_mantissa;
  logic [9:0]  denominator_exponent;

  logic [15:0] divisor_mantissa;
  logic [9:0]  divisor_exponent;
  logic [15:0] reciprocal_mantissa;
  logic [9:0]  reciprocal_exponent;
  logic [15:0] numerator_mantissa;
  logic [9:0]  numerator_exponent;

  logic [15:0] square_mantissa;
  logic [9:0]  square_exponent;
  logic [15:0] weight_mantissa;
  logic [9:0]  weight_exponent;
  logic [15:0] weight_delayed_mantissa;
  logic [9:0]  weight_delayed_exponent;

  logic [15:0] eigen_power;
  logic [15:0] eigen_mantissa;
  logic [9:0]  eigen_exponent;
  logic [15:0] term_mantissa;
  logic [9:0]  term_exponent;
  logic [15:0] term_delayed_mantissa;
  logic [9:0]  term_delayed_exponent;
  logic [15:0] term_twice_delayed_mantissa;
  logic [9:0]  term_twice_delayed_exponent;

  logic [15:0] weight_addend_a_mantissa;
  logic [9:0]  weight_addend_a_exponent;
  logic [15:0] weight_addend_b_mantissa;
  logic [9:0]  weight_addend_b_exponent;
  logic [15:0] weight_sum_mantissa;
  logic [9:0]  weight_sum_exponent;
  logic [15:0] weight_sum_hold_mantissa;
  logic [9:0]  weight_sum_hold_exponent;

  logic [15:0] term_addend_a_mantissa;
  logic [9:0]  term_addend_a_exponent;
  logic [15:0] term_addend_b_mantissa;
  logic [9:0]  term_addend_b_exponent;
  logic [15:0] term_sum_mantissa;
  logic [9:0]  term_sum_exponent;
  logic [15:0] term_sum_hold_mantissa;
  logic [9:0]  term_sum_hold_exponent;

  // Copy the shared slot and constants into the lane, so the lane runs one cycle behind the
  // shared logic and no path leaves the shared registers for the arithmetic. The slot is copied
  // once for each group of multiplexers, so that no copy drives more than about 30 loads, and
  // slot_next gives the lane's slot one cycle ahead. The scaling and the weight take lambda of
  // the same taper in each slot, from copies of their own.
  always_ff @(posedge clk) begin
    issue_first_q     <= slot[0];
    issue_estimate_q  <= {2{slot[0] & ~new_bin}};
    history_shift_q   <= slot[0];
    start_sum_q       <= {4{slot[4]}};
    start_halve_q     <= slot[4];
    start_keep_q      <= slot[1];
    divide_weights_q  <= {3{slot[1]}};
    ratio_sum_q       <= {2{slot[3]}};
    eigen_slot_q      <= {slot_next[4], slot_next[2:1]};
    weight_first_a_q  <= {2{slot[3]}};
    weight_late_b_q   <= slot[2];
    weight_keep_q     <= slot[4];
    term_first_a_q    <= slot[2];
    term_late_b_q     <= slot[1];
    term_keep_q       <= slot[3];
    lambda_scale_mantissa_q  <= lambda_mantissa;
    lambda_scale_exponent_q  <= lambda_exponent;
    lambda_weight_mantissa_q <= lambda_mantissa;
    lambda_weight_exponent_q <= lambda_exponent;
    noise_mantissa_q  <= noise_mantissa;
    noise_exponent_q  <= noise_exponent;
  end

  // Land the eigenspectrum words straight from the shared read register, one cycle earlier than
  // the lane's slots would place them. The value of each slot is chosen and converted one slot
  // ahead to match, and the start word is next read at least two cycles after it lands.
  always_ff @(posedge clk) begin
    if (load_lower) begin
      lower_word <= eigen_data;
    end
    if (load_upper) begin
      upper_word <= eigen_data;
    end
    if (load_start) begin
      start_word <= eigen_data;
    end
  end

  // Issue the weights of tapers 0 to 3 of one bin in slots 0, 1, 3 and 4 of a frame. The
  // reciprocal takes the weight sum of the bin issued five frames earlier in the free slot 1, so
  // the new estimate of a bin arrives in the very cycle in which the bin is issued again, seven
  // frames on. A new bin starts from half the sum of its first two eigenspectra.
  always_comb begin
    if (issue_estimate_q[0]) begin
      issue_mantissa = estimate_mantissa;
    end else if (issue_first_q) begin
      issue_mantissa = start_estimate_mantissa;
    end else begin
      issue_mantissa = frame_estimate_mantissa;
    end
    if (issue_estimate_q[1]) begin
      issue_exponent = estimate_exponent;
    end else if (issue_first_q) begin
      issue_exponent = start_estimate_exponent;
    end else begin
      issue_exponent = frame_estimate_exponent;
    end
  end

  // Keep the estimate of the last three frames for the ratio stage
  always_ff @(posedge clk) begin
    if (history_shift_q) begin
      frame_estimate_mantissa         <= issue_mantissa;
      frame_estimate_exponent         <= issue_exponent;
      delayed_estimate_mantissa       <= frame_estimate_mantissa;
      delayed_estimate_exponent       <= frame_estimate_exponent;
      twice_delayed_estimate_mantissa <= delayed_estimate_mantissa;
      twice_delayed_estimate_exponent <= delayed_estimate_exponent;
    end
  end

  // Scale the estimate by lambda
  mtse_wf_mul u_scale (
    .clk              (clk),
    .a_mantissa       (lambda_scale_mantissa_q),
    .a_exponent       (lambda_scale_exponent_q),
    .b_mantissa       (issue_mantissa),
    .b_exponent       (issue_exponent),
    .product_mantissa (scaled_mantissa),
    .product_exponent (scaled_exponent)
  );

  // Add the noise term, or in slot 4 the first two eigenspectra of a bin two frames ahead
  mtse_wf_from_power u_start_low (
    .power    (start_word[15:0]),
    .mantissa (start_low_mantissa),
    .exponent (start_low_exponent)
  );

  mtse_wf_from_power u_start_high (
    .power    (start_word[31:16]),
    .mantissa (start_high_mantissa),
    .exponent (start_high_exponent)
  );

  always_comb begin
    addend_a_mantissa = start_sum_q[0] ? start_low_mantissa : scaled_mantissa;
    addend_a_exponent = start_sum_q[1] ? start_low_exponent : scaled_exponent;
    addend_b_mantissa = start_sum_q[2] ? start_high_mantissa : noise_mantissa_q;
    addend_b_exponent = start_sum_q[3] ? start_high_exponent : noise_exponent_q;
  end

  // Halve the slot 4 sum inside the adder
  mtse_wf_add u_denominator (
    .clk          (clk),
    .a_mantissa   (addend_a_mantissa),
    .a_exponent   (addend_a_exponent),
    .b_mantissa   (addend_b_mantissa),
    .b_exponent   (addend_b_exponent),
    .halve        (start_halve_q),
    .sum_mantissa (denominator_mantissa),
    .sum_exponent (denominator_exponent)
  );

  // Keep the halved sum as the start estimate
  always_ff @(posedge clk) begin
    if (start_keep_q) begin
      start_estimate_mantissa <= denominator_mantissa;
      start_estimate_exponent <= denominator_exponent;
    end
  end

  // Invert the denominator, or in slot 1 the weight sum. Each mantissa byte and the exponent have
  // a select of their own, because the first division steps follow in the same cycle.
  always_comb begin
    if (divide_weights_q[0]) begin
      divisor_mantissa[7:0] = weight_sum_hold_mantissa[7:0];
    end else begin
      divisor_mantissa[7:0] = denominator_mantissa[7:0];
    end
    if (divide_weights_q[1]) begin
      divisor_mantissa[15:8] = weight_sum_hold_mantissa[15:8];
    end else begin
      divisor_mantissa[15:8] = denominator_mantissa[15:8];
    end
    if (divide_weights_q[2]) begin
      divisor_exponent = weight_sum_hold_exponent;
    end else begin
      divisor_exponent = denominator_exponent;
    end
  end

  mtse_wf_recip u_reciprocal (
    .clk                 (clk),
    .operand_mantissa    (divisor_mantissa),
    .operand_exponent    (divisor_exponent),
    .reciprocal_mantissa (reciprocal_mantissa),
    .reciprocal_exponent (reciprocal_exponent)
  );

  // Multiply by the estimate of two frames back, or in slot 3 by the weighted sum
  always_comb begin
    if (ratio_sum_q[0]) begin
      numerator_mantissa = term_sum_hold_mantissa;
    end else begin
      numerator_mantissa = twice_delayed_estimate_mantissa;
    end
    if (ratio_sum_q[1]) begin
      numerator_exponent = term_sum_hold_exponent;
    end else begin
      numerator_exponent = twice_delayed_estimate_exponent;
    end
  end

  mtse_wf_mul u_ratio (
    .clk              (clk),
    .a_mantissa       (numerator_mantissa),
    .a_exponent       (numerator_exponent),
    .b_mantissa       (reciprocal_mantissa),
    .b_exponent       (reciprocal_exponent),
    .product_mantissa (estimate_mantissa),
    .product_exponent (estimate_exponent)
  );

  // Square the ratio and weight it by lambda
  mtse_wf_mul #(
    .SQUARE (1'b1)
  ) u_square (
    .clk              (clk),
    .a_mantissa       (estimate_mantissa),
    .a_exponent       (estimate_exponent),
    .b_mantissa       (estimate_mantissa),
    .b_exponent       (estimate_exponent),
    .product_mantissa (square_mantissa),
    .product_exponent (square_exponent)
  );

  // The square is the multiplicand, so that lambda alone is recoded
  mtse_wf_mul u_weight (
    .clk              (clk),
    .a_mantissa       (square_mantissa),
    .a_exponent       (square_exponent),
    .b_mantissa       (lambda_weight_mantissa_q),
    .b_exponent       (lambda_weight_exponent_q),
    .product_mantissa (weight_mantissa),
    .product_exponent (weight_exponent)
  );

  // Weight the eigenspectrum value of taper k one cycle after its weight, chosen and converted in
  // the cycle before: taper 0 in slot 3, taper 1 in slot 4, taper 2 in slot 1 and taper 3 in slot 2
  always_comb begin
    if (eigen_slot_q[2]) begin
      eigen_power = lower_word[31:16];
    end else if (eigen_slot_q[0]) begin
      eigen_power = upper_word[15:0];
    end else if (eigen_slot_q[1]) begin
      eigen_power = upper_word[31:16];
    end else begin
      eigen_power = lower_word[15:0];
    end
  end

  mtse_wf_from_power u_eigen (
    .power    (eigen_power),
    .mantissa (eigen_mantissa),
    .exponent (eigen_exponent)
  );

  always_ff @(posedge clk) begin
    eigen_operand_mantissa <= eigen_mantissa;
    eigen_operand_exponent <= eigen_exponent;
  end

  mtse_wf_mul u_term (
    .clk              (clk),
    .a_mantissa       (weight_delayed_mantissa),
    .a_exponent       (weight_delayed_exponent),
    .b_mantissa       (eigen_operand_mantissa),
    .b_exponent       (eigen_operand_exponent),
    .product_mantissa (term_mantissa),
    .product_exponent (term_exponent)
  );

  // Delay the weights and terms for the sums
  always_ff @(posedge clk) begin
    weight_delayed_mantissa     <= weight_mantissa;
    weight_delayed_exponent     <= weight_exponent;
    term_delayed_mantissa       <= term_mantissa;
    term_delayed_exponent       <= term_exponent;
    term_twice_delayed_mantissa <= term_delayed_mantissa;
    term_twice_delayed_exponent <= term_delayed_exponent;
  end

  // Sum the four weights in taper order: w0 + w1 in slot 3, then w2 in slot 0, then w3 in slot 2
  always_comb begin
    weight_addend_a_mantissa = weight_first_a_q[0] ? weight_delayed_mantissa : weight_sum_mantissa;
    weight_addend_a_exponent = weight_first_a_q[1] ? weight_delayed_exponent : weight_sum_exponent;
    if (weight_late_b_q) begin
      weight_addend_b_mantissa = weight_delayed_mantissa;
      weight_addend_b_exponent = weight_delayed_exponent;
    end else begin
      weight_addend_b_mantissa = weight_mantissa;
      weight_addend_b_exponent = weight_exponent;
    end
  end

  mtse_wf_add u_weight_sum (
    .clk          (clk),
    .a_mantissa   (weight_addend_a_mantissa),
    .a_exponent   (weight_addend_a_exponent),
    .b_mantissa   (weight_addend_b_mantissa),
    .b_exponent   (weight_addend_b_exponent),
    .halve        (1'b0),
    .sum_mantissa (weight_sum_mantissa),
    .sum_exponent (weight_sum_exponent)
  );

  // Keep the weight sum from slot 4 until the reciprocal takes it in slot 1
  always_ff @(posedge clk) begin
    if (weight_keep_q) begin
      weight_sum_hold_mantissa <= weight_sum_mantissa;
      weight_sum_hold_exponent <= weight_sum_exponent;
    end
  end

  // Sum the four weighted terms: t0 + t1 in slot 2, then t2 in slot 4, then t3 in slot 1. The
  // terms are formed from the delayed weights and summed late, so that the sum is kept in slot 3
  // and still held five cycles on, when the reciprocal of the weight sum arrives.
  always_comb begin
    if (term_first_a_q) begin
      term_addend_a_mantissa = term_twice_delayed_mantissa;
      term_addend_a_exponent = term_twice_delayed_exponent;
    end else begin
      term_addend_a_mantissa = term_sum_mantissa;
      term_addend_a_exponent = term_sum_exponent;
    end
    if (term_late_b_q) begin
      term_addend_b_mantissa = term_twice_delayed_mantissa;
      term_addend_b_exponent = term_twice_delayed_exponent;
    end else begin
      term_addend_b_mantissa = term_delayed_mantissa;
      term_addend_b_exponent = term_delayed_exponent;
    end
  end

  mtse_wf_add u_term_sum (
    .clk          (clk),
    .a_mantissa   (term_addend_a_mantissa),
    .a_exponent   (term_addend_a_exponent),
    .b_mantissa   (term_addend_b_mantissa),
    .b_exponent   (term_addend_b_exponent),
    .halve        (1'b0),
    .sum_mantissa (term_sum_mantissa),
    .sum_exponent (term_sum_exponent)
  );

  always_ff @(posedge clk) begin
    if (term_keep_q) begin
      term_sum_hold_mantissa <= term_sum_mantissa;
      term_sum_hold_exponent <= term_sum_exponent;
    end
  end

endmodule
