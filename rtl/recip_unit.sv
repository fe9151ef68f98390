// Two-stage reciprocal
module recip_unit (
  input  logic        clk,
  input  logic [31:0] l,
  output logic [31:0] r
);

`include "pba_tables.svh"

  // Form R[i] - floor(step * remainder / 1024) as one sum of positive rows, base + step * ~remainder,
  // with the base 1024 R[i] + 1023 - 1023 step. Bits 27:10 of the sum are the interpolated value.
  function automatic logic [64*28-1:0] base_table();
    logic [64*28-1:0] table_bits;
    int               upper;
    int               lower;
    for (int index = 0; index < 64; index++) begin
      upper = int'(RECIP_TABLE[18*index +: 18]);
      lower = int'(RECIP_TABLE[18*(index+1) +: 18]);
      table_bits[28*index +: 28] = 28'(1024 * upper + 1023 - 1023 * (upper - lower));
    end
    return table_bits;
  endfunction

  function automatic logic [64*11-1:0] step_table();
    logic [64*11-1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      table_bits[11*index +: 11] = 11'(RECIP_TABLE[18*index +: 18] - RECIP_TABLE[18*(index+1) +: 18]);
    end
    return table_bits;
  endfunction

  localparam logic [64*28-1:0] RECIP_BASE = base_table();
  localparam logic [64*11-1:0] RECIP_STEP = step_table();

  logic [5:0]     index;
  logic [9:0]     complement;
  logic [10:0]    step;
  logic [11*28-1:0] rows;
  logic [27:0]    sum_row;
  logic [27:0]    carry_row;

  logic [27:0]    sum_row_q;
  logic [27:0]    carry_row_q;
  logic [7:0]     exponent_q;
  logic           nan_q;

  logic [27:0]    scaled;
  logic [8:0]     exponent;
  logic [31:0]    r_next;

  // look up the interval
  assign index = l[22:17];
  assign complement = ~l[16:7];
  assign step = RECIP_STEP[11*index +: 11];

  // form the rows of base + step * complement
  assign rows[27:0] = RECIP_BASE[28*index +: 28];

  for (genvar row = 0; row < 10; row++) begin : partial
    assign rows[28*(row+1) +: 28] = complement[row] ? 28'(step) << row : 28'd0;
  end

  carry_save_tree #(
    .ROWS(11),
    .WIDTH(28)
  ) u_tree (
    .rows(rows),
    .sum(sum_row),
    .carry(carry_row)
  );

  always_ff @(posedge clk) begin
    sum_row_q <= sum_row;
    carry_row_q <= carry_row;
    exponent_q <= l[30:23];
    nan_q <= &l[30:23];
  end

  // add and scale by 2^(-17-E)
  assign scaled = sum_row_q + carry_row_q;
  assign exponent = (scaled[27] ? 9'd254 : 9'd253) - 9'(exponent_q);

  always_comb begin
    if (nan_q) begin
      r_next = 32'h7fc00000;
    end else if (exponent[8] || (exponent == 9'd0)) begin
      r_next = 32'd0;
    end else if (scaled[27]) begin
      r_next = {1'b0, exponent[7:0], 23'd0};
    end else begin
      r_next = {1'b0, exponent[7:0], scaled[25:10], 7'd0};
    end
  end

  always_ff @(posedge clk) begin
    r <= r_next;
  end

endmodule
