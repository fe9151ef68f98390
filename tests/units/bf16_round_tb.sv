// BF16 rounding testbench
module bf16_round_tb;

  localparam int LINE_BITS = 48;

  logic [31:0] a;
  logic [15:0] y;
  logic [LINE_BITS-1:0] vectors [$];

  bf16_round dut (
    .a(a),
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

    // read one vector a line
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/units/bf16_round.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "bf16_round: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("bf16_round: %0d vectors from %s", vectors.size(), path);

    // apply each vector and compare
    errors = 0;
    for (int index = 0; index < vectors.size(); index++) begin
      checked = vectors[index];
      a = checked[16 +: 32];
      #1;
      if (y !== expected_y(checked)) begin
        errors++;
        if (errors <= 10) begin
          $display("bf16_round: vector %0d a %h y %h expected %h", index, a, y, expected_y(checked));
        end
      end
    end

    $display("bf16_round: %0d of %0d vectors match", vectors.size() - errors, vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "bf16_round: FAIL");
    end
    $display("bf16_round: PASS");
    $finish;
  end

endmodule
