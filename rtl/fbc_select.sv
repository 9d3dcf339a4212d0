module fbc_select
  import fbc_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             s5_valid,
  input  logic [3:0]                       s5_tag,
  input  logic                             s5_two_level_enable,
  input  logic [CANDIDATES-1:0][14:0]      s5_errors,
  input  logic [CANDIDATES-1:0][31:0]      s4_words,
  input  logic [CANDIDATES-1:0][7:0][11:0] s4_recons,
  input  logic [14:0]                      s5_two_level_error,
  input  logic [31:0]                      s4_two_level_word,
  input  logic [7:0][11:0]                 s4_two_level_recon,
  input  logic [7:0][11:0]                 s4_samples,
  input  logic [3:0]                       issue_tag,
  input  logic                             issue_segment_start,
  output logic [1:0][11:0]                 prediction,
  output logic                             s6_config,
  output logic [3:0]                       s6_tag,
  output logic [31:0]                      s6_word,
  output logic [95:0]                      s6_data
);

  logic [CANDIDATES-1:0][CANDIDATES-1:0] not_above;
  logic [CANDIDATES-1:0]                 wins;
  logic [CANDIDATES-1:0]                 two_level_below;
  logic                                  configuration;
  logic                                  take_two_level;
  logic [CANDIDATES-1:0]                 take;
  logic [31:0]                           word;
  logic [7:0][11:0]                      data;
  logic [2:0]                            column_enable;
  logic [2:0][1:0][11:0]                 columns;

  // pairwise compares, the lower mode wins a tie
  always_comb begin
    not_above = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int j = k + 1; j < CANDIDATES; j++) begin
        not_above[k][j] = s5_errors[k] <= s5_errors[j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      wins[k] = 1'b1;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < k) begin
          wins[k] = wins[k] & ~not_above[j][k];
        end else if (j > k) begin
          wins[k] = wins[k] & not_above[k][j];
        end
      end
    end
  end

  // two-level only when strictly better than the winner
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      two_level_below[k] = s5_two_level_error < s5_errors[k];
    end
  end

  assign configuration = s5_tag[1:0] == KIND_CONFIG;
  assign take_two_level = TWO_LEVEL & s5_two_level_enable & ~configuration & |(wins & two_level_below);
  assign take = wins & {CANDIDATES{~configuration & ~take_two_level}};

  // words, recons and samples come from the S4 register, which still holds this
  // beat because beats enter S1 at least two cycles apart
  always_comb begin
    word = '0;
    data = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      word = word | ({32{take[k]}} & s4_words[k]);
      data = data | ({96{take[k]}} & s4_recons[k]);
    end
    word = word | ({32{take_two_level}} & s4_two_level_word);
    data = data | ({96{take_two_level}} & s4_two_level_recon);
    data = data | ({96{configuration}} & s4_samples);
  end

  fbc_stage_register #(
    .WIDTH(133)
  ) u_stage6 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s5_valid),
    .d({configuration, s5_tag, word, data}),
    .q({s6_config, s6_tag, s6_word, s6_data})
  );

  // left column of each component
  for (genvar c = 0; c < COMPONENTS; c++) begin : g_column
    assign column_enable[c] = s5_valid & (s5_tag[1:0] == 2'(c));

    fbc_stage_register #(
      .WIDTH(24)
    ) u_column (
      .clk(clk),
      .scan_en(scan_en),
      .enable(column_enable[c]),
      .d({data[7], data[3]}),
      .q(columns[c])
    );
  end

  always_comb begin
    if (issue_segment_start) begin
      prediction = {12'd2048, 12'd2048};
    end else begin
      case (issue_tag[1:0])
        2'd0: prediction = columns[0];
        2'd1: prediction = columns[1];
        default: prediction = columns[2];
      endcase
    end
  end

endmodule
