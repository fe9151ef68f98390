// Bad case: partition 1's scan enable is tied to 0, off the scan_enable port
module scan_top (clk,
    data_in,
    data_out,
    scan_enable,
    scan_in,
    scan_out);
 input clk;
 input data_in;
 output data_out;
 input scan_enable;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire t0_qn;
 wire t1_qn;
 wire t2_qn;
 wire t3_qn;
 wire data_0;
 wire data_1;

 SDFHx1_ASAP7_75t_L t0 (.CLK(clk),
    .QN(t0_qn),
    .D(data_in),
    .SE(scan_enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L t1 (.CLK(clk),
    .QN(t1_qn),
    .D(t0_qn),
    .SE(scan_enable),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L t2 (.CLK(clk),
    .QN(t2_qn),
    .D(t1_qn),
    .SE(scan_enable),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L t3 (.CLK(clk),
    .QN(t3_qn),
    .D(t2_qn),
    .SE(scan_enable),
    .SI(scan_in[3]));
 scan_partition u_partition0 (.clk(clk),
    .data_in(t3_qn),
    .data_out(data_0),
    .scan_enable(scan_enable),
    .scan_in({t1_qn,
    t0_qn}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 scan_partition u_partition1 (.clk(clk),
    .data_in(data_0),
    .data_out(data_1),
    .scan_enable(1'b0),
    .scan_in({t3_qn,
    t2_qn}),
    .scan_out({scan_out[3],
    scan_out[2]}));
 BUFx2_ASAP7_75t_L output_buffer (.A(data_1),
    .Y(data_out));
endmodule
