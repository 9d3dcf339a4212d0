module fbc_error_sum
  import fbc_pkg::*;
(
  input  logic [7:0][11:0] recon,
  input  logic [7:0][11:0] source,
  output logic [14:0]      sum
);

  logic [7:0][12:0] differences;
  logic [7:0]       negative;
  logic [7:0][11:0] magnitudes;

  // a negative difference is inverted here and its +1 joins the sum
  always_comb begin
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      differences[i] = {1'b0, recon[i]} - {1'b0, source[i]};
      negative[i] = differences[i][12];
      magnitudes[i] = differences[i][11:0] ^ {12{negative[i]}};
    end
  end

  always_comb begin
    sum = 15'($countones(negative));
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      sum = sum + 15'(magnitudes[i]);
    end
  end

endmodule
