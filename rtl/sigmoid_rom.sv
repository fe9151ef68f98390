// Sigmoid lookup table
module sigmoid_rom (
  input  logic [7:0]  g,
  output logic [15:0] y
);

`include "pba_tables.svh"

  assign y = SIGMOID_TABLE[16*g +: 16];

endmodule
