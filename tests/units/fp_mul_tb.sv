// FP multiplier testbench
module fp_mul_tb #(
  parameter int B_BITS = 24,
  parameter int OUT_BITS = 24
);

  localparam int LATENCY = 2;
  localparam int LINE_BITS = 96;

  logic clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] product;
  logic [LINE_BITS-1:0] vectors [$];

  fp_mul #(
    .B_BITS(B_BITS),
    .OUT_BITS(OUT_BITS)
  ) dut (
    .clk(clk),
    .a(a),
    .b(b),
    .product(product)
  );

  function automatic logic [31:0] expected_product(logic [LINE_BITS-1:0] line_bits);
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
      path = $sformatf("tests/cases/units/fp_mul_%0d_%0d.hex", B_BITS, OUT_BITS);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "fp_mul: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("fp_mul B_BITS %0d OUT_BITS %0d: %0d vectors from %s", B_BITS, OUT_BITS, vectors.size(), path);

    // apply one vector a cycle and check it LATENCY cycles later
    errors = 0;
    clk = 0;
    for (int cycle = 0; cycle < vectors.size() + LATENCY; cycle++) begin
      if (cycle >= LATENCY) begin
        index = cycle - LATENCY;
        checked = vectors[index];
        if (product !== expected_product(checked)) begin
          errors++;
          if (errors <= 10) begin
            $display("fp_mul: vector %0d a %h b %h product %h expected %h", index, checked[64 +: 32],
                     checked[32 +: 32], product, expected_product(checked));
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

    $display("fp_mul B_BITS %0d OUT_BITS %0d: %0d of %0d vectors match", B_BITS, OUT_BITS,
             vectors.size() - errors, vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "fp_mul: FAIL");
    end
    $display("fp_mul: PASS");
    $finish;
  end

endmodule
