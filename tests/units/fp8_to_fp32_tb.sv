// FP8 to FP32 conversion testbench
module fp8_to_fp32_tb;

  localparam int LINE_BITS = 40;

  logic [7:0] a;
  logic [31:0] y;
  logic [LINE_BITS-1:0] vectors [$];

  fp8_to_fp32 dut (
    .a(a),
    .y(y)
  );

  function automatic logic [31:0] expected_y(logic [LINE_BITS-1:0] line_bits);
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
      path = "tests/cases/units/fp8_to_fp32.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fp8_to_fp32: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("fp8_to_fp32: %0d vectors from %s", vectors.size(), path);

    // apply each vector and compare
    errors = 0;
    for (int index = 0; index < vectors.size(); index++) begin
      checked = vectors[index];
      a = checked[32 +: 8];
      #1;
      if (y !== expected_y(checked)) begin
        errors++;
        if (errors <= 10) begin
          $display("fp8_to_fp32: vector %0d a %h y %h expected %h", index, a, y, expected_y(checked));
        end
      end
    end

    $display("fp8_to_fp32: %0d of %0d vectors match", vectors.size() - errors, vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "fp8_to_fp32: FAIL");
    end
    $display("fp8_to_fp32: PASS");
    $finish;
  end

endmodule
