module fbc_two_level
  import fbc_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             issue,
  input  logic             s1_valid,
  input  logic             s2_valid,
  input  logic             s3_valid,
  input  logic             s4_valid,
  input  logic [11:0]      issue_minimum,
  input  logic [11:0]      issue_maximum,
  input  logic [7:0][11:0] s1_samples,
  input  logic [7:0][11:0] s3_samples,
  output logic [31:0]      s4_word,
  output logic [7:0][11:0] s4_recon,
  output logic [14:0]      s5_error
);

  logic [11:0]          threshold;
  logic [21:0]          s1_levels;
  logic [11:0]          s1_threshold;
  logic [7:0]           map;
  logic [29:0]          s2_fields;
  logic [29:0]          s3_fields;
  logic [29:0]          s4_fields;
  logic [7:0][11:0]     recon;
  logic [7:0][12:0]     differences;
  logic [7:0]           negative;
  logic [7:0][11:0]     magnitudes;
  logic [3:0][12:0]     pair_sums;
  logic [3:0][12:0]     s4_pair_sums;
  logic [14:0]          error;

  // S1 levels and threshold, S2 map
  assign threshold = 12'(({1'b0, issue_minimum} + {1'b0, issue_maximum} + 13'd1) >> 1);

  fbc_stage_register #(
    .WIDTH(34)
  ) u_stage1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(issue),
    .d({issue_minimum[11:1], issue_maximum[11:1], threshold}),
    .q({s1_levels, s1_threshold})
  );

  always_comb begin
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      map[i] = s1_samples[i] >= s1_threshold;
    end
  end

  fbc_stage_register #(
    .WIDTH(30)
  ) u_stage2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s1_valid),
    .d({s1_levels, map}),
    .q(s2_fields)
  );

  fbc_stage_register #(
    .WIDTH(30)
  ) u_stage3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s2_valid),
    .d(s2_fields),
    .q(s3_fields)
  );

  // S4 error in pairs of samples
  always_comb begin
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      if (s3_fields[i]) begin
        recon[i] = {s3_fields[18:8], s3_fields[18]};
      end else begin
        recon[i] = {s3_fields[29:19], s3_fields[29]};
      end
    end
  end

  // a negative difference is inverted and its +1 joins the pair sum
  always_comb begin
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      differences[i] = {1'b0, recon[i]} - {1'b0, s3_samples[i]};
      negative[i] = differences[i][12];
      magnitudes[i] = differences[i][11:0] ^ {12{negative[i]}};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_sums[i] = 13'(magnitudes[2*i]) + 13'(magnitudes[2*i+1]) + 13'(negative[2*i]) + 13'(negative[2*i+1]);
    end
  end

  fbc_stage_register #(
    .WIDTH(82)
  ) u_stage4 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s3_valid),
    .d({s3_fields, pair_sums}),
    .q({s4_fields, s4_pair_sums})
  );

  assign s4_word = {MODE_TWO_LEVEL, s4_fields};

  always_comb begin
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      if (s4_fields[i]) begin
        s4_recon[i] = {s4_fields[18:8], s4_fields[18]};
      end else begin
        s4_recon[i] = {s4_fields[29:19], s4_fields[29]};
      end
    end
  end

  // S5 error
  assign error = 15'(s4_pair_sums[0]) + 15'(s4_pair_sums[1]) + 15'(s4_pair_sums[2]) + 15'(s4_pair_sums[3]);

  fbc_stage_register #(
    .WIDTH(15)
  ) u_stage5 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s4_valid),
    .d(error),
    .q(s5_error)
  );

endmodule
