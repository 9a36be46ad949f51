// Kit clock gate, behavioural model for unit benches

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  // Open the latch while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable;

endmodule
