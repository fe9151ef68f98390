// FP32 to BF16 rounding
module bf16_round (
  input  logic [31:0] a,
  output logic [15:0] y
);

  logic [7:0]  exponent;
  logic        increment;
  logic [14:0] rounded;
  logic        tiny_rounds_up;

  assign exponent = a[30:23];

  // round the fraction to 7 bits, carrying into the exponent
  assign increment = a[15] & ((|a[14:0]) | a[16]);
  assign rounded = a[30:16] + 15'(increment);

  // Round a subnormal at its own eighth significant bit, which reaches 2^-126 only for the largest ones.
  assign tiny_rounds_up = &a[22:14];

  always_comb begin
    if (&exponent) begin
      y = 16'h7fc0;
    end else if (exponent == 8'd0) begin
      y = tiny_rounds_up ? {a[31], 15'h0080} : 16'h0000;
    end else begin
      y = {a[31], rounded};
    end
  end

endmodule
