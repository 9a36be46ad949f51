// Spectrum output FIFO and port registers

module mtse_output #(
  parameter int POINTER_BITS = 2,
  parameter int LATE_RESULTS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic [8:0]  result_bin,
  input  logic [31:0] result_value,
  output logic        hold,
  output logic        empty,

  output logic        spec_valid,
  input  logic        spec_ready,
  output logic [8:0]  spec_bin,
  output logic [31:0] spec_value
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [8:0]              entry_bin   [DEPTH];
  logic [31:0]             entry_value [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    take;
  logic                    pop;

  // Refill the port registers when they are empty or being taken
  assign take = ~spec_valid | spec_ready;
  assign pop  = take & (count != '0);

  // Hold the weighting while the FIFO has room only for the results that still arrive after hold
  assign hold  = (count >= (POINTER_BITS + 1)'(DEPTH - LATE_RESULTS));
  assign empty = (count == '0) & ~spec_valid;

  // Check that the hold level leaves room for every late result
  always_ff @(posedge clk) begin
    if (rst_n & result_valid) begin
      never_written_full: assert (count != (POINTER_BITS + 1)'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      entry_bin[write_pointer]   <= result_bin;
      entry_value[write_pointer] <= result_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(result_valid) - (POINTER_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_valid <= 1'b0;
    end else if (take) begin
      spec_valid <= (count != '0);
    end
  end

  // Load the port data without a reset, so that spec_ready, which arrives late in the cycle, only
  // drives the registers' load enable. The data are defined whenever spec_valid is high.
  always_ff @(posedge clk) begin
    if (pop) begin
      spec_bin   <= entry_bin[read_pointer];
      spec_value <= entry_value[read_pointer];
    end
  end

endmodule
