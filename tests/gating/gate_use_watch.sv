// Unit clock gate use

// Counts of every register, by the unit clock gate that feeds it
package gate_use_counts;

  localparam int DOMAINS = 6;
  localparam string NAMES [DOMAINS] = '{"engine", "weighting", "capture", "wrapper", "port", "none"};

  int     registers [DOMAINS] = '{0, 0, 0, 0, 0, 0};
  int     untagged = 0;
  bit     clocked [DOMAINS];
  bit     changed [DOMAINS];
  longint changes [DOMAINS] = '{0, 0, 0, 0, 0, 0};
  longint edges [DOMAINS] = '{0, 0, 0, 0, 0, 0};
  bit     counting = 1'b0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Read the gate from the tag that the netlist's copy appends to every register's name
  function automatic int domain_of(string path);
    if (contains(path, "@gate_engine")) return 0;
    if (contains(path, "@gate_weighting")) return 1;
    if (contains(path, "@gate_capture")) return 2;
    if (contains(path, "@gate_wrapper")) return 3;
    if (contains(path, "@gate_port")) return 4;
    if (contains(path, "@gate_none")) return 5;
    return -1;
  endfunction

endpackage

module register_use_watch (
  input logic CLK,
  input logic D,
  input logic DE,
  input logic SCD,
  input logic SCE,
  input logic Q
);

  import gate_use_counts::*;

  int   domain;
  logic next;

  initial begin
    domain = domain_of($sformatf("%m"));
    if (domain < 0) untagged++;
    else registers[domain]++;
  end

  // Note a clocked edge, and whether it changes the register
  always @(posedge CLK) begin
    if (counting && domain >= 0) begin
      next = SCE === 1'b1 ? SCD : (DE === 1'b1 ? D : Q);
      clocked[domain] = 1'b1;
      edges[domain]++;
      if (next !== Q) begin
        changed[domain] = 1'b1;
        changes[domain]++;
      end
    end
  end

endmodule

module gate_use_report;

  import gate_use_counts::*;

  longint cycles = 0;
  longint open [DOMAINS] = '{0, 0, 0, 0, 0, 0};
  longint working [DOMAINS] = '{0, 0, 0, 0, 0, 0};
  int     expected = -1;

  // Count from the first falling edge of clk after the reset is released
  always @(negedge mtse_tb.clk) begin
    if (counting) begin
      cycles++;
      for (int d = 0; d < DOMAINS; d++) begin
        if (clocked[d]) open[d]++;
        if (changed[d]) working[d]++;
        clocked[d] = 1'b0;
        changed[d] = 1'b0;
      end
    end else if (mtse_tb.rst_n === 1'b1) begin
      counting = 1'b1;
    end
  end

  // Report each gate, and fail where a register count or a cycle is missing
  final begin
    int found;
    bit bad;
    found = 0;
    bad = cycles == 0;
    if (!$value$plusargs("registers=%d", expected)) begin
      $display("gate use: no +registers= count of the netlist's registers given");
      bad = 1'b1;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      found += registers[d];
      if (registers[d] == 0) bad = 1'b1;
      $display("gate use: %-9s %5d registers, open in %6d of %0d clk cycles (%5.1f%%), some register changes in %6d (%5.1f%%), %5.1f%% of clocked edges change a register",
               NAMES[d], registers[d], open[d], cycles, 100.0 * open[d] / (cycles > 0 ? cycles : 1), working[d],
               100.0 * working[d] / (cycles > 0 ? cycles : 1), 100.0 * changes[d] / (edges[d] > 0 ? edges[d] : 1));
    end
    if (untagged != 0) begin
      $display("gate use: %0d registers carry no gate in their name", untagged);
      bad = 1'b1;
    end
    if (found != expected) begin
      $display("gate use: %0d registers watched, the netlist has %0d", found, expected);
      bad = 1'b1;
    end
    if (bad) $display("GATE USE FAIL");
    else $display("GATE USE REPORTED");
  end

endmodule

bind mtse_tb gate_use_report u_gate_use_report ();

bind sky130_fd_sc_hd__sdfxtp_1 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(1'b1), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sdfxtp_2 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(1'b1), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sdfxtp_4 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(1'b1), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sdfrtp_1 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(1'b1), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sdfrtp_2 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(1'b1), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sdfrtp_4 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(1'b1), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sdfstp_1 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(1'b1), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sdfstp_2 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(1'b1), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sdfstp_4 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(1'b1), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sedfxtp_1 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(DE), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sedfxtp_2 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(DE), .SCD(SCD), .SCE(SCE), .Q(Q));
bind sky130_fd_sc_hd__sedfxtp_4 register_use_watch u_register_use_watch (.CLK(CLK), .D(D), .DE(DE), .SCD(SCD), .SCE(SCE), .Q(Q));
