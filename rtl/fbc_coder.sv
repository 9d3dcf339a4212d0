module fbc_coder
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [95:0] issue_data,
  input  logic [3:0]  issue_tag,
  input  logic [14:0] issue_sum,
  input  logic [11:0] issue_minimum,
  input  logic [11:0] issue_maximum,
  input  logic        issue_segment_start,
  input  logic        issue_two_level_enable,
  output logic        s6_valid,
  output logic        s6_tile,
  output logic        s6_config,
  output logic [3:0]  s6_tag,
  output logic [31:0] s6_word,
  output logic [95:0] s6_data
);

  logic                             s1_valid;
  logic                             s2_valid;
  logic                             s3_valid;
  logic                             s4_valid;
  logic                             s5_valid;
  logic [1:0][11:0]                 prediction;
  logic [7:0][11:0]                 s1_samples;
  logic [7:0][11:0]                 s2_samples;
  logic [7:0][11:0]                 s3_samples;
  logic [7:0][11:0]                 s4_samples;
  logic [1:0][11:0]                 s1_prediction;
  logic [1:0][11:0]                 s2_prediction;
  logic [1:0][11:0]                 s3_prediction;
  logic [1:0]                       s1_window;
  logic [1:0]                       s2_window;
  logic [1:0]                       s3_window;
  logic [3:0]                       s1_tag;
  logic [3:0]                       s2_tag;
  logic [3:0]                       s3_tag;
  logic [3:0]                       s4_tag;
  logic [3:0]                       s5_tag;
  logic                             s1_two_level_enable;
  logic                             s2_two_level_enable;
  logic                             s3_two_level_enable;
  logic                             s4_two_level_enable;
  logic                             s5_two_level_enable;
  logic [CANDIDATES-1:0][31:0]      s4_words;
  logic [CANDIDATES-1:0][7:0][11:0] s4_recons;
  logic [CANDIDATES-1:0][14:0]      s5_errors;
  logic [31:0]                      s4_two_level_word;
  logic [7:0][11:0]                 s4_two_level_recon;
  logic [14:0]                      s5_two_level_error;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s6_tile <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s6_tile <= s5_valid & (s5_tag[1:0] != KIND_CONFIG);
    end
  end

  // beat, prediction and window carried along
  fbc_stage_register #(
    .WIDTH(127)
  ) u_stage1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(issue),
    .d({issue_data, prediction, issue_sum[14:13], issue_tag, issue_two_level_enable}),
    .q({s1_samples, s1_prediction, s1_window, s1_tag, s1_two_level_enable})
  );

  fbc_stage_register #(
    .WIDTH(127)
  ) u_stage2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s1_valid),
    .d({s1_samples, s1_prediction, s1_window, s1_tag, s1_two_level_enable}),
    .q({s2_samples, s2_prediction, s2_window, s2_tag, s2_two_level_enable})
  );

  fbc_stage_register #(
    .WIDTH(127)
  ) u_stage3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s2_valid),
    .d({s2_samples, s2_prediction, s2_window, s2_tag, s2_two_level_enable}),
    .q({s3_samples, s3_prediction, s3_window, s3_tag, s3_two_level_enable})
  );

  fbc_stage_register #(
    .WIDTH(101)
  ) u_stage4 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s3_valid),
    .d({s3_samples, s3_tag, s3_two_level_enable}),
    .q({s4_samples, s4_tag, s4_two_level_enable})
  );

  fbc_stage_register #(
    .WIDTH(5)
  ) u_stage5 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s4_valid),
    .d({s4_tag, s4_two_level_enable}),
    .q({s5_tag, s5_two_level_enable})
  );

  // candidate coders, mode k
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
    fbc_candidate_coder #(
      .MODE(2'(k))
    ) u_candidate_coder (
      .clk(clk),
      .scan_en(scan_en),
      .issue(issue),
      .s1_valid(s1_valid),
      .s2_valid(s2_valid),
      .s3_valid(s3_valid),
      .s4_valid(s4_valid),
      .issue_samples(issue_data),
      .prediction(prediction),
      .s1_samples(s1_samples),
      .s1_window(s1_window),
      .s3_prediction(s3_prediction),
      .s3_window(s3_window),
      .s4_samples(s4_samples),
      .s4_word(s4_words[k]),
      .s4_recon(s4_recons[k]),
      .s5_error(s5_errors[k])
    );
  end

  if (TWO_LEVEL) begin : g_two_level
    fbc_two_level u_two_level (
      .clk(clk),
      .scan_en(scan_en),
      .issue(issue),
      .s1_valid(s1_valid),
      .s2_valid(s2_valid),
      .s3_valid(s3_valid),
      .s4_valid(s4_valid),
      .issue_minimum(issue_minimum),
      .issue_maximum(issue_maximum),
      .s1_samples(s1_samples),
      .s3_samples(s3_samples),
      .s4_word(s4_two_level_word),
      .s4_recon(s4_two_level_recon),
      .s5_error(s5_two_level_error)
    );
  end else begin : g_one_level
    assign s4_two_level_word = '0;
    assign s4_two_level_recon = '0;
    assign s5_two_level_error = '0;
  end

  // S6 select and left columns
  fbc_select u_select (
    .clk(clk),
    .scan_en(scan_en),
    .s5_valid(s5_valid),
    .s5_tag(s5_tag),
    .s5_two_level_enable(s5_two_level_enable),
    .s5_errors(s5_errors),
    .s4_words(s4_words),
    .s4_recons(s4_recons),
    .s5_two_level_error(s5_two_level_error),
    .s4_two_level_word(s4_two_level_word),
    .s4_two_level_recon(s4_two_level_recon),
    .s4_samples(s4_samples),
    .issue_tag(issue_tag),
    .issue_segment_start(issue_segment_start),
    .prediction(prediction),
    .s6_config(s6_config),
    .s6_tag(s6_tag),
    .s6_word(s6_word),
    .s6_data(s6_data)
  );

endmodule
