// one AXI output gated by the top's reset register, in the spare islands' cell types: valid binds
// to the net ahead of the port's output buffer, reset_n to a net of the register's tree that
// carries the registered rst_n, and the gated output takes the buffer's input
module fbc_axi_gate_reset_n (
  input  valid,
  input  reset_n,
  output gated
);

  wire gated_n;

  NAND2x1_ASAP7_75t_R u_gated_n (.A(valid), .B(reset_n), .Y(gated_n));
  INVx1_ASAP7_75t_R u_gated (.A(gated_n), .Y(gated));

endmodule
