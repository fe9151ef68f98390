// FP32 compare testbench
module fp32_greater_tb;

  localparam int LINE_BITS = 68;

  logic [31:0] a;
  logic [31:0] b;
  logic greater;
  logic [LINE_BITS-1:0] vectors [$];

  fp32_greater dut (
    .a(a),
    .b(b),
    .greater(greater)
  );

  function automatic logic expected_greater(logic [LINE_BITS-1:0] line_bits);
    return line_bits[0 +: 1];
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
      path = "tests/cases/units/fp32_greater.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fp32_greater: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("fp32_greater: %0d vectors from %s", vectors.size(), path);

    // apply each vector and compare
    errors = 0;
    for (int index = 0; index < vectors.size(); index++) begin
      checked = vectors[index];
      a = checked[36 +: 32];
      b = checked[4 +: 32];
      #1;
      if (greater !== expected_greater(checked)) begin
        errors++;
        if (errors <= 10) begin
          $display("fp32_greater: vector %0d a %h b %h greater %h expected %h", index, a, b, greater,
                   expected_greater(checked));
        end
      end
    end

    $display("fp32_greater: %0d of %0d vectors match", vectors.size() - errors, vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "fp32_greater: FAIL");
    end
    $display("fp32_greater: PASS");
    $finish;
  end

endmodule
