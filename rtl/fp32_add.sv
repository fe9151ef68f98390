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
  logic        nan;
  logic        subtract;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        b_ahead;
  logic        b_larger;
  logic [7:0]  distance;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [23:0] near_large;
  logic [23:0] near_small;
  logic [4:0]  align_shift;
  logic [25:0] aligned;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic [24:0] near_subtrahend;
  logic [24:0] near_difference;

  logic        nan_q;
  logic        subtract_q;
  logic        close_q;
  logic        aligned_exponents_q;
  logic        large_sign_q;
  logic [7:0]  large_scale_q;
  logic [23:0] large_significand_q;
  logic [25:0] aligned_q;
  logic        sticky_q;
  logic [24:0] near_difference_q;

  logic [27:0] far_addend;
  logic [27:0] far_sum;
  logic [22:0] far_fraction;
  logic        far_round;
  logic        far_rest;
  logic [7:0]  far_exponent;
  logic        far_increment;
  logic [30:0] far_rounded;
  logic [4:0]  near_leading;
  logic [24:0] near_normalized;
  logic [8:0]  near_exponent;
  logic        near_flush;
  logic        use_near;
  logic [31:0] sum_next;

  // decode operands, subnormals at scale 1
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_significand = {a_exponent != 8'd0, a[22:0]};
  assign b_significand = {b_exponent != 8'd0, b[22:0]};
  assign a_scale = {a_exponent[7:1], a_exponent[0] | (a_exponent == 8'd0)};
  assign b_scale = {b_exponent[7:1], b_exponent[0] | (b_exponent == 8'd0)};
  assign nan = (&a_exponent) | (&b_exponent);
  assign subtract = a[31] ^ b[31];

  // order the operands by exponent for the far path
  assign b_ahead = b_scale > a_scale;
  assign a_minus_b = a_scale - b_scale;
  assign b_minus_a = b_scale - a_scale;
  assign distance = b_ahead ? b_minus_a : a_minus_b;
  assign large_significand = b_ahead ? b_significand : a_significand;
  assign small_significand = b_ahead ? a_significand : b_significand;

  // align the smaller operand above guard and round bits
  assign align_shift = (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
  assign aligned = {small_significand, 2'b00} >> align_shift;

  // collect the bits shifted out below the round bit
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      sticky_mask[bit_index] = align_shift > 5'(bit_index + 2);
    end
  end

  assign sticky = |(small_significand & sticky_mask);

  // order by magnitude and subtract exactly for the near path at exponent distance 0 and 1
  assign b_larger = b[30:0] > a[30:0];
  assign near_large = b_larger ? b_significand : a_significand;
  assign near_small = b_larger ? a_significand : b_significand;
  assign near_subtrahend = distance[0] ? {1'b0, near_small} : {near_small, 1'b0};
  assign near_difference = {near_large, 1'b0} - near_subtrahend;

  always_ff @(posedge clk) begin
    nan_q <= nan;
    subtract_q <= subtract;
    close_q <= subtract && (distance[7:1] == 7'd0);
    aligned_exponents_q <= !distance[0];
    large_sign_q <= b_larger ? b[31] : a[31];
    large_scale_q <= b_larger ? b_scale : a_scale;
    large_significand_q <= large_significand;
    aligned_q <= aligned;
    sticky_q <= sticky;
    near_difference_q <= near_difference;
  end

  // add or subtract the aligned significands
  assign far_addend = {1'b0, aligned_q, sticky_q} ^ {28{subtract_q}};
  assign far_sum = {1'b0, large_significand_q, 3'b000} + far_addend + 28'(subtract_q);

  // normalize by at most one place
  always_comb begin
    if (far_sum[27]) begin
      far_fraction = far_sum[26:4];
      far_round = far_sum[3];
      far_rest = |far_sum[2:0];
      far_exponent = large_scale_q + 8'd1;
    end else if (far_sum[26]) begin
      far_fraction = far_sum[25:3];
      far_round = far_sum[2];
      far_rest = |far_sum[1:0];
      far_exponent = large_scale_q;
    end else begin
      far_fraction = far_sum[24:2];
      far_round = far_sum[1];
      far_rest = far_sum[0];
      far_exponent = large_scale_q - 8'd1;
    end
  end

  // round to nearest even, carrying into the exponent
  assign far_increment = far_round & (far_rest | far_fraction[0]);
  assign far_rounded = {far_exponent, far_fraction} + 31'(far_increment);

  // normalize the exact near difference
  leading_zero_count #(
    .WIDTH(25)
  ) u_near_leading (
    .value(near_difference_q),
    .count(near_leading)
  );

  assign near_normalized = near_difference_q << near_leading;
  assign near_exponent = {1'b0, large_scale_q} - {4'd0, near_leading};
  assign near_flush = near_exponent[8] || (near_exponent == 9'd0) || !near_normalized[24];

  // Take the far path at distance 1 when the difference keeps its top bit, since that result needs rounding.
  assign use_near = close_q && (aligned_exponents_q || !near_difference_q[24]);

  // select the result, flushing tiny ones to +0
  always_comb begin
    if (nan_q) begin
      sum_next = 32'h7fc00000;
    end else if (use_near) begin
      sum_next = near_flush ? 32'd0 : {large_sign_q, near_exponent[7:0], near_normalized[23:1]};
    end else begin
      sum_next = (far_rounded[30:23] == 8'd0) ? 32'd0 : {large_sign_q, far_rounded};
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

endmodule
