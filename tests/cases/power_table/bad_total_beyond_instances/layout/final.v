module chip (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 part u_part0 (.clk(clk),
    .data_in(data_in),
    .data_out(n1));
 part u_part1 (.clk(clk),
    .data_in(data_in),
    .data_out(n2));
 INVx1 _1_ (.A(n1),
    .Y(n3));
 DFFx1 \u_merge.q$_DFF_P_  (.CLK(clk),
    .D(n3),
    .QN(n4));
 INVx1 spare_0_inv (.A(n2),
    .Y());
 INVx1 _2_ (.A(n4),
    .Y(data_out));
endmodule
