// Reset synchronizer with test bypass
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  // assertion is synchronized too, so every register sees it on one edge
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // scan drives the reset straight from the port
  assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
