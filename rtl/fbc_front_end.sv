module fbc_front_end
  import fbc_pkg::*;
#(
  parameter logic [1:0] MODE = MODE_PREDICT
) (
  input  logic [7:0][11:0] samples,
  input  logic [1:0][11:0] prediction,
  input  logic [1:0]       window,
  output logic [7:0][11:0] values
);

  if (MODE == MODE_PREDICT) begin : g_residual
    logic [7:0][12:0] differences;

    always_comb begin
      for (int i = 0; i < TILE_SAMPLES; i++) begin
        differences[i] = {1'b0, samples[i]} - {1'b0, prediction[i / 4]};
      end
    end

    // limit to -2048 to 2047
    always_comb begin
      for (int i = 0; i < TILE_SAMPLES; i++) begin
        if (differences[i][12] == differences[i][11]) begin
          values[i] = differences[i][11:0];
        end else begin
          values[i] = {differences[i][12], {11{differences[i][11]}}};
        end
      end
    end
  end else if (MODE == MODE_WINDOW) begin : g_window
    always_comb begin
      for (int i = 0; i < TILE_SAMPLES; i++) begin
        if (samples[i][11:10] < window) begin
          values[i] = '0;
        end else if (samples[i][11:10] > window) begin
          values[i] = 12'd1023;
        end else begin
          values[i] = {2'b00, samples[i][9:0]};
        end
      end
    end
  end else begin : g_direct
    assign values = samples;
  end

endmodule
