// Simulation model of sky130_fd_sc_hd__dfrtp_1

module sky130_fd_sc_hd__dfrtp_1 (
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  output logic Q
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  end

endmodule
