module fbc_reconstruct
  import fbc_pkg::*;
#(
  parameter logic [1:0] MODE = MODE_PREDICT
) (
  input  logic [3:0]       start_plane,
  input  logic [7:0][4:0]  planes,
  input  logic [1:0][11:0] prediction,
  input  logic [1:0]       window,
  output logic [7:0][11:0] recon
);

  logic [7:0][11:0] values;
  logic [7:0][13:0] totals;

  // planes from bit SP down, with plane 0 copied above SP in mode 0
  always_comb begin
    values = '0;
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      for (int k = 0; k < 12; k++) begin
        if (start_plane == 4'(k)) begin
          if (MODE == MODE_PREDICT) begin
            values[i] = 12'($signed({planes[i], 7'b0}) >>> (11 - k));
          end else begin
            values[i] = 12'({planes[i], 7'b0} >> (11 - k));
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      totals[i] = {2'b00, prediction[i / 4]} + {{2{values[i][11]}}, values[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      if (MODE == MODE_PREDICT) begin
        if (totals[i][13]) begin
          recon[i] = '0;
        end else if (totals[i][12]) begin
          recon[i] = 12'd4095;
        end else begin
          recon[i] = totals[i][11:0];
        end
      end else if (MODE == MODE_WINDOW) begin
        recon[i] = {window, values[i][9:0]};
      end else begin
        recon[i] = values[i];
      end
    end
  end

endmodule
