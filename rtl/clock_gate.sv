// Clock gate on an ICG cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // keep the gate open in reset so synchronous resets reach the registers
  logic enable_or_reset;

  assign enable_or_reset = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_or_reset),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
