// 512x32 memory wrapper

module mtse_sram512 #(
  parameter bit USE_PORT1 = 1'b0,
  parameter bit GATE_PORT0 = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  // Test mode: at 1 no port of the macro is selected, whatever the scan chains hold
  input  logic        test_mode,

  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_enable,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_select_n;
  logic        p0_write_n;
  logic [3:0]  p0_mask_q;
  logic [8:0]  p0_addr_q;
  logic [31:0] p0_wdata_q;
  logic [31:0] p0_dout;
  logic        port0_clk;
  logic        p0_follow_n;
  logic        register_clk;
  logic        p1_select_n;
  logic [8:0]  p1_addr_q;
  logic [31:0] p1_dout;
  logic        port1_clk;

  // Clock the port-0 registers for a request, the access after it and the capture of its read data.
  // Between accesses none of them would change. The gate is open through test mode, as the port gate
  // behind it is.
  if (GATE_PORT0) begin : g_register_gate
    mtse_clock_gate u_register_gate (
      .clk         (clk),
      .enable      (p0_enable | ~p0_select_n | ~p0_follow_n),
      .test_enable (test_mode),
      .gated_clk   (register_clk)
    );
  end else begin : g_register_free
    assign register_clk = clk;
  end

  // Register the port-0 controls beside the macro pins
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_select_n <= 1'b1;
      p0_write_n  <= 1'b1;
      p0_follow_n <= 1'b1;
    end else begin
      p0_select_n <= ~p0_enable;
      p0_write_n  <= ~(p0_enable & p0_write);
      p0_follow_n <= p0_select_n;
    end
  end

  always_ff @(posedge register_clk) begin
    p0_mask_q  <= p0_mask;
    p0_addr_q  <= p0_addr;
    p0_wdata_q <= p0_wdata;
  end

  // Register read data at the pin, because dout is lost after the next rising edge
  always_ff @(posedge register_clk) begin
    p0_rdata <= p0_dout;
  end

  // Clock port 0 only on the edges where it is selected. The gate is open through test mode, where
  // the selects are held high, so the tester clock reaches every macro pin.
  if (GATE_PORT0) begin : g_port0_gate
    mtse_clock_gate u_port0_gate (
      .clk         (register_clk),
      .enable      (~p0_select_n),
      .test_enable (test_mode),
      .gated_clk   (port0_clk)
    );
  end else begin : g_port0_free
    assign port0_clk = clk;
  end

  // Gate the clock of a used port 1 like port 0's, and tie an unused one low, so it adds no clock
  // sink at the far side of the macro
  if (USE_PORT1) begin : g_port1
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p1_select_n <= 1'b1;
      end else begin
        p1_select_n <= ~p1_enable;
      end
    end

    always_ff @(posedge clk) begin
      p1_addr_q <= p1_addr;
    end

    always_ff @(posedge clk) begin
      p1_rdata <= p1_dout;
    end

    mtse_clock_gate u_port1_gate (
      .clk         (clk),
      .enable      (~p1_select_n),
      .test_enable (test_mode),
      .gated_clk   (port1_clk)
    );
  end else begin : g_no_port1
    assign port1_clk   = 1'b0;
    assign p1_select_n = 1'b1;
    assign p1_addr_q   = '0;
    assign p1_rdata    = '0;
  end

  // In test mode both selects are held high, so a scan test neither reads nor writes the macro and
  // every word keeps its contents; with test_mode at 0 the selects follow their registers
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (p0_select_n | test_mode),
    .web0   (p0_write_n),
    .wmask0 (p0_mask_q),
    .addr0  (p0_addr_q),
    .din0   (p0_wdata_q),
    .dout0  (p0_dout),
    .clk1   (port1_clk),
    .csb1   (p1_select_n | test_mode),
    .addr1  (p1_addr_q),
    .dout1  (p1_dout)
  );

endmodule
