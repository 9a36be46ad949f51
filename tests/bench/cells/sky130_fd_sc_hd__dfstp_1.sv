// Simulation model of sky130_fd_sc_hd__dfstp_1

module sky130_fd_sc_hd__dfstp_1 (
  input  logic CLK,
  input  logic D,
  input  logic SET_B,
  output logic Q
);

  always_ff @(posedge CLK or negedge SET_B) begin
    if (!SET_B) Q <= 1'b1;
    else Q <= D;
  end

endmodule
