// Static clock select
module clock_mux (
  input  logic clock_low,
  input  logic clock_high,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // kit cells, so that constraints can name the mux pins
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clock_low),
    .A2(select_n),
    .B1(clock_high),
    .B2(select),
    .Y(clock_out)
  );

endmodule
