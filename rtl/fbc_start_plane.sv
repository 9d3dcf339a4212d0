module fbc_start_plane
  import fbc_pkg::*;
#(
  parameter logic [1:0] MODE = MODE_PREDICT
) (
  input  logic [7:0][11:0]      values,
  output logic [3:0]            start_plane,
  output logic [1:0][3:0][3:0]  nibbles
);

  logic [11:0] extent;
  logic [11:0] leading;
  logic [7:0][14:0] padded;

  // bit k of extent set means SP is at least k
  always_comb begin
    extent = 12'd1;
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      if (MODE == MODE_PREDICT) begin
        extent[11:1] = extent[11:1] | (values[i][10:0] ^ {11{values[i][11]}});
      end else begin
        extent = extent | values[i];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      leading[k] = extent[k] & ~|(extent >> (k + 1));
    end
  end

  always_comb begin
    start_plane = '0;
    for (int k = 0; k < 12; k++) begin
      start_plane = start_plane | ({4{leading[k]}} & 4'(k));
    end
  end

  // planes below bit 0 read as zero
  always_comb begin
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      padded[i] = {values[i], 3'b000};
    end
  end

  // plane j of a half, samples in nibble order msb first
  always_comb begin
    nibbles = '0;
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        for (int q = 0; q < 4; q++) begin
          for (int k = 0; k < 12; k++) begin
            nibbles[h][j][3-q] = nibbles[h][j][3-q] | (leading[k] & padded[4*(q/2) + 2*h + q%2][k+3-j]);
          end
        end
      end
    end
  end

endmodule
