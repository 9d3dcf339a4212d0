// one quadrant's hold of rt_valid, in the spare islands' cell types; ports bind to the quadrant's
// nets, and the flip-flop keeps its clock, scan enable, scan input and scan output nets; the late
// tag decode takes the AOI22's fastest input
module fbc_rt_hold (
  input  rt_valid,
  input  rt_tag_0,
  input  rt_tag_1,
  input  rt_tag_2,
  input  ready_reset_n,
  input  tie_high,
  input  clock,
  input  scan_enable,
  input  scan_in,
  output held_valid
);

  wire valid_n;
  wire kind_zero;
  wire frame_start_n;
  wire held_valid_n;
  wire started_next;
  wire started_n;

  INVx1_ASAP7_75t_R u_valid_n (.A(rt_valid), .Y(valid_n));
  NOR2x1_ASAP7_75t_R u_kind_zero (.A(rt_tag_0), .B(rt_tag_1), .Y(kind_zero));
  NAND2x1_ASAP7_75t_R u_frame_start_n (.A(rt_tag_2), .B(kind_zero), .Y(frame_start_n));
  AOI22x1_ASAP7_75t_R u_held_valid (.A1(frame_start_n), .A2(started_n), .B1(valid_n), .B2(tie_high), .Y(held_valid));
  INVx1_ASAP7_75t_R u_held_valid_n (.A(held_valid), .Y(held_valid_n));
  OAI22x1_ASAP7_75t_R u_started_next (.A1(ready_reset_n), .A2(started_n), .B1(ready_reset_n), .B2(held_valid_n),
    .Y(started_next));
  SDFHx1_ASAP7_75t_R u_started (.CLK(clock), .D(started_next), .SE(scan_enable), .SI(scan_in), .QN(started_n));

endmodule
