// Sample capture

module mtse_capture (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        run_start,
  input  logic        run_active,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  output logic        clock_enable,

  output logic        frame_ready,
  output logic [9:0]  frame_base,
  output logic [15:0] frame_sigma,

  output logic        ram0_p0_enable,
  output logic        ram0_p0_write,
  output logic [3:0]  ram0_p0_mask,
  output logic [8:0]  ram0_p0_addr,
  output logic [31:0] ram0_p0_wdata,
  input  logic [31:0] ram0_p0_rdata,

  output logic        ram1_p0_enable,
  output logic        ram1_p0_write,
  output logic [3:0]  ram1_p0_mask,
  output logic [7:0]  ram1_p0_addr,
  output logic [31:0] ram1_p0_wdata,
  input  logic [31:0] ram1_p0_rdata,

  input  logic        rd_request,
  input  logic [9:0]  rd_index,
  output logic        rd_grant,
  output logic [31:0] rd_data
);

  logic        port_valid;
  logic        port_first;
  logic [31:0] port_sample;

  logic [9:0]  pointer;
  logic [9:0]  write_index;
  logic        write_last;

  logic signed [7:0]  i_high;
  logic [7:0]         i_low;
  logic signed [7:0]  q_high;
  logic [7:0]         q_low;

  logic               square_valid;
  logic               square_first;
  logic               square_last;
  logic [1:0]         square_half;
  logic [14:0]        i_high_square;
  logic [15:0]        i_low_square;
  logic signed [15:0] i_cross;
  logic [14:0]        q_high_square;
  logic [15:0]        q_low_square;
  logic signed [15:0] q_cross;

  logic               power_valid;
  logic               power_first;
  logic               power_last;
  logic [1:0]         power_half;
  logic [17:0]        low_part [4];
  logic [17:0]        high_part [4];
  logic [17:0]        low_first_sum;
  logic [17:0]        low_first_carry;
  logic [17:0]        low_row_sum;
  logic [17:0]        low_row_carry;
  logic [17:0]        low_total;
  logic [17:0]        high_first_sum;
  logic [17:0]        high_first_carry;
  logic [17:0]        high_row_sum;
  logic [17:0]        high_row_carry;
  logic [16:0]        high_total;
  logic [17:0]        power_low;
  logic signed [16:0] power_high;

  logic [39:0] accumulator;
  logic [40:0] frame_accumulator;
  logic        have_previous;
  logic [39:0] half_sum;
  logic [39:0] accumulator_base;
  logic [40:0] frame_sum;
  logic [40:0] frame_base_sum;

  logic        total_valid;
  logic [40:0] total;
  logic [1:0]  total_base;

  logic [5:0]  leading_zeros;
  logic [15:0] sigma_next;

  logic [2:0]  read_select;

  // Sum and carry rows of three words
  function automatic logic [17:0] row_sum(input logic [17:0] first, input logic [17:0] second,
                                          input logic [17:0] third);
    row_sum = first ^ second ^ third;
  endfunction

  function automatic logic [17:0] row_carry(input logic [17:0] first, input logic [17:0] second,
                                            input logic [17:0] third);
    row_carry = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Sum of two words through a Kogge-Stone carry network
  function automatic logic [17:0] prefix_sum(input logic [17:0] left, input logic [17:0] right);
    logic [17:0] group_generate;
    logic [17:0] group_propagate;
    group_generate  = left & right;
    group_propagate = left ^ right;
    for (int distance = 1; distance < 18; distance = 2 * distance) begin
      for (int position = 17; position >= distance; position--) begin
        group_generate[position]  = group_generate[position]
                                  | (group_propagate[position] & group_generate[position - distance]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
      end
    end
    prefix_sum = left ^ right ^ {group_generate[16:0], 1'b0};
  endfunction

  // I^2 + Q^2 of a port word, for the checks below
  function automatic logic [31:0] sample_power(input logic [31:0] sample);
    sample_power = 32'($signed(sample[15:0]) * $signed(sample[15:0]))
                 + 32'($signed(sample[31:16]) * $signed(sample[31:16]));
  endfunction

  // Register the sample port, from the cycle of run_start on. The unit clock runs during reset,
  // so that the gated registers also see clock edges there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      port_first   <= 1'b0;
      clock_enable <= 1'b1;
    end else begin
      port_valid   <= smp_valid & (run_active | run_start);
      port_first   <= run_start;
      clock_enable <= (smp_valid & (run_active | run_start)) | run_start
                    | port_valid | port_first
                    | square_valid | square_first
                    | power_valid | power_first
                    | total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      port_sample <= {smp_q, smp_i};
    end
  end

  // Write the sample at the circular-buffer pointer
  assign write_index = port_first ? 10'd0 : pointer;
  assign write_last  = (write_index[7:0] == 8'hFF);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 10'd0;
    end else if (port_valid) begin
      if (write_index == 10'd767) begin
        pointer <= 10'd0;
      end else begin
        pointer <= write_index + 10'd1;
      end
    end else if (port_first) begin
      pointer <= 10'd0;
    end
  end

  // Let a write take the memory port ahead of the taper read
  assign rd_grant = ~port_valid;

  always_comb begin
    ram0_p0_enable = 1'b0;
    ram0_p0_write  = 1'b0;
    ram0_p0_addr   = rd_index[8:0];
    ram1_p0_enable = 1'b0;
    ram1_p0_write  = 1'b0;
    ram1_p0_addr   = rd_index[7:0];
    if (port_valid) begin
      if (write_index[9]) begin
        ram1_p0_enable = 1'b1;
        ram1_p0_write  = 1'b1;
        ram1_p0_addr   = write_index[7:0];
      end else begin
        ram0_p0_enable = 1'b1;
        ram0_p0_write  = 1'b1;
        ram0_p0_addr   = write_index[8:0];
      end
    end else if (rd_request) begin
      ram0_p0_enable = ~rd_index[9];
      ram1_p0_enable = rd_index[9];
    end
  end

  assign ram0_p0_mask  = 4'hF;
  assign ram0_p0_wdata = port_sample;
  assign ram1_p0_mask  = 4'hF;
  assign ram1_p0_wdata = port_sample;

  // Select the read data three cycles after the read
  always_ff @(posedge clk) begin
    read_select <= {read_select[1:0], rd_index[9]};
  end

  assign rd_data = read_select[2] ? ram1_p0_rdata : ram0_p0_rdata;

  // Square I and Q from their bytes. A part x = 256 h + l, with h signed and l unsigned, has
  // x^2 = 2^16 h^2 + l^2 + 2^9 h l, so no magnitude is needed.
  assign i_high = port_sample[15:8];
  assign i_low  = port_sample[7:0];
  assign q_high = port_sample[31:24];
  assign q_low  = port_sample[23:16];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
      square_half  <= 2'd0;
    end else begin
      square_valid <= port_valid;
      square_first <= port_first;
      square_last  <= write_last;
      square_half  <= write_index[9:8];
    end
  end

  // The stage registers have no enable: the unit clock opens only around a sample, and an enable
  // flop's setup would cost the power sum 0.4 ns.
  always_ff @(posedge gated_clk) begin
    i_high_square <= i_high * i_high;
    i_low_square  <= i_low * i_low;
    i_cross       <= i_high * $signed({1'b0, i_low});
    q_high_square <= q_high * q_high;
    q_low_square  <= q_low * q_low;
    q_cross       <= q_high * $signed({1'b0, q_low});
  end

  // Sum the low and high 16 bits of the parts of I^2 + Q^2 apart. The low half's carry (0 to 3) and
  // the high half, which can be as low as -3, meet again in the accumulator.
  assign low_part[0]  = {2'd0, i_low_square};
  assign low_part[1]  = {2'd0, q_low_square};
  assign low_part[2]  = {2'd0, i_cross[6:0], 9'd0};
  assign low_part[3]  = {2'd0, q_cross[6:0], 9'd0};
  assign high_part[0] = {3'd0, i_high_square};
  assign high_part[1] = {3'd0, q_high_square};
  assign high_part[2] = {{9{i_cross[15]}}, i_cross[15:7]};
  assign high_part[3] = {{9{q_cross[15]}}, q_cross[15:7]};

  // Add the parts as rows and a carry network of their own. Synthesis builds the plain sums as
  // ripple adders, which its estimate takes as fast enough and placement finds 3.8 ns short.
  assign low_first_sum    = row_sum(low_part[0], low_part[1], low_part[2]);
  assign low_first_carry  = row_carry(low_part[0], low_part[1], low_part[2]);
  assign low_row_sum      = row_sum(low_first_sum, low_first_carry, low_part[3]);
  assign low_row_carry    = row_carry(low_first_sum, low_first_carry, low_part[3]);
  assign low_total        = prefix_sum(low_row_sum, low_row_carry);
  assign high_first_sum   = row_sum(high_part[0], high_part[1], high_part[2]);
  assign high_first_carry = row_carry(high_part[0], high_part[1], high_part[2]);
  assign high_row_sum     = row_sum(high_first_sum, high_first_carry, high_part[3]);
  assign high_row_carry   = row_carry(high_first_sum, high_first_carry, high_part[3]);
  assign high_total       = 17'(prefix_sum(high_row_sum, high_row_carry));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_first <= 1'b0;
      power_last  <= 1'b0;
      power_half  <= 2'd0;
    end else begin
      power_valid <= square_valid;
      power_first <= square_first;
      power_last  <= square_last;
      power_half  <= square_half;
    end
  end

  always_ff @(posedge gated_clk) begin
    power_low  <= low_total;
    power_high <= high_total;
  end

  // Accumulate each 256-sample half, and the frame so far, and clear the sums at a run start
  assign accumulator_base = power_first ? 40'd0 : accumulator;
  assign half_sum         = accumulator_base + {{7{power_high[16]}}, power_high, 16'd0} + {22'd0, power_low};
  assign frame_base_sum   = power_first ? 41'd0 : frame_accumulator;
  assign frame_sum        = frame_base_sum + {{8{power_high[16]}}, power_high, 16'd0} + {23'd0, power_low};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator   <= 40'd0;
      have_previous <= 1'b0;
      total_valid   <= 1'b0;
    end else begin
      total_valid <= power_valid & power_last & have_previous;
      if (power_valid & power_last) begin
        accumulator   <= 40'd0;
        have_previous <= 1'b1;
      end else if (power_valid) begin
        accumulator <= half_sum;
        if (power_first) begin
          have_previous <= 1'b0;
        end
      end else if (power_first) begin
        accumulator   <= 40'd0;
        have_previous <= 1'b0;
      end
    end
  end

  // Keep the frame sum and the frame total without reset. At the end of a half the frame sum
  // restarts from that half, so that it holds the previous half and the current one.
  always_ff @(posedge gated_clk) begin
    if (power_valid & power_last) begin
      frame_accumulator <= {1'b0, half_sum};
      total             <= frame_sum;
      total_base        <= (power_half == 2'd0) ? 2'd2 : (power_half - 2'd1);
    end else if (power_valid) begin
      frame_accumulator <= frame_sum;
    end else if (power_first) begin
      frame_accumulator <= 41'd0;
    end
  end

  // Convert the frame total to the power format with t = -9
  always_comb begin
    leading_zeros = 6'd41;
    for (int position = 0; position <= 40; position++) begin
      if (total[position]) begin
        leading_zeros = 6'(40 - position);
      end
    end
  end

  always_comb begin
    if (total == 41'd0) begin
      sigma_next = 16'd0;
    end else begin
      sigma_next = {6'(6'd47 - leading_zeros), 10'((total << leading_zeros) >> 30)};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
      frame_base  <= 10'd0;
      frame_sigma <= 16'd0;
    end else begin
      frame_ready <= total_valid;
      if (total_valid) begin
        frame_base  <= {total_base, 8'd0};
        frame_sigma <= sigma_next;
      end
    end
  end

  // Each stage holds what the stage before it held one cycle earlier, so the unit clock must open
  // for every stage that has work
  capture_stages_in_step: assert property (
    @(posedge clk) disable iff (!rst_n)
    {square_valid, square_first, square_last, square_half, power_valid, power_first, power_last, power_half}
      == $past({port_valid, port_first, write_last, write_index[9:8],
                square_valid, square_first, square_last, square_half})
  );

  // The two halves of a valid power stage add up to I^2 + Q^2 of the sample that entered with it
  capture_power_in_step: assert property (
    @(posedge clk) disable iff (!rst_n)
    power_valid |-> ({{7{power_high[16]}}, power_high, 16'd0} + {22'd0, power_low})
                    == {8'd0, sample_power($past(port_sample, 2))}
  );

endmodule
