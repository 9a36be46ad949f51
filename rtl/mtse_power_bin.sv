// Bin power and format conversion

module mtse_power_bin (
  input  logic        clk,
  input  logic [31:0] data,
  input  logic [7:0]  exponent_offset,
  output logic [15:0] value
);

  logic signed [15:0] real_part;
  logic signed [15:0] imag_part;
  logic signed [8:0]  real_low;
  logic signed [7:0]  real_high;
  logic signed [8:0]  imag_low;
  logic signed [7:0]  imag_high;

  logic signed [23:0] real_square_low;
  logic signed [23:0] real_square_high;
  logic signed [23:0] imag_square_low;
  logic signed [23:0] imag_square_high;
  logic signed [32:0] power_sum;
  logic [31:0]        power;

  logic [4:0]         msb;
  logic [31:0]        normalized;
  logic [7:0]         exponent;
  logic               overflow;
  logic               underflow;

  function automatic logic signed [32:0] extend(input logic signed [23:0] product);
    extend = {{9{product[23]}}, product};
  endfunction

  // Stage 1: partial squares, each part times its own low and high byte
  assign real_part = data[15:0];
  assign imag_part = data[31:16];
  assign real_low  = {1'b0, data[7:0]};
  assign real_high = data[15:8];
  assign imag_low  = {1'b0, data[23:16]};
  assign imag_high = data[31:24];

  always_ff @(posedge clk) begin
    real_square_low  <= real_part * real_low;
    real_square_high <= real_part * real_high;
    imag_square_low  <= imag_part * imag_low;
    imag_square_high <= imag_part * imag_high;
  end

  // Stage 2: I^2 + Q^2, at most 2^31
  assign power_sum = ((extend(real_square_high) + extend(imag_square_high)) <<< 8)
                   + extend(real_square_low) + extend(imag_square_low);

  always_ff @(posedge clk) begin
    power <= power_sum[31:0];
  end

  // Stage 3: find the leading one and truncate to ten fraction bits
  always_comb begin
    msb = 5'd0;
    for (int position = 1; position < 32; position++) begin
      if (power[position]) begin
        msb = 5'(position);
      end
    end
  end

  assign normalized = power << (5'd31 - msb);
  assign exponent   = {3'd0, msb} + exponent_offset;
  assign overflow   = !exponent[7] && (exponent > 8'd63);
  assign underflow  = exponent[7] || (exponent == 8'd0) || (power == 32'd0);

  always_ff @(posedge clk) begin
    if (underflow) begin
      value <= 16'd0;
    end else if (overflow) begin
      value <= 16'hffff;
    end else begin
      value <= {exponent[5:0], normalized[30:21]};
    end
  end

endmodule
