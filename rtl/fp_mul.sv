// Two-stage FP multiplier
module fp_mul #(
  parameter int B_BITS = 24,
  parameter int OUT_BITS = 24
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam int WIDTH = 24 + B_BITS;

  logic [7:0]            a_exponent;
  logic [7:0]            b_exponent;
  logic [23:0]           a_significand;
  logic [B_BITS-1:0]     b_significand;
  logic [B_BITS*WIDTH-1:0] rows;
  logic [WIDTH-1:0]      sum_row;
  logic [WIDTH-1:0]      carry_row;

  logic [WIDTH-1:0]      sum_row_q;
  logic [WIDTH-1:0]      carry_row_q;
  logic [9:0]            exponent_q;
  logic                  sign_q;
  logic                  zero_q;
  logic                  nan_q;

  logic [WIDTH-1:0]      full;
  logic [OUT_BITS-2:0]   fraction;
  logic                  round_bit;
  logic                  rest;
  logic [9:0]            exponent;
  logic                  increment;
  logic [OUT_BITS+8:0]   rounded;
  logic [31:0]           product_next;

  // decode operands, subnormal operands count as zero
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22 -: B_BITS-1]};

  // form one partial product per significant bit of b
  for (genvar row = 0; row < B_BITS; row++) begin : partial
    assign rows[row*WIDTH +: WIDTH] = b_significand[row] ? WIDTH'(a_significand) << row : '0;
  end

  carry_save_tree #(
    .ROWS(B_BITS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum_row),
    .carry(carry_row)
  );

  always_ff @(posedge clk) begin
    sum_row_q <= sum_row;
    carry_row_q <= carry_row;
    exponent_q <= 10'(a_exponent) + 10'(b_exponent) - 10'd127;
    sign_q <= a[31] ^ b[31];
    zero_q <= (a_exponent == 8'd0) || (b_exponent == 8'd0);
    nan_q <= (&a_exponent) || (&b_exponent);
  end

  // add the carry-save rows
  assign full = sum_row_q + carry_row_q;

  // normalize by at most one place
  always_comb begin
    if (full[WIDTH-1]) begin
      fraction = full[WIDTH-2 -: OUT_BITS-1];
      round_bit = full[WIDTH-1-OUT_BITS];
      rest = |full[WIDTH-2-OUT_BITS:0];
      exponent = exponent_q + 10'd1;
    end else begin
      fraction = full[WIDTH-3 -: OUT_BITS-1];
      round_bit = full[WIDTH-2-OUT_BITS];
      rest = |full[WIDTH-3-OUT_BITS:0];
      exponent = exponent_q;
    end
  end

  // round to nearest even, carrying into the exponent
  assign increment = round_bit & (rest | fraction[0]);
  assign rounded = {exponent, fraction} + (OUT_BITS+9)'(increment);

  // flush results below 2^-126
  always_comb begin
    if (nan_q) begin
      product_next = 32'h7fc00000;
    end else if (zero_q || rounded[OUT_BITS+8] || (rounded[OUT_BITS+7:OUT_BITS-1] == 9'd0)) begin
      product_next = 32'd0;
    end else begin
      product_next = 32'({sign_q, rounded[OUT_BITS+6:0]}) << (24 - OUT_BITS);
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

endmodule
