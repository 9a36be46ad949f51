// Reset synchronizer

module mtse_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second rising edge
  sky130_fd_sc_hd__dfrtp_1 u_stage1 (.CLK(clk), .D(1'b1), .RESET_B(rst_port_n), .Q(stage1));
  sky130_fd_sc_hd__dfrtp_1 u_stage2 (.CLK(clk), .D(stage1), .RESET_B(rst_port_n), .Q(stage2));

  // Hand the reset to the tester in test mode
  sky130_fd_sc_hd__mux2_1 u_bypass (.A0(stage2), .A1(rst_port_n), .S(test_mode), .X(rst_sync_n));

endmodule
