// Carry-save adder tree
module carry_save_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 40
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // count the rows left after each level of 3:2 compressors
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : load
      for (genvar index = 0; index < ROWS; index++) begin : input_row
        assign row[index] = rows[index*WIDTH +: WIDTH];
      end
    end else begin : compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // add each group of three rows into a sum row and a carry row
      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = stage[level-1].row[3*group];
        assign y = stage[level-1].row[3*group+1];
        assign z = stage[level-1].row[3*group+2];
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      // pass the leftover rows to the next level
      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : pass
        assign row[index - GROUPS] = stage[level-1].row[index];
      end
    end
  end

  assign sum = stage[LEVELS].row[0];

  if (ROWS > 1) begin : two_rows
    assign carry = stage[LEVELS].row[1];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
