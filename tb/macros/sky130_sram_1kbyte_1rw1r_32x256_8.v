// Simulation model of sky130_sram_1kbyte_1rw1r_32x256_8

// Butterfly read to write-back, over the two memories that read port 1 (the FFT banks).
// A butterfly reads one word of each bank in one cycle and writes both words back in one later
// cycle, while a load writes one bank at a time, so only paired writes close a butterfly.
package sram256_butterflies;

  int       limit = 10;
  int       banks = 0;
  longint   settled = 0;
  int       count = 0;
  int       largest = 0;
  bit       reported = 1'b0;

  // Accesses seen at the rising edge, settled at the falling edge
  bit       read_seen [2];
  bit [7:0] read_word [2];
  bit       write_seen [2];
  bit [7:0] write_word [2];
  bit       touch_seen [2];
  bit [7:0] touch_word [2];
  bit       unknown_seen [2];

  // Words read in a pair and not yet written
  bit       open_read [2][256];
  longint   read_cycle [2][256];
  bit [7:0] partner [2][256];

  function automatic int join_bank();
    join_bank = banks < 2 ? banks : -1;
    banks++;
  endfunction

  function automatic void forget_accesses();
    for (int bank = 0; bank < 2; bank++) begin
      read_seen[bank] = 1'b0;
      write_seen[bank] = 1'b0;
      touch_seen[bank] = 1'b0;
      unknown_seen[bank] = 1'b0;
    end
  endfunction

  function automatic void clear();
    forget_accesses();
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 256; word++) begin
        open_read[bank][word] = 1'b0;
      end
    end
  endfunction

  function automatic bit clashes(int bank);
    clashes = unknown_seen[bank] || (write_seen[bank] && write_word[bank] == read_word[bank])
              || (touch_seen[bank] && touch_word[bank] == read_word[bank]);
  endfunction

  function automatic void settle(longint cycle);
    int latency;
    bit pair;
    bit [7:0] word0;
    bit [7:0] word1;
    settled = cycle;
    word0 = write_word[0];
    word1 = write_word[1];

    // Close a butterfly on a paired write of a pair read together
    if (write_seen[0] && write_seen[1] && open_read[0][word0] && open_read[1][word1]
        && partner[0][word0] == word1 && partner[1][word1] == word0
        && read_cycle[0][word0] == read_cycle[1][word1]) begin
      latency = int'(cycle - read_cycle[0][word0]);
      count++;
      if (latency > largest) begin
        largest = latency;
      end
      if (latency > limit) begin
        $error("butterfly of bank words %0d and %0d: read to write-back %0d cycles, over the limit of %0d",
               word0, word1, latency, limit);
      end
    end

    // Drop reads that port 0 overtook
    for (int bank = 0; bank < 2; bank++) begin
      if (unknown_seen[bank]) begin
        for (int word = 0; word < 256; word++) begin
          open_read[bank][word] = 1'b0;
        end
      end
      if (write_seen[bank]) begin
        open_read[bank][write_word[bank]] = 1'b0;
      end
      if (touch_seen[bank]) begin
        open_read[bank][touch_word[bank]] = 1'b0;
      end
    end

    // Open a pair read in this cycle; a lone read, or one that meets port 0 on its word, opens nothing
    pair = read_seen[0] && read_seen[1] && !clashes(0) && !clashes(1);
    for (int bank = 0; bank < 2; bank++) begin
      if (read_seen[bank]) begin
        open_read[bank][read_word[bank]] = pair;
        read_cycle[bank][read_word[bank]] = cycle;
        partner[bank][read_word[bank]] = read_word[1 - bank];
      end
    end

    forget_accesses();
  endfunction

endpackage

// Scan test watch over every 32x256 memory, which the testbench turns on while test_mode is 1
package sram256_watch;

  bit     on = 1'b0;
  longint checks = 0;
  int     selected = 0;
  int     compared = 0;
  int     changed = 0;

endpackage

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;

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

  // Butterfly latency monitor
  int     bank = -1;
  longint cycle = 0;
  int     limit;

  // Start with no open reads, and let +butterfly_limit=N lower the limit to see the check fail
  initial begin
    sram256_butterflies::clear();
    if ($value$plusargs("butterfly_limit=%d", limit)) begin
      sram256_butterflies::limit = limit;
    end
  end

  // Join as an FFT bank at the first read on port 1
  always @(posedge clk1) begin
    if (bank < 0 && csb1 === 1'b0 && !$isunknown(addr1)) begin
      bank = sram256_butterflies::join_bank();
      if (bank < 0) begin
        $error("more than two 32x256 memories read port 1, so the butterfly monitor cannot pair them");
      end
    end
    if (bank >= 0) begin
      if (csb1 === 1'b0 && !$isunknown(addr1)) begin
        sram256_butterflies::read_seen[bank] = 1'b1;
        sram256_butterflies::read_word[bank] = addr1;
      end else if (csb1 !== 1'b1) begin
        sram256_butterflies::unknown_seen[bank] = 1'b1;
      end
    end
  end

  // Note every access on port 0, which ends an open read of its word
  always @(posedge clk0) begin
    cycle = cycle + 1;
    if (bank >= 0 && csb0 !== 1'b1) begin
      if (csb0 === 1'b0 && web0 === 1'b0 && !$isunknown(addr0)) begin
        sram256_butterflies::write_seen[bank] = 1'b1;
        sram256_butterflies::write_word[bank] = addr0;
      end else if (csb0 === 1'b0 && web0 === 1'b1 && !$isunknown(addr0)) begin
        sram256_butterflies::touch_seen[bank] = 1'b1;
        sram256_butterflies::touch_word[bank] = addr0;
      end else begin
        sram256_butterflies::unknown_seen[bank] = 1'b1;
      end
    end
  end

  always @(negedge clk0) begin
    if (cycle > sram256_butterflies::settled) begin
      sram256_butterflies::settle(cycle);
    end
  end

  // Report the largest latency once, if any butterfly was seen
  final begin
    if (!sram256_butterflies::reported && sram256_butterflies::count > 0) begin
      sram256_butterflies::reported = 1'b1;
      $display("FIGURE butterfly_latency_cycles %0d", sram256_butterflies::largest);
    end
  end

  // Scan test watch: both selects high at every clock edge, and every word kept
  reg [31:0] kept [0:255];
  int        selected0 = 0;
  int        selected1 = 0;
  int        changes;
  int        first;

  always @(posedge sram256_watch::on) begin
    selected0 = 0;
    selected1 = 0;
    for (int word = 0; word < 256; word++) kept[word] = mem[word];
  end

  always @(negedge sram256_watch::on) begin
    changes = 0;
    first = 0;
    for (int word = 0; word < 256; word++) begin
      if (mem[word] !== kept[word]) begin
        if (changes == 0) first = word;
        changes++;
      end
    end
    sram256_watch::compared++;
    sram256_watch::changed += changes;
    if (changes > 0) begin
      $display("%m: %0d of 256 words changed in test mode, first word %0d from 0x%08x to 0x%08x",
               changes, first, kept[first], mem[first]);
    end
  end

  always @(posedge clk0 or negedge clk0) begin
    if (sram256_watch::on) begin
      sram256_watch::checks += 2;
      if (csb0 !== 1'b1) begin
        if (selected0 == 0) $display("%m: csb0 is %b in test mode at %t", csb0, $realtime);
        selected0++;
        sram256_watch::selected++;
      end
      if (csb1 !== 1'b1) begin
        if (selected1 == 0) $display("%m: csb1 is %b in test mode at %t", csb1, $realtime);
        selected1++;
        sram256_watch::selected++;
      end
    end
  end

endmodule
