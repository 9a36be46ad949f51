// Simulation model of sky130_fd_sc_hd__sdlclkp_4

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  // Open the latch while CLK is low, with a nonblocking update so that flops on the rising edge see the old value
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
