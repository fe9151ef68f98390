// Fixed point to FP32 testbench
module fixed_to_fp32_tb;

  localparam int LINE_BITS = 76;

  logic [39:0] value;
  logic nan;
  logic [31:0] result;
  logic [LINE_BITS-1:0] vectors [$];

  fixed_to_fp32 dut (
    .value(value),
    .nan(nan),
    .result(result)
  );

  function automatic logic [31:0] expected_result(logic [LINE_BITS-1:0] line_bits);
    return line_bits[0 +: 32];
  endfunction

  initial begin
    string path;
    string text;
    int file;
    int errors;
    logic [LINE_BITS-1:0] vector;
    logic [LINE_BITS-1:0] checked;

    // read one vector a line
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/units/fixed_to_fp32.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fixed_to_fp32: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("fixed_to_fp32: %0d vectors from %s", vectors.size(), path);

    // apply each vector and compare
    errors = 0;
    for (int index = 0; index < vectors.size(); index++) begin
      checked = vectors[index];
      value = checked[36 +: 40];
      nan = checked[32 +: 1];
      #1;
      if (result !== expected_result(checked)) begin
        errors++;
        if (errors <= 10) begin
          $display("fixed_to_fp32: vector %0d value %h nan %h result %h expected %h", index, value, nan,
                   result, expected_result(checked));
        end
      end
    end

    $display("fixed_to_fp32: %0d of %0d vectors match", vectors.size() - errors, vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "fixed_to_fp32: FAIL");
    end
    $display("fixed_to_fp32: PASS");
    $finish;
  end

endmodule
