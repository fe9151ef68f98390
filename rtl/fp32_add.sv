// Two-stage FP32 adder
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0]  a_scale;
  logic [7:0]  b_scale;
  logic        b_larger;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [7:0]  distance;
  logic [4:0]  align_shift;
  logic [25:0] aligned;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic        subtract;
  logic [27:0] addend;
  logic [27:0] total;

  logic [27:0] total_q;
  logic [7:0]  scale_q;
  logic        sign_q;
  logic        nan_q;

  logic [4:0]  leading;
  logic [27:0] normalized;
  logic [8:0]  exponent;
  logic        increment;
  logic [31:0] rounded;
  logic [31:0] sum_next;

  // decode operands, subnormals at scale 1
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_significand = {a_exponent != 8'd0, a[22:0]};
  assign b_significand = {b_exponent != 8'd0, b[22:0]};
  assign a_scale = {a_exponent[7:1], a_exponent[0] | (a_exponent == 8'd0)};
  assign b_scale = {b_exponent[7:1], b_exponent[0] | (b_exponent == 8'd0)};

  // order the operands by magnitude
  assign b_larger = b[30:0] > a[30:0];
  assign larger_significand = b_larger ? b_significand : a_significand;
  assign smaller_significand = b_larger ? a_significand : b_significand;
  assign distance = b_larger ? b_scale - a_scale : a_scale - b_scale;

  // align the smaller operand above guard and round bits
  assign align_shift = (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
  assign aligned = {smaller_significand, 2'b00} >> align_shift;

  // collect the bits shifted out below the round bit
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      sticky_mask[bit_index] = align_shift > 5'(bit_index + 2);
    end
  end

  assign sticky = |(smaller_significand & sticky_mask);

  // add or subtract, which never goes below zero
  assign subtract = a[31] ^ b[31];
  assign addend = {1'b0, aligned, sticky} ^ {28{subtract}};
  assign total = {1'b0, larger_significand, 3'b000} + addend + 28'(subtract);

  always_ff @(posedge clk) begin
    total_q <= total;
    scale_q <= b_larger ? b_scale : a_scale;
    sign_q <= b_larger ? b[31] : a[31];
    nan_q <= (&a_exponent) | (&b_exponent);
  end

  // normalize to the leading one
  leading_zero_count #(
    .WIDTH(28)
  ) u_leading (
    .value(total_q),
    .count(leading)
  );

  assign normalized = total_q << leading;
  assign exponent = {1'b0, scale_q} + 9'd1 - 9'(leading);

  // Round on the normalized sum. A shift of two or more follows a cancellation at distance 0 or 1,
  // which leaves no bits below the round bit, so the sticky bit is then zero.
  assign increment = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  assign rounded = {exponent, normalized[26:4]} + 32'(increment);

  // select the result, flushing zero and tiny ones to +0
  always_comb begin
    if (nan_q) begin
      sum_next = 32'h7fc00000;
    end else if (!normalized[27] || rounded[31] || (rounded[30:23] == 8'd0)) begin
      sum_next = 32'd0;
    end else begin
      sum_next = {sign_q, rounded[30:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

endmodule
