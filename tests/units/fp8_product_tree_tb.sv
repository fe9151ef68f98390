// FP8 product tree testbench
module fp8_product_tree_tb #(
  parameter int TERMS = 8
);

  localparam int LINE_BITS = 16 * TERMS + 44;

  logic [8*TERMS-1:0] a;
  logic [8*TERMS-1:0] b;
  logic signed [39:0] sum;
  logic               nan;
  logic [LINE_BITS-1:0] vectors [$];

  fp8_product_tree #(
    .TERMS(TERMS)
  ) dut (
    .a(a),
    .b(b),
    .sum(sum),
    .nan(nan)
  );

  initial begin
    string path;
    string text;
    int file;
    int errors;
    logic [LINE_BITS-1:0] vector;
    logic [39:0] expected_sum;
    logic expected_nan;
    logic [LINE_BITS-1:0] checked;

    // read one vector a line
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/units/fp8_product_tree_%0d.hex", TERMS);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fp8_product_tree: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("fp8_product_tree TERMS %0d: %0d vectors from %s", TERMS, vectors.size(), path);

    // apply each vector and compare, skipping the sum of a NaN result, which is undefined
    errors = 0;
    for (int index = 0; index < vectors.size(); index++) begin
      checked = vectors[index];
      a = checked[8*TERMS+44 +: 8*TERMS];
      b = checked[44 +: 8*TERMS];
      expected_sum = checked[4 +: 40];
      expected_nan = checked[0];
      #1;
      if (nan !== expected_nan || (!expected_nan && sum !== expected_sum)) begin
        errors++;
        if (errors <= 10) begin
          $display("fp8_product_tree: vector %0d a %h b %h sum %h nan %b expected %h %b", index, a, b, sum,
                   nan, expected_sum, expected_nan);
        end
      end
    end

    $display("fp8_product_tree TERMS %0d: %0d of %0d vectors match", TERMS, vectors.size() - errors,
             vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "fp8_product_tree: FAIL");
    end
    $display("fp8_product_tree: PASS");
    $finish;
  end

endmodule
