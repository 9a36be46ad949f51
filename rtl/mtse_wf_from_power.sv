// Power format to working float

module mtse_wf_from_power (
  input  logic [15:0] power,
  output logic [15:0] mantissa,
  output logic [9:0]  exponent
);

  logic power_zero;

  assign power_zero = (power[15:10] == 6'd0);
  assign mantissa   = power_zero ? 16'd0 : {1'b1, power[9:0], 5'd0};
  assign exponent   = power_zero ? 10'd0 : {4'd0, power[15:10]} - 10'd16;

endmodule
