// LEAK register decode into lambda and mu

module mtse_leak_decode (
  input  logic        clk,
  input  logic [31:0] leak,
  output logic [15:0] lambda_mantissa,
  output logic [9:0]  lambda_exponent,
  output logic [15:0] mu_mantissa,
  output logic [9:0]  mu_exponent
);

  logic [7:0]  biased_q;
  logic [14:0] fraction_q;

  logic [15:0] mantissa;
  logic [6:0]  shift;
  logic [32:0] scaled;
  logic        leak_zero;
  logic        leak_one;

  logic [32:0] complement_q;
  logic [15:0] mantissa_q;
  logic [9:0]  exponent_q;
  logic        zero_q;
  logic        one_q;

  logic [5:0]  leading_zeros;
  logic [32:0] normalized;

  // Register the selected word first, because its select fans out over the whole shift
  always_ff @(posedge clk) begin
    biased_q   <= leak[30:23];
    fraction_q <= leak[22:8];
  end

  // Scale mu to 32 fraction bits and subtract it from one. The shift 127 - X is taken as the
  // complement of X[6:0], which is exact for 0 < X < 127, the only values that use it.
  assign mantissa  = {1'b1, fraction_q};
  assign shift     = ~biased_q[6:0];
  assign scaled    = {mantissa, 17'd0} >> shift;
  assign leak_zero = (biased_q == 8'd0);
  assign leak_one  = (biased_q >= 8'd127);

  always_ff @(posedge clk) begin
    complement_q <= 33'h1_0000_0000 - scaled;
    mantissa_q   <= mantissa;
    exponent_q   <= {2'b00, biased_q} - 10'd127;
    zero_q       <= leak_zero;
    one_q        <= leak_one;
  end

  // Normalize the complement into lambda
  always_comb begin
    leading_zeros = 6'd32;
    for (int position = 0; position <= 32; position++) begin
      if (complement_q[position]) begin
        leading_zeros = 6'(32 - position);
      end
    end
  end

  assign normalized = complement_q << leading_zeros;

  always_ff @(posedge clk) begin
    if (zero_q) begin
      lambda_mantissa <= 16'h8000;
      lambda_exponent <= 10'd0;
      mu_mantissa     <= 16'd0;
      mu_exponent     <= 10'd0;
    end else if (one_q) begin
      lambda_mantissa <= 16'd0;
      lambda_exponent <= 10'd0;
      mu_mantissa     <= 16'h8000;
      mu_exponent     <= 10'd0;
    end else begin
      lambda_mantissa <= normalized[32:17];
      lambda_exponent <= -{4'd0, leading_zeros};
      mu_mantissa     <= mantissa_q;
      mu_exponent     <= exponent_q;
    end
  end

endmodule
