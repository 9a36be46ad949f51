// Eigenspectrum power

module mtse_power (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       taper,
  input  logic             buffer,
  input  logic [5:0]       block_exponent,

  // Unload stream, an even bin and the odd bin after it
  input  logic             unload_valid,
  input  logic [8:0]       unload_bin0,
  input  logic [31:0]      unload_data0,
  input  logic [8:0]       unload_bin1,
  input  logic [31:0]      unload_data1,

  // Eigenspectrum memory writes on port 0
  output logic [3:0]       eigen_enable,
  output logic [3:0][3:0]  eigen_mask,
  output logic [3:0][8:0]  eigen_addr,
  output logic [3:0][31:0] eigen_wdata,
  output logic             done
);

  logic [1:0]  taper_select;
  logic        buffer_select;
  logic [7:0]  exponent_offset;
  logic [4:0]  valid_delay;
  logic [7:0]  write_count;
  logic [7:0]  pair_word [5];
  logic [15:0] even_value;
  logic [15:0] odd_value;
  logic [15:0] even_value_q;
  logic [15:0] odd_value_q;
  logic [3:0]  write_mask;
  logic [31:0] even_data;
  logic [31:0] odd_data;

  // Take the run's settings, with t = 2 e_b folded into the exponent offset of 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taper_select  <= 2'd0;
      buffer_select <= 1'b0;
    end else if (start) begin
      taper_select  <= taper;
      buffer_select <= buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      exponent_offset <= {block_exponent[5], block_exponent, 1'b0} + 8'd16;
    end
  end

  // Zero the squarers' inputs outside the unload stream. The unload data are the butterfly operands,
  // which change in every cycle of an FFT pass.
  assign even_data = unload_valid ? unload_data0 : 32'd0;
  assign odd_data  = unload_valid ? unload_data1 : 32'd0;

  mtse_power_bin u_even (
    .clk             (clk),
    .data            (even_data),
    .exponent_offset (exponent_offset),
    .value           (even_value)
  );

  mtse_power_bin u_odd (
    .clk             (clk),
    .data            (odd_data),
    .exponent_offset (exponent_offset),
    .value           (odd_value)
  );

  // Register the values once more before they fan out to both buffers' memories. The memories
  // stand in both side columns, and without this stage placement drew the conversion's last stage
  // towards them and missed the 10.85 ns clock on the wire.
  always_ff @(posedge clk) begin
    even_value_q <= even_value;
    odd_value_q  <= odd_value;
  end

  // Carry the pair's word address beside the conversion and transport stages
  always_ff @(posedge clk) begin
    pair_word[0] <= unload_bin0[8:1];
    for (int stage = 1; stage < 5; stage++) begin
      pair_word[stage] <= pair_word[stage - 1];
    end
  end

  // Count the writes and signal the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 5'd0;
      write_count <= 8'd0;
      done        <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[3:0], unload_valid};
      done        <= valid_delay[4] && (write_count == 8'd255);
      if (valid_delay[4]) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  // Write bin b to ram 2 buffer + b[0] at word 2 (b div 2) + k[1], in the half that k[0] selects
  assign write_mask = taper_select[0] ? 4'b1100 : 4'b0011;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      if (valid_delay[4] && pair == int'(buffer_select)) begin
        eigen_enable[2 * pair]     = 1'b1;
        eigen_mask[2 * pair]       = write_mask;
        eigen_addr[2 * pair]       = {pair_word[4], taper_select[1]};
        eigen_wdata[2 * pair]      = {even_value_q, even_value_q};
        eigen_enable[2 * pair + 1] = 1'b1;
        eigen_mask[2 * pair + 1]   = write_mask;
        eigen_addr[2 * pair + 1]   = {pair_word[4], taper_select[1]};
        eigen_wdata[2 * pair + 1]  = {odd_value_q, odd_value_q};
      end else begin
        eigen_enable[2 * pair]     = 1'b0;
        eigen_mask[2 * pair]       = 4'b0000;
        eigen_addr[2 * pair]       = 9'd0;
        eigen_wdata[2 * pair]      = 32'd0;
        eigen_enable[2 * pair + 1] = 1'b0;
        eigen_mask[2 * pair + 1]   = 4'b0000;
        eigen_addr[2 * pair + 1]   = 9'd0;
        eigen_wdata[2 * pair + 1]  = 32'd0;
      end
    end
  end

  // Each write follows its bin pair by five cycles, at that pair's word, once five cycles have
  // passed since reset
  power_writes_in_step: assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5))
      |-> ((|eigen_enable) == $past(unload_valid, 5))
          && (!(|eigen_enable)
              || ((eigen_addr[0] | eigen_addr[2]) == {$past(unload_bin0[8:1], 5), taper_select[1]}
                  && (eigen_addr[1] | eigen_addr[3]) == {$past(unload_bin1[8:1], 5), taper_select[1]}))
  );

endmodule
