module fbc_lane
  import fbc_pkg::*;
(
  input  logic        vclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_data,
  input  logic [3:0]  in_tag,

  output logic        rt_valid,
  output logic [95:0] rt_data,
  output logic [3:0]  rt_tag,

  output logic        cw_valid,
  input  logic        cw_ready,
  output logic [31:0] cw_data,
  output logic [3:0]  cw_tag
);

endmodule
