// Kit flop with set, behavioural model for unit benches

module sky130_fd_sc_hd__dfstp_1 (
  input  wire CLK,
  input  wire D,
  input  wire SET_B,
  output reg  Q
);

  always @(posedge CLK or negedge SET_B) begin
    if (!SET_B) begin
      Q <= 1'b1;
    end else begin
      Q <= D;
    end
  end

endmodule
