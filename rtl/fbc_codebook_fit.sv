module fbc_codebook_fit
  import fbc_pkg::*;
#(
  parameter int PAYLOAD_BITS = 22
) (
  input  logic [3:0]            start_plane,
  input  logic [1:0][3:0][3:0]  nibbles,
  output logic [1:0][1:0]       decisions,
  output logic [1:0][3:0][3:0]  fields
);

  localparam logic [1:0] RAW = 2'd3;

  // nearest pattern of each nibble: distance in bits 4:3, index in bits 2:0
  function automatic logic [2:0][15:0][4:0] nearest_table();
    logic [2:0][15:0][4:0] result;
    int distance;
    int best;
    for (int g = 0; g < 3; g++) begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        best = 5;
        result[g][nibble] = '0;
        for (int n = 0; n < 8; n++) begin
          distance = $countones(4'(nibble) ^ CODEBOOKS[g][n]);
          if (distance < best) begin
            best = distance;
            result[g][nibble] = {2'(distance), 3'(n)};
          end
        end
      end
    end
    return result;
  endfunction

  localparam logic [2:0][15:0][4:0] NEAREST = nearest_table();

  logic [1:0][3:0][2:0][2:0] indexes;
  logic [1:0][3:0][2:0][1:0] distances;
  logic [1:0][2:0][2:0]      tails;
  logic [1:0][2:0]           passes;
  logic                      all_raw;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        for (int g = 0; g < 3; g++) begin
          {distances[h][j][g], indexes[h][j][g]} = NEAREST[g][nibbles[h][j]];
        end
      end
    end
  end

  // an error of 2 or less needs exact planes 0 and 1, so only planes 2 and 3 are weighed
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int g = 0; g < 3; g++) begin
        tails[h][g] = {distances[h][2][g], 1'b0} + {1'b0, distances[h][3][g]};
        passes[h][g] = (distances[h][0][g] == 2'd0) & (distances[h][1][g] == 2'd0) & (tails[h][g] <= 3'd2);
      end
    end
  end

  assign all_raw = 8 * (32'(start_plane) + 1) <= PAYLOAD_BITS;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (all_raw) begin
        decisions[h] = RAW;
      end else if (passes[h][0] & (~passes[h][1] | (tails[h][0] <= tails[h][1])) & (~passes[h][2] | (tails[h][0] <= tails[h][2]))) begin
        decisions[h] = 2'd0;
      end else if (passes[h][1] & (~passes[h][2] | (tails[h][1] <= tails[h][2]))) begin
        decisions[h] = 2'd1;
      end else if (passes[h][2]) begin
        decisions[h] = 2'd2;
      end else begin
        decisions[h] = RAW;
      end
    end
  end

  // index of the chosen group, or the raw nibble
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        case (decisions[h])
          2'd0: fields[h][j] = {1'b0, indexes[h][j][0]};
          2'd1: fields[h][j] = {1'b0, indexes[h][j][1]};
          2'd2: fields[h][j] = {1'b0, indexes[h][j][2]};
          default: fields[h][j] = nibbles[h][j];
        endcase
      end
    end
  end

endmodule
