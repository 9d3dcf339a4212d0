module gated_case (clk, enable, data, q);
  input clk;
  input enable;
  input data;
  output q;
  wire gated;
  wire buffered;
  ICGx2_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(gated), .Y(buffered));
  SDFHx1_ASAP7_75t_R q_reg (.CLK(buffered), .D(data), .SE(1'b0), .SI(1'b0), .QN(q));
  SDFHx1_ASAP7_75t_R free_reg (.CLK(clk), .D(data), .SE(1'b0), .SI(1'b0), .QN());
endmodule
