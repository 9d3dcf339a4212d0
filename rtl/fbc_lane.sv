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

  logic        rst_q;

  logic        issue;
  logic [95:0] issue_data;
  logic [3:0]  issue_tag;
  logic [14:0] issue_sum;
  logic [11:0] issue_minimum;
  logic [11:0] issue_maximum;
  logic        issue_segment_start;
  logic        issue_two_level_enable;

  logic        s6_valid;
  logic        s6_tile;
  logic        s6_config;
  logic [3:0]  s6_tag;
  logic [31:0] s6_word;
  logic [95:0] s6_data;

  logic        word_taken;

  always_ff @(posedge vclk) begin
    rst_q <= rst_n;
  end

  // chains are stitched in the layout
  assign scan_out = '0;

  fbc_lane_staging u_staging (
    .clk(vclk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_tag(in_tag),
    .word_taken(word_taken),
    .issue(issue),
    .issue_data(issue_data),
    .issue_tag(issue_tag),
    .issue_sum(issue_sum),
    .issue_minimum(issue_minimum),
    .issue_maximum(issue_maximum),
    .issue_segment_start(issue_segment_start),
    .issue_two_level_enable(issue_two_level_enable)
  );

  fbc_coder u_coder (
    .clk(vclk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .issue(issue),
    .issue_data(issue_data),
    .issue_tag(issue_tag),
    .issue_sum(issue_sum),
    .issue_minimum(issue_minimum),
    .issue_maximum(issue_maximum),
    .issue_segment_start(issue_segment_start),
    .issue_two_level_enable(issue_two_level_enable),
    .s6_valid(s6_valid),
    .s6_tile(s6_tile),
    .s6_config(s6_config),
    .s6_tag(s6_tag),
    .s6_word(s6_word),
    .s6_data(s6_data)
  );

  // reconstructed tile straight from the S6 register
  assign rt_valid = s6_tile;
  assign rt_data = s6_data;
  assign rt_tag = s6_tag;

  fbc_cw_queue u_queue (
    .clk(vclk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .s6_valid(s6_valid),
    .s6_config(s6_config),
    .s6_tag(s6_tag),
    .s6_word(s6_word),
    .s6_data(s6_data),
    .word_taken(word_taken),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_data(cw_data),
    .cw_tag(cw_tag)
  );

  // the coder's select reads the S4 register one cycle late, which holds only with beats two
  // cycles apart; checked once a reset has run, since registers start unknown
  property issue_spacing;
    @(posedge vclk) disable iff (!rst_n || !rst_q) issue |=> !issue;
  endproperty

  assert property (issue_spacing);

endmodule
