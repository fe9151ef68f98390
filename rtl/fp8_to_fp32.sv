// FP8 to FP32 conversion
module fp8_to_fp32 (
  input  logic [7:0]  a,
  output logic [31:0] y
);

  logic       sign;
  logic [3:0] exponent;
  logic [2:0] fraction;
  logic       nan;

  // split the code
  assign sign = a[7];
  assign exponent = a[6:3];
  assign fraction = a[2:0];
  assign nan = &a[6:0];

  // normalize subnormal codes by their leading one
  always_comb begin
    if (nan) begin
      y = 32'h7fc00000;
    end else if (exponent != 4'd0) begin
      y = {sign, 8'(exponent) + 8'd120, fraction, 20'd0};
    end else if (fraction[2]) begin
      y = {sign, 8'd120, fraction[1:0], 21'd0};
    end else if (fraction[1]) begin
      y = {sign, 8'd119, fraction[0], 22'd0};
    end else if (fraction[0]) begin
      y = {sign, 8'd118, 23'd0};
    end else begin
      y = 32'd0;
    end
  end

endmodule
