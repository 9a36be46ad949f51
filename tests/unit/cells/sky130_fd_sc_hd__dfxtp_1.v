// Kit flop without reset, behavioural model for unit benches

module sky130_fd_sc_hd__dfxtp_1 (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(posedge CLK) begin
    Q <= D;
  end

endmodule
