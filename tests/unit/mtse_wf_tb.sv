// Working-float operator testbench

module mtse_wf_tb;

  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;

  logic [77:0] multiply_vectors [MAX_VECTORS];
  logic [51:0] square_vectors   [MAX_VECTORS];
  logic [79:0] add_vectors      [MAX_VECTORS];
  logic [51:0] recip_vectors    [MAX_VECTORS];
  logic [83:0] leak_vectors     [MAX_VECTORS];

  logic [15:0] multiply_a_mantissa;
  logic [9:0]  multiply_a_exponent;
  logic [15:0] multiply_b_mantissa;
  logic [9:0]  multiply_b_exponent;
  logic [15:0] product_mantissa;
  logic [9:0]  product_exponent;

  logic [15:0] square_a_mantissa;
  logic [9:0]  square_a_exponent;
  logic [15:0] square_mantissa;
  logic [9:0]  square_exponent;

  logic [15:0] add_a_mantissa;
  logic [9:0]  add_a_exponent;
  logic [15:0] add_b_mantissa;
  logic [9:0]  add_b_exponent;
  logic        add_halve;
  logic [15:0] sum_mantissa;
  logic [9:0]  sum_exponent;

  logic [15:0] recip_mantissa;
  logic [9:0]  recip_exponent;
  logic [15:0] reciprocal_mantissa;
  logic [9:0]  reciprocal_exponent;

  logic [31:0] leak;
  logic [15:0] lambda_mantissa;
  logic [9:0]  lambda_exponent;
  logic [15:0] mu_mantissa;
  logic [9:0]  mu_exponent;

  int vector_count;
  int errors;
  string vector_dir;

  mtse_wf_mul u_multiply (
    .clk              (clk),
    .a_mantissa       (multiply_a_mantissa),
    .a_exponent       (multiply_a_exponent),
    .b_mantissa       (multiply_b_mantissa),
    .b_exponent       (multiply_b_exponent),
    .product_mantissa (product_mantissa),
    .product_exponent (product_exponent)
  );

  mtse_wf_mul #(
    .SQUARE (1'b1)
  ) u_square (
    .clk              (clk),
    .a_mantissa       (square_a_mantissa),
    .a_exponent       (square_a_exponent),
    .b_mantissa       (square_a_mantissa),
    .b_exponent       (square_a_exponent),
    .product_mantissa (square_mantissa),
    .product_exponent (square_exponent)
  );

  mtse_wf_add u_add (
    .clk          (clk),
    .a_mantissa   (add_a_mantissa),
    .a_exponent   (add_a_exponent),
    .b_mantissa   (add_b_mantissa),
    .b_exponent   (add_b_exponent),
    .halve        (add_halve),
    .sum_mantissa (sum_mantissa),
    .sum_exponent (sum_exponent)
  );

  mtse_wf_recip u_recip (
    .clk                 (clk),
    .operand_mantissa    (recip_mantissa),
    .operand_exponent    (recip_exponent),
    .reciprocal_mantissa (reciprocal_mantissa),
    .reciprocal_exponent (reciprocal_exponent)
  );

  mtse_leak_decode u_leak (
    .clk             (clk),
    .leak            (leak),
    .lambda_mantissa (lambda_mantissa),
    .lambda_exponent (lambda_exponent),
    .mu_mantissa     (mu_mantissa),
    .mu_exponent     (mu_exponent)
  );

  always #5 clk = ~clk;

  // Compare one result against its vector
  task automatic check(input string name, input int index, input logic [25:0] actual, input logic [25:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s vector %0d: got m=%h e=%0d, expected m=%h e=%0d", name, index,
                 actual[25:10], $signed(actual[9:0]), expected[25:10], $signed(expected[9:0]));
      end
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/unit/vectors";
    end
    if (!$value$plusargs("count=%d", vector_count)) begin
      vector_count = 0;
    end
    if (vector_count <= 0 || vector_count > MAX_VECTORS) begin
      $display("BENCH FAIL: no vector count given (+count=N)");
      $fatal(1);
    end
    $readmemh({vector_dir, "/multiply.hex"}, multiply_vectors, 0, vector_count - 1);
    $readmemh({vector_dir, "/square.hex"}, square_vectors, 0, vector_count - 1);
    $readmemh({vector_dir, "/add.hex"}, add_vectors, 0, vector_count - 1);
    $readmemh({vector_dir, "/recip.hex"}, recip_vectors, 0, vector_count - 1);
    $readmemh({vector_dir, "/leak.hex"}, leak_vectors, 0, vector_count - 1);
    if ($isunknown(multiply_vectors[vector_count - 1]) || $isunknown(square_vectors[vector_count - 1]) ||
        $isunknown(add_vectors[vector_count - 1]) ||
        $isunknown(recip_vectors[vector_count - 1]) || $isunknown(leak_vectors[vector_count - 1])) begin
      $display("BENCH FAIL: vector files in %s are missing or short", vector_dir);
      $fatal(1);
    end
    $display("operator bench: %0d vectors per operator from %s", vector_count, vector_dir);

    for (int index = 0; index < vector_count + 8; index++) begin
      // Present vector index
      if (index < vector_count) begin
        {multiply_a_mantissa, multiply_a_exponent, multiply_b_mantissa, multiply_b_exponent} = multiply_vectors[index][77:26];
        {square_a_mantissa, square_a_exponent} = square_vectors[index][51:26];
        {add_halve, add_a_mantissa, add_a_exponent, add_b_mantissa, add_b_exponent} = add_vectors[index][78:26];
        {recip_mantissa, recip_exponent} = recip_vectors[index][51:26];
        leak = leak_vectors[index][83:52];
      end
      @(posedge clk);
      #1;
      // Check the results that have come out of each pipeline
      if (index >= 1 && index - 1 < vector_count) begin
        check("multiply", index - 1, {product_mantissa, product_exponent}, multiply_vectors[index - 1][25:0]);
        check("square", index - 1, {square_mantissa, square_exponent}, square_vectors[index - 1][25:0]);
        check(add_vectors[index - 1][78] ? "half" : "add", index - 1, {sum_mantissa, sum_exponent},
              add_vectors[index - 1][25:0]);
      end
      if (index >= 2 && index - 2 < vector_count) begin
        check("lambda", index - 2, {lambda_mantissa, lambda_exponent}, leak_vectors[index - 2][51:26]);
        check("mu", index - 2, {mu_mantissa, mu_exponent}, leak_vectors[index - 2][25:0]);
      end
      if (index >= 6 && index - 6 < vector_count) begin
        check("recip", index - 6, {reciprocal_mantissa, reciprocal_exponent}, recip_vectors[index - 6][25:0]);
      end
      if (index % 16384 == 0) begin
        $display("operator bench: %0d vectors checked, %0d errors", index, errors);
      end
    end

    if (errors == 0) begin
      $display("operator bench: all %0d vectors of six results exact", vector_count);
      $display("BENCH PASS");
    end else begin
      $display("operator bench: %0d mismatches", errors);
      $display("BENCH FAIL");
      $error("operator mismatches");
    end
    $finish;
  end

endmodule
