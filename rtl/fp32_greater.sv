// FP32 greater-than compare
module fp32_greater (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        greater
);

  logic a_larger;
  logic b_larger;
  logic both_zero;

  // compare magnitudes
  assign a_larger = a[30:0] > b[30:0];
  assign b_larger = b[30:0] > a[30:0];
  assign both_zero = (a[30:0] == 31'd0) && (b[30:0] == 31'd0);

  // order by sign, treating -0 as +0
  always_comb begin
    case ({a[31], b[31]})
      2'b00: greater = a_larger;
      2'b01: greater = !both_zero;
      2'b10: greater = 1'b0;
      default: greater = b_larger;
    endcase
  end

endmodule
