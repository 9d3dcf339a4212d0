module lane (clk,
    rst_n,
    in_data,
    out_data);
 input clk;
 input rst_n;
 input in_data;
 output out_data;

 wire clknet;
 wire net1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;

 BUFx2 clkbuf_0_clk (.A(clk),
    .Y(clknet));
 BUFx2 input1 (.A(in_data),
    .Y(net1));
 INVx1 _1_ (.A(net1),
    .Y(n2));
 BUFx2 hold1 (.A(n2),
    .Y(n3));
 DFFx1 \u_a.q$_DFF_P_  (.CLK(clknet),
    .D(n3),
    .QN(n4));
 INVx1 _2_ (.A(n4),
    .Y(n5));
 DFFx1 \u_b.u_x.r$_DFF_P_  (.CLK(clknet),
    .D(n5),
    .QN(n6));
 ram \u_b.u_x.u_ram  (.clk(clknet),
    .d({n5, n4}),
    .q());
 INVx1 _3_ (.A(n6),
    .Y(n7));
 BUFx2 output2 (.A(n7),
    .Y(out_data));
 DFFx1 \rst_q$_DFF_P_  (.CLK(clknet),
    .D(rst_n),
    .QN());
endmodule
