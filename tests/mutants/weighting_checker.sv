// Weighting mutant checker

module weighting_checker (
  input  logic       pipeline_clk,
  input  logic       rst_n,
  input  logic       setup_active,
  input  logic       running,
  input  logic [4:0] slot,
  input  logic [9:0] lead_group_base,
  input  logic [9:0] lead_position_base,
  input  logic [9:0] descriptor_bin [6]
);

  logic [9:0] mutant_bin [6];
  logic [4:0] mutant_slot;
  logic       first = 1'b1;
  logic       reset_seen = 1'b0;

  // Rebuild descriptor_bin with setup_active stuck at 0 (mutant 95)
  always_ff @(posedge pipeline_clk) begin
    if (running & slot[4]) begin
      mutant_bin[0] <= lead_group_base + lead_position_base;
      for (int index = 1; index < 6; index++) begin
        mutant_bin[index] <= mutant_bin[index - 1];
      end
    end
  end

  // Rebuild slot without its reset (mutant 107)
  always_ff @(posedge pipeline_clk) begin
    mutant_slot <= running ? {mutant_slot[3:0], mutant_slot[4]} : 5'b00001;
  end

  always_ff @(posedge pipeline_clk) begin
    first      <= 1'b0;
    reset_seen <= reset_seen | !rst_n;
  end

  // Start in reset, with both copies of descriptor_bin at one unknown value
  always_comb begin
    if (first) begin
      assume (!rst_n);
      for (int index = 0; index < 6; index++) begin
        assume (mutant_bin[index] == descriptor_bin[index]);
      end
    end
  end

  // Check the invariant and both copies
  always_comb begin
    assert (!(setup_active && running));
    for (int index = 0; index < 6; index++) begin
      assert (mutant_bin[index] == descriptor_bin[index]);
    end
    if (reset_seen && rst_n) begin
      assert (mutant_slot == slot);
    end
  end

endmodule

bind mtse_weighting weighting_checker u_checker (
  .pipeline_clk       (pipeline_clk),
  .rst_n              (rst_n),
  .setup_active       (setup_active),
  .running            (running),
  .slot               (slot),
  .lead_group_base    (lead_group_base),
  .lead_position_base (lead_position_base),
  .descriptor_bin     (descriptor_bin)
);
