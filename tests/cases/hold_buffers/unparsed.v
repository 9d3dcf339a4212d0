module hold_case (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;
 wire n1;

 BUFx2_ASAP7_75t_R hold1 (.A(data_in),
    .Y(n1);
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk),
    .D(n1),
    .QN(data_out));
endmodule
