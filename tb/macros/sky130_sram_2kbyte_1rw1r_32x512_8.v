// Simulation model of sky130_sram_2kbyte_1rw1r_32x512_8

// Scan test watch over every 32x512 memory, which the testbench turns on while test_mode is 1
package sram512_watch;

  bit     on = 1'b0;
  longint checks = 0;
  int     selected = 0;
  int     compared = 0;
  int     changed = 0;

endpackage

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  // Latch inputs and lose read data on the rising edge, as the macro does
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0    <= 32'bx;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1   <= 32'bx;
  end

  // Write and read in the low phase
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0]   <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8]  <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= mem[addr1_q];
    end
  end

  // Scan test watch: both selects high at every clock edge, and every word kept
  reg [31:0] kept [0:511];
  int        selected0 = 0;
  int        selected1 = 0;
  int        changes;
  int        first;

  always @(posedge sram512_watch::on) begin
    selected0 = 0;
    selected1 = 0;
    for (int word = 0; word < 512; word++) kept[word] = mem[word];
  end

  always @(negedge sram512_watch::on) begin
    changes = 0;
    first = 0;
    for (int word = 0; word < 512; word++) begin
      if (mem[word] !== kept[word]) begin
        if (changes == 0) first = word;
        changes++;
      end
    end
    sram512_watch::compared++;
    sram512_watch::changed += changes;
    if (changes > 0) begin
      $display("%m: %0d of 512 words changed in test mode, first word %0d from 0x%08x to 0x%08x",
               changes, first, kept[first], mem[first]);
    end
  end

  always @(posedge clk0 or negedge clk0) begin
    if (sram512_watch::on) begin
      sram512_watch::checks += 2;
      if (csb0 !== 1'b1) begin
        if (selected0 == 0) $display("%m: csb0 is %b in test mode at %t", csb0, $realtime);
        selected0++;
        sram512_watch::selected++;
      end
      if (csb1 !== 1'b1) begin
        if (selected1 == 0) $display("%m: csb1 is %b in test mode at %t", csb1, $realtime);
        selected1++;
        sram512_watch::selected++;
      end
    end
  end

endmodule
