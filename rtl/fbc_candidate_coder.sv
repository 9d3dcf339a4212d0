module fbc_candidate_coder
  import fbc_pkg::*;
#(
  parameter logic [1:0] MODE = MODE_PREDICT
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             issue,
  input  logic             s1_valid,
  input  logic             s2_valid,
  input  logic             s3_valid,
  input  logic             s4_valid,
  input  logic [7:0][11:0] issue_samples,
  input  logic [1:0][11:0] prediction,
  input  logic [7:0][11:0] s1_samples,
  input  logic [1:0]       s1_window,
  input  logic [1:0][11:0] s3_prediction,
  input  logic [1:0]       s3_window,
  input  logic [7:0][11:0] s4_samples,
  output logic [31:0]      s4_word,
  output logic [7:0][11:0] s4_recon,
  output logic [14:0]      s5_error
);

  localparam int PAYLOAD_BITS = (MODE == MODE_WINDOW) ? 20 : 22;

  logic [7:0][11:0]     values;
  logic [3:0]           start_plane;
  logic [1:0][3:0][3:0] nibbles;
  logic [3:0]           s2_start_plane;
  logic [1:0][3:0][3:0] s2_nibbles;
  logic [1:0][1:0]      decisions;
  logic [1:0][3:0][3:0] fields;
  logic [3:0]           s3_start_plane;
  logic [1:0][1:0]      s3_decisions;
  logic [1:0][3:0][3:0] s3_fields;
  logic [31:0]          word;
  logic [7:0][4:0]      planes;
  logic [7:0][11:0]     recon;
  logic [14:0]          error;

  // S1 residuals for prediction, S2 values for the direct coders
  if (MODE == MODE_PREDICT) begin : g_residual
    logic [7:0][11:0] residuals;

    fbc_front_end #(
      .MODE(MODE)
    ) u_front_end (
      .samples(issue_samples),
      .prediction(prediction),
      .window(2'b00),
      .values(residuals)
    );

    fbc_stage_register #(
      .WIDTH(96)
    ) u_stage1 (
      .clk(clk),
      .scan_en(scan_en),
      .enable(issue),
      .d(residuals),
      .q(values)
    );
  end else begin : g_direct
    fbc_front_end #(
      .MODE(MODE)
    ) u_front_end (
      .samples(s1_samples),
      .prediction(24'd0),
      .window(s1_window),
      .values(values)
    );
  end

  // S2 start plane and alignment
  fbc_start_plane #(
    .MODE(MODE)
  ) u_start_plane (
    .values(values),
    .start_plane(start_plane),
    .nibbles(nibbles)
  );

  fbc_stage_register #(
    .WIDTH(36)
  ) u_stage2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s1_valid),
    .d({start_plane, nibbles}),
    .q({s2_start_plane, s2_nibbles})
  );

  // S3 codebook fit and side decisions
  fbc_codebook_fit #(
    .PAYLOAD_BITS(PAYLOAD_BITS)
  ) u_codebook_fit (
    .start_plane(s2_start_plane),
    .nibbles(s2_nibbles),
    .decisions(decisions),
    .fields(fields)
  );

  fbc_stage_register #(
    .WIDTH(40)
  ) u_stage3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s2_valid),
    .d({s2_start_plane, decisions, fields}),
    .q({s3_start_plane, s3_decisions, s3_fields})
  );

  // S4 packing, kept planes and reconstruction
  fbc_packer #(
    .MODE(MODE)
  ) u_packer (
    .start_plane(s3_start_plane),
    .decisions(s3_decisions),
    .fields(s3_fields),
    .window(s3_window),
    .word(word),
    .planes(planes)
  );

  fbc_reconstruct #(
    .MODE(MODE)
  ) u_reconstruct (
    .start_plane(s3_start_plane),
    .planes(planes),
    .prediction(s3_prediction),
    .window(s3_window),
    .recon(recon)
  );

  fbc_stage_register #(
    .WIDTH(128)
  ) u_stage4 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(s3_valid),
    .d({word, recon}),
    .q({s4_word, s4_recon})
  );

  // S5 error of the reconstruction
  fbc_error_sum u_error_sum (
    .recon(s4_recon),
    .source(s4_samples),
    .sum(error)
  );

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
