module scan_partition (clk,
    data_in,
    data_out,
    scan_enable,
    scan_in,
    scan_out);
 input clk;
 input data_in;
 output data_out;
 input scan_enable;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire p0_qn;
 wire p1_d;
 wire p1_qn;
 wire p2_qn;
 wire p2_si;
 wire p3_qn;
 wire enable_buffered;
 wire \u_sync.stage1_qn ;
 wire \u_sync.stage2_qn ;

 SDFHx1_ASAP7_75t_L p0 (.CLK(clk),
    .QN(p0_qn),
    .D(data_in),
    .SE(scan_enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_sync.stage1$_DFF_P_  (.CLK(clk),
    .QN(\u_sync.stage1_qn ),
    .D(data_in),
    .SE(scan_enable),
    .SI(p0_qn));
 SDFHx1_ASAP7_75t_L \u_sync.stage2$_DFF_P_  (.CLK(clk),
    .QN(\u_sync.stage2_qn ),
    .D(\u_sync.stage1_qn ),
    .SE(scan_enable),
    .SI(\u_sync.stage1_qn ));
 INVx1_ASAP7_75t_L data_inverter (.A(p0_qn),
    .Y(p1_d));
 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_enable),
    .Y(enable_buffered));
 SDFHx1_ASAP7_75t_L p1 (.CLK(clk),
    .QN(p1_qn),
    .D(p1_d),
    .SE(enable_buffered),
    .SI(scan_in[1]));
 HB1xp67_ASAP7_75t_L hold_buffer (.A(p1_qn),
    .Y(p2_si));
 SDFHx1_ASAP7_75t_L p2 (.CLK(clk),
    .QN(p2_qn),
    .D(p1_qn),
    .SE(enable_buffered),
    .SI(p2_si));
 SDFHx1_ASAP7_75t_L p3 (.CLK(clk),
    .QN(p3_qn),
    .D(p2_qn),
    .SE(scan_enable),
    .SI(p2_qn));
 NAND2xp5_ASAP7_75t_L output_gate (.A(p3_qn),
    .B(\u_sync.stage2_qn ),
    .Y(data_out));
 assign scan_out[0] = \u_sync.stage2_qn ;
 assign scan_out[1] = p3_qn;
endmodule
