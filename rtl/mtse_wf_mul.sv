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

  logic [23:0] low_partial;
  logic [23:0] high_partial;
  logic [9:0]  exponent_sum;
  logic        product_zero;
  logic [31:0] product;

  // Form the two half products
  always_ff @(posedge clk) begin
    low_partial  <= a_mantissa * b_mantissa[7:0];
    high_partial <= a_mantissa * b_mantissa[15:8];
    exponent_sum <= a_exponent + b_exponent;
    product_zero <= (a_mantissa == 16'd0) | (b_mantissa == 16'd0);
  end

  // Add the halves and normalize
  assign product = {8'd0, low_partial} + {high_partial, 8'd0};

  always_ff @(posedge clk) begin
    if (product_zero) begin
      product_mantissa <= 16'd0;
      product_exponent <= 10'd0;
    end else if (product[31]) begin
      product_mantissa <= product[31:16];
      product_exponent <= exponent_sum + 10'd1;
    end else begin
      product_mantissa <= product[30:15];
      product_exponent <= exponent_sum;
    end
  end

endmodule
