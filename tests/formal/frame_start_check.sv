module frame_start_check
  import fbc_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        issue,
  input logic [95:0] issue_data,
  input logic [3:0]  issue_tag,
  input logic [14:0] issue_sum,
  input logic [11:0] issue_minimum,
  input logic [11:0] issue_maximum,
  input logic        issue_segment_start,
  input logic        issue_two_level_enable
);

  logic        s6_valid;
  logic        s6_tile;
  logic        s6_config;
  logic        s6_frame_start;
  logic [3:0]  s6_tag;
  logic [31:0] s6_word;
  logic [95:0] s6_data;
  logic        reset_seen = 1'b0;

  fbc_coder u_coder (
    .clk(clk),
    .rst_n(rst_n),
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
    .s6_frame_start(s6_frame_start),
    .s6_tag(s6_tag),
    .s6_word(s6_word),
    .s6_data(s6_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the lane's rt_valid, rt_frame_start and rt_tag are these S6 outputs
  always_comb begin
    if (reset_seen && s6_tile) begin
      assert (s6_frame_start == (s6_tag[1:0] == 2'd0 && s6_tag[TAG_SOF]));
    end
  end

endmodule
