// Two-stage synchronizer

module mtse_sync #(
  parameter bit RESET_VALUE = 1'b0,
  // At 0 the stages have no reset and always follow data_in, and rst_n is not used
  parameter bit USE_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;

  // Keep both stages as named kit flops so that the crossing check and scan stitching find them
  if (!USE_RESET) begin : g_free
    sky130_fd_sc_hd__dfxtp_1 u_stage1 (.CLK(clk), .D(data_in), .Q(stage1));
    sky130_fd_sc_hd__dfxtp_1 u_stage2 (.CLK(clk), .D(stage1), .Q(data_out));
    logic unused_reset;
    assign unused_reset = rst_n;
  end else if (RESET_VALUE) begin : g_set
    sky130_fd_sc_hd__dfstp_1 u_stage1 (.CLK(clk), .D(data_in), .SET_B(rst_n), .Q(stage1));
    sky130_fd_sc_hd__dfstp_1 u_stage2 (.CLK(clk), .D(stage1), .SET_B(rst_n), .Q(data_out));
  end else begin : g_reset
    sky130_fd_sc_hd__dfrtp_1 u_stage1 (.CLK(clk), .D(data_in), .RESET_B(rst_n), .Q(stage1));
    sky130_fd_sc_hd__dfrtp_1 u_stage2 (.CLK(clk), .D(stage1), .RESET_B(rst_n), .Q(data_out));
  end

endmodule
