// FFT engine

module mtse_fft (
  input  logic        clk,
  input  logic        rst_n,

  // Load stream
  input  logic        load_start,
  input  logic        load_valid,
  input  logic [8:0]  load_index,
  input  logic [31:0] load_data,

  // Transform and unload
  input  logic        fft_start,
  output logic        fft_done,
  output logic [5:0]  block_exponent,
  input  logic        unload_start,
  output logic        unload_valid,
  output logic [8:0]  unload_bin0,
  output logic [31:0] unload_data0,
  output logic [8:0]  unload_bin1,
  output logic [31:0] unload_data1,
  output logic        unload_done,

  // Bank 0
  output logic        bank0_p0_enable,
  output logic        bank0_p0_write,
  output logic [3:0]  bank0_p0_mask,
  output logic [7:0]  bank0_p0_addr,
  output logic [31:0] bank0_p0_wdata,
  output logic        bank0_p1_enable,
  output logic [7:0]  bank0_p1_addr,
  input  logic [31:0] bank0_p1_rdata,

  // Bank 1
  output logic        bank1_p0_enable,
  output logic        bank1_p0_write,
  output logic [3:0]  bank1_p0_mask,
  output logic [7:0]  bank1_p0_addr,
  output logic [31:0] bank1_p0_wdata,
  output logic        bank1_p1_enable,
  output logic [7:0]  bank1_p1_addr,
  input  logic [31:0] bank1_p1_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN,
    UNLOAD
  } state_type;

  localparam logic [5:0] INITIAL_EXPONENT = 6'b111101;

  state_type   state;
  logic [7:0]  count;
  logic [7:0]  low_mask;
  logic [3:0]  twiddle_shift;
  logic [1:0]  shift;
  logic [5:0]  exponent;
  logic        beyond_quarter;
  logic        beyond_half;
  logic        pass_begin;
  logic [1:0]  next_shift;

  logic [8:0]  read_a;
  logic [8:0]  read_b;
  logic        read_parity;
  logic [7:0]  read_twiddle;
  logic        read_enable;
  logic [7:0]  read_address0;
  logic [7:0]  read_address1;
  logic        read_swap;
  logic [7:0]  twiddle_index;
  logic        butterfly_issued;
  logic        unload_issued;

  logic [2:0]  swap_delay;
  logic [7:0]  twiddle_delay1;
  logic [7:0]  twiddle_delay2;
  logic [6:0]  butterfly_pipe;
  logic [2:0]  unload_pipe;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [31:0] a_result;
  logic [31:0] b_result;

  logic [7:0]  write_count;
  logic [8:0]  write_a;
  logic [8:0]  write_b;
  logic        write_parity;
  logic        load_parity;
  logic [7:0]  load_word;
  logic        next_enable0;
  logic        next_enable1;
  logic [7:0]  next_address0;
  logic [7:0]  next_address1;
  logic [31:0] next_data0;
  logic [31:0] next_data1;
  logic        quarter_hit;
  logic        half_hit;
  logic        write_enable0;
  logic        write_enable1;
  logic [7:0]  unload_word;

  // True when a 16-bit value lies outside [-2^(bits-1), 2^(bits-1) - 1]
  function automatic logic outside(input logic [15:0] value, input int bits);
    logic [15:0] top;
    top = value >> (bits - 1);
    outside = (top != 16'd0) && (top != (16'hffff >> (bits - 1)));
  endfunction

  // Insert a zero at the pass's half position of a butterfly count
  function automatic logic [8:0] point_of(input logic [7:0] index, input logic [7:0] mask);
    point_of = ({index, 1'b0} & ~{mask, 1'b1}) | ({1'b0, index} & {1'b0, mask});
  endfunction

  // Sequence the passes and the unload
  assign pass_begin = (state == ISSUE) && (count == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      count         <= 8'd0;
      low_mask      <= 8'd0;
      twiddle_shift <= 4'd8;
      fft_done      <= 1'b0;
    end else begin
      fft_done <= 1'b0;
      case (state)
        IDLE: begin
          if (fft_start) begin
            state         <= ISSUE;
            low_mask      <= 8'd0;
            twiddle_shift <= 4'd8;
          end else if (unload_start) begin
            state <= UNLOAD;
          end
        end
        ISSUE: begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (count == 8'd7) begin
            count <= 8'd0;
            if (low_mask[7]) begin
              state    <= IDLE;
              fft_done <= 1'b1;
            end else begin
              state         <= ISSUE;
              low_mask      <= {low_mask[6:0], 1'b1};
              twiddle_shift <= twiddle_shift - 4'd1;
            end
          end else begin
            count <= count + 8'd1;
          end
        end
        default: begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Choose each pass's shift from the range of the values it will read
  always_comb begin
    if (beyond_half) begin
      next_shift = 2'd2;
    end else if (beyond_quarter) begin
      next_shift = 2'd1;
    end else begin
      next_shift = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && fft_start) begin
      exponent <= INITIAL_EXPONENT;
    end else if (pass_begin) begin
      shift    <= next_shift;
      exponent <= exponent + {4'd0, next_shift};
    end
  end

  assign block_exponent = exponent;

  // Track the range of every value written to the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beyond_quarter <= 1'b0;
      beyond_half    <= 1'b0;
    end else if (load_start || pass_begin) begin
      beyond_quarter <= 1'b0;
      beyond_half    <= 1'b0;
    end else begin
      beyond_quarter <= beyond_quarter | quarter_hit;
      beyond_half    <= beyond_half | half_hit;
    end
  end

  assign quarter_hit = (next_enable0 && (outside(next_data0[15:0], 14) || outside(next_data0[31:16], 14)))
                    || (next_enable1 && (outside(next_data1[15:0], 14) || outside(next_data1[31:16], 14)));
  assign half_hit    = (next_enable0 && (outside(next_data0[15:0], 15) || outside(next_data0[31:16], 15)))
                    || (next_enable1 && (outside(next_data1[15:0], 15) || outside(next_data1[31:16], 15)));

  // Address the butterfly: point a in bank parity(a), point b in the other
  assign read_a       = point_of(count, low_mask);
  assign read_b       = read_a | ({low_mask, 1'b1} & ~{1'b0, low_mask});
  assign read_parity  = ^read_a;
  assign read_twiddle = (count & low_mask) << twiddle_shift;

  // Present reads on port 1 of both banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable      <= 1'b0;
      butterfly_issued <= 1'b0;
      unload_issued    <= 1'b0;
      read_swap        <= 1'b0;
    end else begin
      read_enable      <= (state == ISSUE) || (state == UNLOAD);
      butterfly_issued <= (state == ISSUE);
      unload_issued    <= (state == UNLOAD);
      read_swap        <= (state == UNLOAD) ? ^count : read_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (state == UNLOAD) begin
      read_address0 <= count;
      read_address1 <= count;
    end else begin
      read_address0 <= read_parity ? read_b[8:1] : read_a[8:1];
      read_address1 <= read_parity ? read_a[8:1] : read_b[8:1];
    end
    twiddle_index <= read_twiddle;
  end

  assign bank0_p1_enable = read_enable;
  assign bank0_p1_addr   = read_address0;
  assign bank1_p1_enable = read_enable;
  assign bank1_p1_addr   = read_address1;

  // Follow each read to its data three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_pipe <= 7'd0;
      unload_pipe    <= 3'd0;
      swap_delay     <= 3'd0;
    end else begin
      butterfly_pipe <= {butterfly_pipe[5:0], butterfly_issued};
      unload_pipe    <= {unload_pipe[1:0], unload_issued};
      swap_delay     <= {swap_delay[1:0], read_swap};
    end
  end

  always_ff @(posedge clk) begin
    twiddle_delay1 <= twiddle_index;
    twiddle_delay2 <= twiddle_delay1;
  end

  // Register the read data: point a, or the even bin, first
  always_ff @(posedge clk) begin
    if (swap_delay[2]) begin
      operand_a <= bank1_p1_rdata;
      operand_b <= bank0_p1_rdata;
    end else begin
      operand_a <= bank0_p1_rdata;
      operand_b <= bank1_p1_rdata;
    end
  end

  mtse_twiddle u_twiddle (
    .clk    (clk),
    .index  (twiddle_delay2),
    .cosine (cosine),
    .sine   (sine)
  );

  mtse_butterfly u_butterfly (
    .clk      (clk),
    .shift    (shift),
    .a_data   (operand_a),
    .b_data   (operand_b),
    .cosine   (cosine),
    .sine     (sine),
    .a_result (a_result),
    .b_result (b_result)
  );

  // Count write-backs to recover each result's addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 8'd0;
    end else if (butterfly_pipe[6]) begin
      write_count <= write_count + 8'd1;
    end
  end

  assign write_a      = point_of(write_count, low_mask);
  assign write_b      = write_a | ({low_mask, 1'b1} & ~{1'b0, low_mask});
  assign write_parity = ^write_a;

  // Write load point bitrev(n) to bank parity(n) at word bitrev(n)[8:1]
  assign load_parity = ^load_index;
  assign load_word   = {load_index[0], load_index[1], load_index[2], load_index[3],
                        load_index[4], load_index[5], load_index[6], load_index[7]};

  // Select the next write on port 0 of both banks
  always_comb begin
    if (butterfly_pipe[6]) begin
      next_enable0  = 1'b1;
      next_enable1  = 1'b1;
      next_address0 = write_parity ? write_b[8:1] : write_a[8:1];
      next_address1 = write_parity ? write_a[8:1] : write_b[8:1];
      next_data0    = write_parity ? b_result : a_result;
      next_data1    = write_parity ? a_result : b_result;
    end else begin
      next_enable0  = load_valid && !load_parity;
      next_enable1  = load_valid && load_parity;
      next_address0 = load_word;
      next_address1 = load_word;
      next_data0    = load_data;
      next_data1    = load_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable0 <= 1'b0;
      write_enable1 <= 1'b0;
    end else begin
      write_enable0 <= next_enable0;
      write_enable1 <= next_enable1;
    end
  end

  always_ff @(posedge clk) begin
    bank0_p0_addr  <= next_address0;
    bank0_p0_wdata <= next_data0;
    bank1_p0_addr  <= next_address1;
    bank1_p0_wdata <= next_data1;
  end

  assign bank0_p0_enable = write_enable0;
  assign bank0_p0_write  = write_enable0;
  assign bank0_p0_mask   = 4'b1111;
  assign bank1_p0_enable = write_enable1;
  assign bank1_p0_write  = write_enable1;
  assign bank1_p0_mask   = 4'b1111;

  // Stream two bins per cycle, the even one first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_valid <= 1'b0;
      unload_word  <= 8'd0;
      unload_done  <= 1'b0;
    end else begin
      unload_valid <= unload_pipe[2];
      unload_done  <= unload_valid && (unload_word == 8'd255);
      if (unload_valid) begin
        unload_word <= unload_word + 8'd1;
      end
    end
  end

  assign unload_bin0  = {unload_word, 1'b0};
  assign unload_bin1  = {unload_word, 1'b1};
  assign unload_data0 = operand_a;
  assign unload_data1 = operand_b;

endmodule
