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

  // Pick the operand with the larger exponent, a zero operand never
  assign a_zero   = (a_mantissa == 16'd0);
  assign b_zero   = (b_mantissa == 16'd0);
  assign a_over_b = {a_exponent[9], a_exponent} - {b_exponent[9], b_exponent};
  assign b_over_a = {b_exponent[9], b_exponent} - {a_exponent[9], a_exponent};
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
