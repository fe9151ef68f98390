// FP32 adder testbench
module fp32_add_tb;

  localparam int LATENCY = 2;
  localparam int LINE_BITS = 96;

  logic clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [LINE_BITS-1:0] vectors [$];

  fp32_add dut (
    .clk(clk),
    .a(a),
    .b(b),
    .sum(sum)
  );

  function automatic logic [31:0] expected_sum(logic [LINE_BITS-1:0] line_bits);
    return line_bits[0 +: 32];
  endfunction

  initial begin
    string path;
    string text;
    int file;
    int errors;
    logic [LINE_BITS-1:0] vector;
    logic [LINE_BITS-1:0] checked;
    int index;

    // read one vector a line
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/units/fp32_add.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fp32_add: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("fp32_add: %0d vectors from %s", vectors.size(), path);

    // apply one vector a cycle and check it LATENCY cycles later
    errors = 0;
    clk = 0;
    for (int cycle = 0; cycle < vectors.size() + LATENCY; cycle++) begin
      if (cycle >= LATENCY) begin
        index = cycle - LATENCY;
        checked = vectors[index];
        if (sum !== expected_sum(checked)) begin
          errors++;
          if (errors <= 10) begin
            $display("fp32_add: vector %0d a %h b %h sum %h expected %h", index, checked[64 +: 32],
                     checked[32 +: 32], sum, expected_sum(checked));
          end
        end
      end
      if (cycle < vectors.size()) begin
        vector = vectors[cycle];
        a = vector[64 +: 32];
        b = vector[32 +: 32];
      end
      #5 clk = 1;
      #5 clk = 0;
    end

    $display("fp32_add: %0d of %0d vectors match", vectors.size() - errors, vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "fp32_add: FAIL");
    end
    $display("fp32_add: PASS");
    $finish;
  end

endmodule
