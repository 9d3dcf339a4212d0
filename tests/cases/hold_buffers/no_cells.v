module hold_case (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;
 wire unused;

 assign data_out = data_in;
endmodule
