module fbc_tile_stats
  import fbc_pkg::*;
(
  input  logic [95:0] data,
  output logic [14:0] sum,
  output logic [11:0] minimum,
  output logic [11:0] maximum
);

  logic [7:0][11:0] samples;
  logic [3:0][11:0] pair_low;
  logic [3:0][11:0] pair_high;
  logic [3:0][3:0]  low_order;
  logic [3:0][3:0]  high_order;
  logic [3:0]       low_wins;
  logic [3:0]       high_wins;

  assign samples = data;

  // sum
  always_comb begin
    sum = '0;
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      sum = sum + 15'(samples[i]);
    end
  end

  // pairs, one compare gives both ends
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (samples[2*i] < samples[2*i+1]) begin
        pair_low[i] = samples[2*i];
        pair_high[i] = samples[2*i+1];
      end else begin
        pair_low[i] = samples[2*i+1];
        pair_high[i] = samples[2*i];
      end
    end
  end

  // extremes of four, every compare side by side
  always_comb begin
    low_order = '0;
    high_order = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        low_order[i][j] = pair_low[i] <= pair_low[j];
        high_order[i][j] = pair_high[i] >= pair_high[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low_wins[i] = 1'b1;
      high_wins[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          low_wins[i] = low_wins[i] & ~low_order[j][i];
          high_wins[i] = high_wins[i] & ~high_order[j][i];
        end else if (j > i) begin
          low_wins[i] = low_wins[i] & low_order[i][j];
          high_wins[i] = high_wins[i] & high_order[i][j];
        end
      end
    end
  end

  always_comb begin
    minimum = '0;
    maximum = '0;
    for (int i = 0; i < 4; i++) begin
      minimum = minimum | ({12{low_wins[i]}} & pair_low[i]);
      maximum = maximum | ({12{high_wins[i]}} & pair_high[i]);
    end
  end

endmodule
