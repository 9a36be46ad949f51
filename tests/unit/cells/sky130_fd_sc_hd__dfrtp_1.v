// Kit flop with reset, behavioural model for unit benches

module sky130_fd_sc_hd__dfrtp_1 (
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  output reg  Q
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule
