// Exponential testbench
module exp_unit_tb;

  localparam int LATENCY = 3;
  localparam int LINE_BITS = 48;

  logic clk;
  logic [31:0] x;
  logic [15:0] y;
  logic [LINE_BITS-1:0] vectors [$];

  exp_unit dut (
    .clk(clk),
    .x(x),
    .y(y)
  );

  function automatic logic [15:0] expected_y(logic [LINE_BITS-1:0] line_bits);
    return line_bits[0 +: 16];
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
      path = "tests/cases/units/exp_unit.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "exp_unit: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("exp_unit: %0d vectors from %s", vectors.size(), path);

    // apply one vector a cycle and check it LATENCY cycles later
    errors = 0;
    clk = 0;
    for (int cycle = 0; cycle < vectors.size() + LATENCY; cycle++) begin
      if (cycle >= LATENCY) begin
        index = cycle - LATENCY;
        checked = vectors[index];
        if (y !== expected_y(checked)) begin
          errors++;
          if (errors <= 10) begin
            $display("exp_unit: vector %0d x %h y %h expected %h", index, checked[16 +: 32], y,
                     expected_y(checked));
          end
        end
      end
      if (cycle < vectors.size()) begin
        vector = vectors[cycle];
        x = vector[16 +: 32];
      end
      #5 clk = 1;
      #5 clk = 0;
    end

    $display("exp_unit: %0d of %0d vectors match", vectors.size() - errors, vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "exp_unit: FAIL");
    end
    $display("exp_unit: PASS");
    $finish;
  end

endmodule
