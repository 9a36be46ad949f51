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

  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;

  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic [1:0]  square_half;
  logic [15:0] i_high_high;
  logic [15:0] i_high_low;
  logic [15:0] i_low_low;
  logic [15:0] q_high_high;
  logic [15:0] q_high_low;
  logic [15:0] q_low_low;

  logic        power_valid;
  logic        power_first;
  logic        power_last;
  logic [1:0]  power_half;
  logic [31:0] power;

  logic [39:0] accumulator;
  logic [39:0] previous_sum;
  logic        have_previous;
  logic [39:0] half_sum;
  logic [39:0] accumulator_base;

  logic        total_valid;
  logic [40:0] total;
  logic [1:0]  total_base;

  logic [5:0]  leading_zeros;
  logic [15:0] sigma_next;

  logic [2:0]  read_select;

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

  // Square I and Q as three 8-bit products of the magnitude each
  assign magnitude_i = port_sample[15] ? (16'd0 - port_sample[15:0]) : port_sample[15:0];
  assign magnitude_q = port_sample[31] ? (16'd0 - port_sample[31:16]) : port_sample[31:16];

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

  always_ff @(posedge gated_clk) begin
    if (port_valid) begin
      i_high_high <= magnitude_i[15:8] * magnitude_i[15:8];
      i_high_low  <= magnitude_i[15:8] * magnitude_i[7:0];
      i_low_low   <= magnitude_i[7:0] * magnitude_i[7:0];
      q_high_high <= magnitude_q[15:8] * magnitude_q[15:8];
      q_high_low  <= magnitude_q[15:8] * magnitude_q[7:0];
      q_low_low   <= magnitude_q[7:0] * magnitude_q[7:0];
    end
  end

  // Add the partial products into I^2 + Q^2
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
    if (square_valid) begin
      power <= {i_high_high, 16'd0} + {7'd0, i_high_low, 9'd0} + {16'd0, i_low_low}
             + {q_high_high, 16'd0} + {7'd0, q_high_low, 9'd0} + {16'd0, q_low_low};
    end
  end

  // Accumulate each 256-sample half and clear the sums at a run start
  assign accumulator_base = power_first ? 40'd0 : accumulator;
  assign half_sum         = accumulator_base + {8'd0, power};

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

  // Keep the finished half and the frame total without reset
  always_ff @(posedge gated_clk) begin
    if (power_valid & power_last) begin
      previous_sum <= half_sum;
      total        <= {1'b0, previous_sum} + {1'b0, half_sum};
      total_base   <= (power_half == 2'd0) ? 2'd2 : (power_half - 2'd1);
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

endmodule
