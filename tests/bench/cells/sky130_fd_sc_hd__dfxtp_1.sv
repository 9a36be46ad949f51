// Simulation model of sky130_fd_sc_hd__dfxtp_1

module sky130_fd_sc_hd__dfxtp_1 (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_ff @(posedge CLK) begin
    Q <= D;
  end

endmodule
