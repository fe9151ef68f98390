// FP8 product tree
module fp8_product_tree #(
  parameter int TERMS = 8
) (
  input  logic [8*TERMS-1:0] a,
  input  logic [8*TERMS-1:0] b,
  output logic signed [39:0] sum,
  output logic               nan
);

  localparam int WIDTH = 40;

  // Each row carries its sign bit at 36 inverted, which adds 2^36 per row. The last row takes the
  // offset back out in bits 39:36 and adds one per negative row to finish the ones complement.
  localparam logic [3:0] SIGN_OFFSET = 4'(16 - TERMS);

  logic [(TERMS+1)*WIDTH-1:0] rows;
  logic [TERMS-1:0]           term_nan;
  logic [TERMS-1:0]           negative;
  logic [3:0]                 negative_count;
  logic [WIDTH-1:0]           sum_row;
  logic [WIDTH-1:0]           carry_row;

  for (genvar n = 0; n < TERMS; n++) begin : term
    logic [7:0]  a_code;
    logic [7:0]  b_code;
    logic [3:0]  a_significand;
    logic [3:0]  b_significand;
    logic [3:0]  a_scale;
    logic [3:0]  b_scale;
    logic [4:0]  shift;
    logic [7:0]  magnitude;
    logic [10:0] chunk;
    logic [35:0] placed;

    assign a_code = a[8*n +: 8];
    assign b_code = b[8*n +: 8];

    // decode significands and scales, subnormals at scale 0
    assign a_significand = {a_code[6:3] != 4'd0, a_code[2:0]};
    assign b_significand = {b_code[6:3] != 4'd0, b_code[2:0]};
    assign a_scale = (a_code[6:3] == 4'd0) ? 4'd0 : a_code[6:3] - 4'd1;
    assign b_scale = (b_code[6:3] == 4'd0) ? 4'd0 : b_code[6:3] - 4'd1;
    assign shift = 5'(a_scale) + 5'(b_scale);
    assign negative[n] = a_code[7] ^ b_code[7];
    assign term_nan[n] = (&a_code[6:0]) | (&b_code[6:0]);

    // multiply the significands
    assign magnitude = a_significand * b_significand;

    // shift within a nibble, then place the nibble
    assign chunk = 11'(magnitude) << shift[1:0];

    always_comb begin
      placed = '0;
      for (int nibble = 0; nibble < 8; nibble++) begin
        if (shift[4:2] == 3'(nibble)) begin
          placed = placed | (36'(chunk) << (4 * nibble));
        end
      end
    end

    // complement negative products
    assign rows[n*WIDTH +: WIDTH] = {3'b000, !negative[n], placed ^ {36{negative[n]}}};
  end

  // count the negative rows
  always_comb begin
    negative_count = '0;
    for (int n = 0; n < TERMS; n++) begin
      negative_count = negative_count + 4'(negative[n]);
    end
  end

  assign rows[TERMS*WIDTH +: WIDTH] = {SIGN_OFFSET, 32'd0, negative_count};

  // reduce the rows and add
  carry_save_tree #(
    .ROWS(TERMS + 1),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum_row),
    .carry(carry_row)
  );

  assign sum = $signed(sum_row + carry_row);
  assign nan = |term_nan;

endmodule
