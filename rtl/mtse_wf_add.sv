// Working-float adder for non-negative operands, with optional halving

module mtse_wf_add (
  input  logic        clk,
  input  logic [15:0] a_mantissa,
  input  logic [9:0]  a_exponent,
  input  logic [15:0] b_mantissa,
  input  logic [9:0]  b_exponent,
  input  logic        halve,
  output logic [15:0] sum_mantissa,
  output logic [9:0]  sum_exponent
);

  localparam logic signed [10:0] EXPONENT_MIN = -11'sd512;
  localparam logic signed [10:0] EXPONENT_MAX = 11'sd511;

  logic               a_zero;
  logic               b_zero;
  logic        [10:0] a_wide;
  logic        [10:0] b_wide;
  logic        [10:0] a_over_b;
  logic        [10:0] b_over_a;
  logic               a_larger;
  logic        [15:0] smaller_mantissa;
  logic        [10:0] shift;
  logic        [15:0] larger_mantissa;
  logic        [9:0]  larger_exponent;
  logic        [15:0] aligned_mantissa;
  logic               halve_q;
  logic        [16:0] total;
  logic signed [10:0] exponent_wide;
  logic signed [10:0] exponent_up;
  logic signed [10:0] exponent_down;
  logic               up_over;
  logic               down_under;

  logic        [10:0] ab_generate_0;
  logic        [10:0] ab_propagate_0;
  (* keep *)
  logic        [10:0] ab_generate_1;
  (* keep *)
  logic        [10:0] ab_propagate_1;
  (* keep *)
  logic        [10:0] ab_generate_2;
  (* keep *)
  logic        [10:0] ab_propagate_2;
  (* keep *)
  logic        [10:0] ab_generate_3;
  (* keep *)
  logic        [10:0] ab_propagate_3;
  (* keep *)
  logic        [10:0] ab_generate_4;
  logic        [10:0] ba_generate_0;
  logic        [10:0] ba_propagate_0;
  (* keep *)
  logic        [10:0] ba_generate_1;
  (* keep *)
  logic        [10:0] ba_propagate_1;
  (* keep *)
  logic        [10:0] ba_generate_2;
  (* keep *)
  logic        [10:0] ba_propagate_2;
  (* keep *)
  logic        [10:0] ba_generate_3;
  (* keep *)
  logic        [10:0] ba_propagate_3;
  (* keep *)
  logic        [10:0] ba_generate_4;

  // Combine each group of a Sklansky prefix level with the group below it
  function automatic logic [10:0] prefix_generate(input int level, input logic [10:0] propagate,
                                                  input logic [10:0] generate_in);
    prefix_generate = generate_in;
    for (int position = 0; position < 11; position++) begin
      if (position[level]) begin
        prefix_generate[position] = generate_in[position] |
            (propagate[position] & generate_in[((position >> level) << level) - 1]);
      end
    end
  endfunction

  function automatic logic [10:0] prefix_propagate(input int level, input logic [10:0] propagate);
    prefix_propagate = propagate;
    for (int position = 0; position < 11; position++) begin
      if (position[level]) begin
        prefix_propagate[position] = propagate[position] & propagate[((position >> level) << level) - 1];
      end
    end
  endfunction

  // Subtract the exponents both ways by parallel prefix, keeping every level. As plain
  // differences they were built as slow chains, and the choice of the larger operand, the
  // alignment shift and the select in front missed the clock by 1.9 ns after placement.
  assign a_wide = {a_exponent[9], a_exponent};
  assign b_wide = {b_exponent[9], b_exponent};

  assign ab_generate_0  = {a_wide[10:1] & ~b_wide[10:1], a_wide[0] | ~b_wide[0]};
  assign ab_propagate_0 = a_wide ^ ~b_wide;
  assign ab_generate_1  = prefix_generate(0, ab_propagate_0, ab_generate_0);
  assign ab_propagate_1 = prefix_propagate(0, ab_propagate_0);
  assign ab_generate_2  = prefix_generate(1, ab_propagate_1, ab_generate_1);
  assign ab_propagate_2 = prefix_propagate(1, ab_propagate_1);
  assign ab_generate_3  = prefix_generate(2, ab_propagate_2, ab_generate_2);
  assign ab_propagate_3 = prefix_propagate(2, ab_propagate_2);
  assign ab_generate_4  = prefix_generate(3, ab_propagate_3, ab_generate_3);
  assign a_over_b       = ab_propagate_0 ^ {ab_generate_4[9:0], 1'b1};

  assign ba_generate_0  = {b_wide[10:1] & ~a_wide[10:1], b_wide[0] | ~a_wide[0]};
  assign ba_propagate_0 = b_wide ^ ~a_wide;
  assign ba_generate_1  = prefix_generate(0, ba_propagate_0, ba_generate_0);
  assign ba_propagate_1 = prefix_propagate(0, ba_propagate_0);
  assign ba_generate_2  = prefix_generate(1, ba_propagate_1, ba_generate_1);
  assign ba_propagate_2 = prefix_propagate(1, ba_propagate_1);
  assign ba_generate_3  = prefix_generate(2, ba_propagate_2, ba_generate_2);
  assign ba_propagate_3 = prefix_propagate(2, ba_propagate_2);
  assign ba_generate_4  = prefix_generate(3, ba_propagate_3, ba_generate_3);
  assign b_over_a       = ba_propagate_0 ^ {ba_generate_4[9:0], 1'b1};

  // Pick the operand with the larger exponent, a zero operand never
  assign a_zero   = (a_mantissa == 16'd0);
  assign b_zero   = (b_mantissa == 16'd0);
  assign a_larger = b_zero | (~a_zero & ~a_over_b[10]);

  assign smaller_mantissa = a_larger ? b_mantissa : a_mantissa;
  assign shift            = a_larger ? a_over_b : b_over_a;

  // Align the smaller operand. A zero sum stays zero, so it is never halved.
  always_ff @(posedge clk) begin
    if (a_larger) begin
      larger_mantissa <= a_mantissa;
      larger_exponent <= a_zero ? 10'd0 : a_exponent;
    end else begin
      larger_mantissa <= b_mantissa;
      larger_exponent <= b_exponent;
    end
    if (shift[10:4] != 7'd0) begin
      aligned_mantissa <= 16'd0;
    end else begin
      aligned_mantissa <= smaller_mantissa >> shift[3:0];
    end
    halve_q <= halve & ~(a_zero & b_zero);
  end

  // Add, and check the exponent candidates against the range meanwhile
  assign total         = {1'b0, larger_mantissa} + {1'b0, aligned_mantissa};
  assign exponent_wide = $signed({larger_exponent[9], larger_exponent});
  assign exponent_up   = exponent_wide + 11'sd1;
  assign exponent_down = exponent_wide - 11'sd1;
  assign up_over       = exponent_up > EXPONENT_MAX;
  assign down_under    = exponent_down < EXPONENT_MIN;

  // Renormalize and saturate, then halve and flush. A saturated sum halves to e = 510.
  always_ff @(posedge clk) begin
    if (total[16] && up_over) begin
      sum_mantissa <= 16'hFFFF;
      sum_exponent <= halve_q ? 10'd510 : 10'd511;
    end else if (total[16]) begin
      sum_mantissa <= total[16:1];
      sum_exponent <= halve_q ? exponent_wide[9:0] : exponent_up[9:0];
    end else if (halve_q && down_under) begin
      sum_mantissa <= 16'd0;
      sum_exponent <= 10'd0;
    end else begin
      sum_mantissa <= total[15:0];
      sum_exponent <= halve_q ? exponent_down[9:0] : larger_exponent;
    end
  end

endmodule
