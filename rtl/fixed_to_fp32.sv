// Fixed point to FP32 conversion
module fixed_to_fp32 (
  input  logic signed [39:0] value,
  input  logic               nan,
  output logic [31:0]        result
);

  logic        negative;
  logic [39:0] magnitude;
  logic [5:0]  leading;
  logic [39:0] normalized;
  logic        increment;
  logic [7:0]  exponent;
  logic [30:0] rounded;

  // take the magnitude
  assign negative = value[39];
  assign magnitude = negative ? 40'(-value) : 40'(value);

  // normalize to the leading one
  leading_zero_count #(
    .WIDTH(40)
  ) u_leading (
    .value(magnitude),
    .count(leading)
  );

  assign normalized = magnitude << leading;
  assign exponent = 8'd148 - 8'(leading);

  // round to 24 bits, carrying into the exponent
  assign increment = normalized[15] & ((|normalized[14:0]) | normalized[16]);
  assign rounded = {exponent, normalized[38:16]} + 31'(increment);

  always_comb begin
    if (nan) begin
      result = 32'h7fc00000;
    end else if (magnitude == 40'd0) begin
      result = 32'd0;
    end else begin
      result = {negative, rounded};
    end
  end

endmodule
