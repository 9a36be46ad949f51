// Working-float multiplier

module mtse_wf_mul (
  input  logic        clk,
  input  logic [15:0] a_mantissa,
  input  logic [9:0]  a_exponent,
  input  logic [15:0] b_mantissa,
  input  logic [9:0]  b_exponent,
  output logic [15:0] product_mantissa,
  output logic [9:0]  product_exponent
);

  localparam logic signed [10:0] EXPONENT_MIN = -11'sd512;
  localparam logic signed [10:0] EXPONENT_MAX = 11'sd511;

  logic        [23:0] low_partial;
  logic        [23:0] high_partial;
  logic signed [10:0] exponent_sum;
  logic               product_zero;
  logic        [31:0] product;
  logic signed [10:0] exponent_carry;
  logic               sum_under;
  logic               sum_over;
  logic               carry_under;
  logic               carry_over;

  // Form the two half products and the exponent sum in 11 bits
  always_ff @(posedge clk) begin
    low_partial  <= a_mantissa * b_mantissa[7:0];
    high_partial <= a_mantissa * b_mantissa[15:8];
    exponent_sum <= $signed({a_exponent[9], a_exponent}) + $signed({b_exponent[9], b_exponent});
    product_zero <= (a_mantissa == 16'd0) | (b_mantissa == 16'd0);
  end

  // Add the halves
  assign product = {8'd0, low_partial} + {high_partial, 8'd0};

  // Check both exponent candidates against the range while the halves add. The sum of two
  // exponents plus the carry stays within -1024 to 1023, so 11 bits hold it.
  assign exponent_carry = exponent_sum + 11'sd1;
  assign sum_under      = exponent_sum < EXPONENT_MIN;
  assign sum_over       = exponent_sum > EXPONENT_MAX;
  assign carry_under    = exponent_carry < EXPONENT_MIN;
  assign carry_over     = exponent_carry > EXPONENT_MAX;

  // Normalize, then flush or saturate
  always_ff @(posedge clk) begin
    if (product_zero || (product[31] ? carry_under : sum_under)) begin
      product_mantissa <= 16'd0;
      product_exponent <= 10'd0;
    end else if (product[31] ? carry_over : sum_over) begin
      product_mantissa <= 16'hFFFF;
      product_exponent <= 10'd511;
    end else if (product[31]) begin
      product_mantissa <= product[31:16];
      product_exponent <= exponent_carry[9:0];
    end else begin
      product_mantissa <= product[30:15];
      product_exponent <= exponent_sum[9:0];
    end
  end

endmodule
