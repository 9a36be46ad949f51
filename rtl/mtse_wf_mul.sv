// Working-float multiplier

module mtse_wf_mul #(
  parameter bit SQUARE = 1'b0
) (
  input  logic        clk,
  input  logic [15:0] a_mantissa,
  input  logic [9:0]  a_exponent,
  input  logic [15:0] b_mantissa,
  input  logic [9:0]  b_exponent,
  output logic [15:0] product_mantissa,
  output logic [9:0]  product_exponent
);

  localparam logic signed [10:0] EXPONENT_MIN = -11'sd512;
  localparam logic signed [10:0] EXPONENT_MAX = 11'sd511;
  localparam int LEVELS = 6;

  logic        [18:0] multiplier;
  logic        [2:0]  triple;
  logic        [16:0] magnitude;
  logic        [16:0] pattern;
  logic        [15:0] corrections;
  logic        [31:0] tree [LEVELS + 1][16];

  logic        [31:0] tree_sum;
  logic        [31:0] tree_carry;
  logic        [15:0] low_generate_0;
  logic        [15:0] low_propagate_0;
  (* keep *)
  logic        [7:0]  low_generate_1;
  (* keep *)
  logic        [7:0]  low_propagate_1;
  (* keep *)
  logic        [3:0]  low_generate_2;
  (* keep *)
  logic        [3:0]  low_propagate_2;
  (* keep *)
  logic        [1:0]  low_generate_3;

  logic        [16:0] sum_row;
  logic        [16:0] carry_row;
  logic               carry_in;
  logic signed [10:0] exponent_sum;
  logic               product_zero;

  logic        [15:0] generate_bits;
  logic        [16:0] propagate_bits;
  (* keep *)
  logic        [15:0] group_generate_1;
  (* keep *)
  logic        [15:0] group_propagate_1;
  (* keep *)
  logic        [15:0] group_generate_2;
  (* keep *)
  logic        [15:0] group_propagate_2;
  (* keep *)
  logic        [15:0] group_generate_3;
  (* keep *)
  logic        [15:0] group_propagate_3;
  (* keep *)
  logic        [15:0] group_generate_4;
  logic        [16:0] product;

  logic signed [10:0] exponent_carry;
  logic               high_zero;
  logic               high_ones;
  logic        [9:0]  high_exponent;
  logic               low_zero;
  logic               low_ones;
  logic        [9:0]  low_exponent;

  // Count the rows left after a number of levels of 3:2 compression
  function automatic int rows_after(input int levels);
    rows_after = SQUARE ? 16 : 9;
    for (int level = 0; level < levels; level++) begin
      rows_after = rows_after - rows_after / 3;
    end
  endfunction

  // Compress three rows into a sum row and a carry row. Every row and the product are taken
  // modulo 2^32, which holds the product exactly.
  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum      = x ^ y ^ z;
    carry    = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {carry, sum};
  endfunction

  // Combine each group of a Sklansky prefix level with the group below it
  function automatic logic [15:0] prefix_generate(input int level, input logic [15:0] propagate,
                                                  input logic [15:0] generate_in);
    prefix_generate = generate_in;
    for (int position = 0; position < 16; position++) begin
      if (position[level]) begin
        prefix_generate[position] = generate_in[position] |
            (propagate[position] & generate_in[((position >> level) << level) - 1]);
      end
    end
  endfunction

  function automatic logic [15:0] prefix_propagate(input int level, input logic [15:0] propagate);
    prefix_propagate = propagate;
    for (int position = 0; position < 16; position++) begin
      if (position[level]) begin
        prefix_propagate[position] = propagate[position] & propagate[((position >> level) << level) - 1];
      end
    end
  endfunction

  // Combine neighbouring groups in pairs, halving their number
  function automatic logic [7:0] pair_generate(input logic [15:0] propagate, input logic [15:0] generate_in);
    for (int group = 0; group < 8; group++) begin
      pair_generate[group] = generate_in[2 * group + 1] | (propagate[2 * group + 1] & generate_in[2 * group]);
    end
  endfunction

  function automatic logic [7:0] pair_propagate(input logic [15:0] propagate);
    for (int group = 0; group < 8; group++) begin
      pair_propagate[group] = propagate[2 * group + 1] & propagate[2 * group];
    end
  endfunction

  // Form the rows. A product takes the multiplier in radix-4 digits from -2 to 2: a negative row
  // is its complement with a one added at its lowest bit in row 8, and the sign extensions of all
  // rows fold into constant bits of row 0. A square (b equal to a) takes each cross product once,
  // doubled: row i holds a[i] at bit 2i and a[i] a[j] at bit i + j + 1 for every j above i.
  always_comb begin
    multiplier  = {2'b00, b_mantissa, 1'b0};
    corrections = 16'd0;
    for (int row = 0; row < 16; row++) begin
      tree[0][row] = 32'd0;
    end
    if (SQUARE) begin
      for (int row = 0; row < 16; row++) begin
        tree[0][row] = a_mantissa[row] ? ((({16'd0, a_mantissa} >> (row + 1)) << (2 * row + 2)) | (32'd1 << (2 * row)))
                                       : 32'd0;
      end
    end else begin
      for (int digit = 0; digit < 8; digit++) begin
        triple    = multiplier[2 * digit +: 3];
        magnitude = 17'd0;
        if (triple[1] ^ triple[0]) begin
          magnitude = {1'b0, a_mantissa};
        end else if (triple == 3'b100 || triple == 3'b011) begin
          magnitude = {a_mantissa, 1'b0};
        end
        pattern = magnitude ^ {17{triple[2]}};
        corrections[2 * digit] = triple[2];
        if (digit == 0) begin
          tree[0][0] = {12'b0101_0101_0101, ~triple[2], triple[2], triple[2], pattern};
        end else begin
          tree[0][digit] = 32'({~triple[2], pattern}) << (2 * digit);
        end
      end
      tree[0][8] = {b_mantissa[15] ? a_mantissa : 16'd0, corrections};
    end

    // Reduce the rows to two, three at a time, passing the leftover rows down
    for (int level = 0; level < LEVELS; level++) begin
      for (int row = 0; row < 16; row++) begin
        tree[level + 1][row] = 32'd0;
      end
      for (int group = 0; group < rows_after(level) / 3; group++) begin
        {tree[level + 1][2 * group + 1], tree[level + 1][2 * group]} =
            compress(tree[level][3 * group], tree[level][3 * group + 1], tree[level][3 * group + 2]);
      end
      for (int row = 3 * (rows_after(level) / 3); row < rows_after(level); row++) begin
        tree[level + 1][row - rows_after(level) / 3] = tree[level][row];
      end
    end
  end

  // Bits 14 to 0 of the product only carry into bit 15, so take that carry here by a tree of
  // kept levels; bit 15 is padded to pass the groups below it
  assign tree_sum        = tree[LEVELS][0];
  assign tree_carry      = tree[LEVELS][1];
  assign low_generate_0  = {1'b0, tree_sum[14:0] & tree_carry[14:0]};
  assign low_propagate_0 = {1'b1, tree_sum[14:0] ^ tree_carry[14:0]};

  assign low_generate_1  = pair_generate(low_propagate_0, low_generate_0);
  assign low_propagate_1 = pair_propagate(low_propagate_0);
  assign low_generate_2  = 4'(pair_generate({8'd0, low_propagate_1}, {8'd0, low_generate_1}));
  assign low_propagate_2 = 4'(pair_propagate({8'd0, low_propagate_1}));
  assign low_generate_3  = 2'(pair_generate({12'd0, low_propagate_2}, {12'd0, low_generate_2}));

  // Keep the upper product bits in carry-save form with the carry into them, and the exponent sum
  // in 11 bits
  always_ff @(posedge clk) begin
    sum_row      <= tree_sum[31:15];
    carry_row    <= tree_carry[31:15];
    carry_in     <= low_generate_3[1] | (low_propagate_2[3] & low_propagate_2[2] & low_generate_3[0]);
    exponent_sum <= $signed({a_exponent[9], a_exponent}) + $signed({b_exponent[9], b_exponent});
    product_zero <= (a_mantissa == 16'd0) | (b_mantissa == 16'd0);
  end

  // Add the upper rows and the carry by parallel prefix, keeping every level. Written as a plain
  // sum, or as prefix logic without the keeps, the adder was folded into a slow chain that filled
  // the cycle at synthesis and missed it after placement.
  assign generate_bits  = {sum_row[15:1] & carry_row[15:1],
                           (sum_row[0] & carry_row[0]) | ((sum_row[0] ^ carry_row[0]) & carry_in)};
  assign propagate_bits = sum_row ^ carry_row;

  assign group_generate_1  = prefix_generate(0, propagate_bits[15:0], generate_bits);
  assign group_propagate_1 = prefix_propagate(0, propagate_bits[15:0]);
  assign group_generate_2  = prefix_generate(1, group_propagate_1, group_generate_1);
  assign group_propagate_2 = prefix_propagate(1, group_propagate_1);
  assign group_generate_3  = prefix_generate(2, group_propagate_2, group_generate_2);
  assign group_propagate_3 = prefix_propagate(2, group_propagate_2);
  assign group_generate_4  = prefix_generate(3, group_propagate_3, group_generate_3);

  assign product = propagate_bits ^ {group_generate_4, carry_in};

  // Settle the flush, saturation and exponent of both normalizations while the rows add. The sum
  // of two exponents plus the carry stays within -1024 to 1023, so 11 bits hold it.
  assign exponent_carry = exponent_sum + 11'sd1;
  assign high_zero      = product_zero | (exponent_carry < EXPONENT_MIN);
  assign high_ones      = ~high_zero & (exponent_carry > EXPONENT_MAX);
  assign low_zero       = product_zero | (exponent_sum < EXPONENT_MIN);
  assign low_ones       = ~low_zero & (exponent_sum > EXPONENT_MAX);

  always_comb begin
    if (high_zero) begin
      high_exponent = 10'd0;
    end else if (high_ones) begin
      high_exponent = 10'd511;
    end else begin
      high_exponent = exponent_carry[9:0];
    end
    if (low_zero) begin
      low_exponent = 10'd0;
    end else if (low_ones) begin
      low_exponent = 10'd511;
    end else begin
      low_exponent = exponent_sum[9:0];
    end
  end

  // Normalize by the top bit, then flush or saturate
  always_ff @(posedge clk) begin
    if (product[16]) begin
      product_mantissa <= (product[16:1] | {16{high_ones}}) & ~{16{high_zero}};
      product_exponent <= high_exponent;
    end else begin
      product_mantissa <= (product[15:0] | {16{low_ones}}) & ~{16{low_zero}};
      product_exponent <= low_exponent;
    end
  end

endmodule
