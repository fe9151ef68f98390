// Reciprocal testbench
module recip_unit_tb;

  localparam int LATENCY = 2;
  localparam int LINE_BITS = 64;

  logic clk;
  logic [31:0] l;
  logic [31:0] r;
  logic [LINE_BITS-1:0] vectors [$];

  recip_unit dut (
    .clk(clk),
    .l(l),
    .r(r)
  );

  function automatic logic [31:0] expected_r(logic [LINE_BITS-1:0] line_bits);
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
      path = "tests/cases/units/recip_unit.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "recip_unit: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("recip_unit: %0d vectors from %s", vectors.size(), path);

    // apply one vector a cycle and check it LATENCY cycles later
    errors = 0;
    clk = 0;
    for (int cycle = 0; cycle < vectors.size() + LATENCY; cycle++) begin
      if (cycle >= LATENCY) begin
        index = cycle - LATENCY;
        checked = vectors[index];
        if (r !== expected_r(checked)) begin
          errors++;
          if (errors <= 10) begin
            $display("recip_unit: vector %0d l %h r %h expected %h", index, checked[32 +: 32], r,
                     expected_r(checked));
          end
        end
      end
      if (cycle < vectors.size()) begin
        vector = vectors[cycle];
        l = vector[32 +: 32];
      end
      #5 clk = 1;
      #5 clk = 0;
    end

    $display("recip_unit: %0d of %0d vectors match", vectors.size() - errors, vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "recip_unit: FAIL");
    end
    $display("recip_unit: PASS");
    $finish;
  end

endmodule
