// the same gate where the nearest net of the register's tree carries the inverted reset
module fbc_axi_gate_reset (
  input  valid,
  input  reset,
  output gated
);

  wire valid_n;

  INVx1_ASAP7_75t_R u_valid_n (.A(valid), .Y(valid_n));
  NOR2x1_ASAP7_75t_R u_gated (.A(valid_n), .B(reset), .Y(gated));

endmodule
