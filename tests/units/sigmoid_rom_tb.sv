// Sigmoid table testbench
module sigmoid_rom_tb;

  localparam int LINE_BITS = 24;

  logic [7:0] g;
  logic [15:0] y;
  logic [LINE_BITS-1:0] vectors [$];

  sigmoid_rom dut (
    .g(g),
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
      path = "tests/cases/units/sigmoid_rom.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "sigmoid_rom: cannot open %s", path);
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", vector) == 1) begin
        vectors.push_back(vector);
      end
    end
    $fclose(file);
    $display("sigmoid_rom: %0d vectors from %s", vectors.size(), path);

    // apply each vector and compare
    errors = 0;
    for (int index = 0; index < vectors.size(); index++) begin
      checked = vectors[index];
      g = checked[16 +: 8];
      #1;
      if (y !== expected_y(checked)) begin
        errors++;
        if (errors <= 10) begin
          $display("sigmoid_rom: vector %0d g %h y %h expected %h", index, g, y, expected_y(checked));
        end
      end
    end

    $display("sigmoid_rom: %0d of %0d vectors match", vectors.size() - errors, vectors.size());
    if (errors != 0 || vectors.size() == 0) begin
      $fatal(1, "sigmoid_rom: FAIL");
    end
    $display("sigmoid_rom: PASS");
    $finish;
  end

endmodule
