module hold_case (clk,
    scan_en,
    scan_in,
    data_in,
    scan_out,
    data_out);
 input clk;
 input scan_en;
 input scan_in;
 input [1:0] data_in;
 output scan_out;
 output data_out;
 wire q0;
 wire q1;
 wire q2;
 wire d1;
 wire d2;
 wire s1;
 wire s2;
 wire s3;
 wire m1;
 wire o1;
 wire o2;
 wire b1;
 wire b2;
 wire port_data;

 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q0));
 BUFx2_ASAP7_75t_R hold1 (.A(q0),
    .Y(s1));
 BUFx2_ASAP7_75t_R hold2 (.A(s1),
    .Y(s2));
 SDFHx1_ASAP7_75t_R second (.CLK(clk),
    .D(d1),
    .SE(scan_en),
    .SI(s2),
    .QN(q1));
 BUFx4_ASAP7_75t_R hold3 (.A(data_in[1]),
    .Y(d1));
 BUFx2_ASAP7_75t_R rebuffer7 (.A(q1),
    .Y(m1));
 BUFx2_ASAP7_75t_R hold4 (.A(m1),
    .Y(s3));
 fakeregfile_64x64 ram (.clk(clk),
    .wdata_in({s3,
    q0}),
    .rdata_out({o1,
    o2}));
 BUFx2_ASAP7_75t_R hold5 (.A(o1),
    .Y(port_data));
 BUFx2_ASAP7_75t_R hold6 (.A(o2),
    .Y(b1));
 BUFx2_ASAP7_75t_R split3 (.A(b1),
    .Y(b2));
 SDFHx1_ASAP7_75t_R third (.CLK(clk),
    .D(b2),
    .SE(scan_en),
    .SI(b1),
    .QN(d2));
 INVx1_ASAP7_75t_R tail (.A(d2),
    .Y(scan_out));
 assign data_out = port_data;
endmodule
