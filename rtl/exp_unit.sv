// Three-stage exponential
module exp_unit (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [15:0] y
);

`include "pba_tables.svh"

  // Form T[i] - floor(step * remainder / 1024) as one sum of positive rows, base + step * ~remainder,
  // whose bits from 10 up hold the interpolated value. The base also holds 2^18, half a unit in the
  // last place of the BF16 result, so the sum comes out rounded up and only a tie needs a fix.
  function automatic logic [64*28-1:0] base_table();
    logic [64*28-1:0] table_bits;
    int               upper;
    int               lower;
    for (int index = 0; index < 64; index++) begin
      upper = int'(EXP_TABLE[18*index +: 18]);
      lower = int'(EXP_TABLE[18*(index+1) +: 18]);
      table_bits[28*index +: 28] = 28'(1024 * upper + 1023 - 1023 * (upper - lower) + 2**18);
    end
    return table_bits;
  endfunction

  function automatic logic [64*11-1:0] step_table();
    logic [64*11-1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      table_bits[11*index +: 11] = 11'(EXP_TABLE[18*index +: 18] - EXP_TABLE[18*(index+1) +: 18]);
    end
    return table_bits;
  endfunction

  localparam logic [64*28-1:0] EXP_BASE = base_table();
  localparam logic [64*11-1:0] EXP_STEP = step_table();

  // log2(e) x 2^16, rounded
  localparam logic [16:0] LOG2E = 17'd94548;

  // count the set bits of the constant
  function automatic int term_count();
    int count;
    count = 0;
    for (int place = 0; place < 17; place++) begin
      count += int'(LOG2E[place]);
    end
    return count;
  endfunction

  localparam int LOG2E_TERMS = term_count();

  // find the place of each set bit of the constant
  function automatic int term_shift(int term);
    int found;
    found = 0;
    for (int place = 0; place < 17; place++) begin
      if (LOG2E[place]) begin
        if (found == term) begin
          return place;
        end
        found++;
      end
    end
    return 0;
  endfunction

  logic [7:0]       x_exponent;
  logic [23:0]      x_significand;
  logic [7:0]       shift;
  logic [22:0]      argument;
  logic [LOG2E_TERMS*40-1:0] log_rows;
  logic [39:0]      log_sum;
  logic [39:0]      log_carry;

  logic [39:0]      log_sum_q;
  logic [39:0]      log_carry_q;
  logic             large_q;
  logic             nan_q;

  logic [39:0]      scaled;
  logic [7:0]       whole;
  logic [5:0]       index;

  logic [27:0]      base_q;
  logic [10:0]      step_q;
  logic [9:0]       complement_q;
  logic [7:0]       whole_q;
  logic             zero_q;
  logic             nan_qq;

  logic [11*28-1:0] rows;
  logic [27:0]      sum_row;
  logic [27:0]      carry_row;
  logic [27:0]      value;
  logic             tie;
  logic [7:0]       exponent;
  logic [15:0]      y_next;

  // take A = floor(|x| 2^16)
  assign x_exponent = x[30:23];
  assign x_significand = {x_exponent != 8'd0, x[22:0]};
  assign shift = 8'd134 - x_exponent;
  assign argument = (shift[7:5] != 3'd0) ? 23'd0 : 23'(x_significand >> shift[4:0]);

  // multiply by log2(e), one row per set bit of the constant
  for (genvar term = 0; term < LOG2E_TERMS; term++) begin : partial
    assign log_rows[40*term +: 40] = 40'(argument) << term_shift(term);
  end

  carry_save_tree #(
    .ROWS(LOG2E_TERMS),
    .WIDTH(40)
  ) u_log_tree (
    .rows(log_rows),
    .sum(log_sum),
    .carry(log_carry)
  );

  always_ff @(posedge clk) begin
    log_sum_q <= log_sum;
    log_carry_q <= log_carry;
    large_q <= x_exponent >= 8'd134;
    nan_q <= &x_exponent;
  end

  // split U into whole and fraction parts
  assign scaled = log_sum_q + log_carry_q;
  assign whole = scaled[39:32];
  assign index = scaled[31:26];

  always_ff @(posedge clk) begin
    base_q <= EXP_BASE[28*index +: 28];
    step_q <= EXP_STEP[11*index +: 11];
    complement_q <= ~scaled[25:16];
    whole_q <= whole;
    zero_q <= large_q || (whole >= 8'd126);
    nan_qq <= nan_q;
  end

  // interpolate with the rounding bit included
  assign rows[27:0] = base_q;

  for (genvar row = 0; row < 10; row++) begin : interpolate
    assign rows[28*(row+1) +: 28] = complement_q[row] ? 28'(step_q) << row : 28'd0;
  end

  carry_save_tree #(
    .ROWS(11),
    .WIDTH(28)
  ) u_interpolate_tree (
    .rows(rows),
    .sum(sum_row),
    .carry(carry_row)
  );

  assign value = sum_row + carry_row;

  // clear the last bit on an exact tie
  assign tie = value[18:10] == 9'd0;
  assign exponent = (value[27] ? 8'd127 : 8'd126) - whole_q;

  always_comb begin
    if (nan_qq) begin
      y_next = 16'h7fc0;
    end else if (zero_q) begin
      y_next = 16'd0;
    end else if (value[27]) begin
      y_next = {1'b0, exponent, 7'd0};
    end else begin
      y_next = {1'b0, exponent, value[25:20], value[19] & !tie};
    end
  end

  always_ff @(posedge clk) begin
    y <= y_next;
  end

endmodule
