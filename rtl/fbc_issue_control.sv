module fbc_issue_control
  import fbc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic [1:0] beat_kind,
  input  logic       word_taken,
  output logic       issue
);

  logic [COMPONENTS-1:0][2:0] component_hold;
  logic [3:0]                 words_reserved;
  logic [3:0]                 issue_words;
  logic [3:0]                 reserved_after_issue;
  logic                       tile_room;
  logic                       config_room;
  logic [COMPONENTS-1:0]      tile_ready;
  logic                       config_ready;
  logic                       kind_ready;

  // readiness for the next edge is registered, so that issue is a short
  // select behind the S0 register
  always_comb begin
    case (beat_kind)
      2'd0: kind_ready = tile_ready[0];
      2'd1: kind_ready = tile_ready[1];
      2'd2: kind_ready = tile_ready[2];
      default: kind_ready = config_ready;
    endcase
  end

  assign issue = beat_valid & kind_ready;

  // words_reserved counts the queue and the beats in S1 to S6
  always_comb begin
    issue_words = '0;
    if (issue) begin
      issue_words = (beat_kind == KIND_CONFIG) ? 4'd3 : 4'd1;
    end
  end

  assign reserved_after_issue = words_reserved + issue_words;

  // cw_ready arrives late, so it only selects between prepared results.
  // At most eight words are reserved, so a taken word leaves room for a tile.
  always_comb begin
    if (word_taken) begin
      tile_room = 1'b1;
      config_room = reserved_after_issue <= 4'(CW_QUEUE_DEPTH - 2);
    end else begin
      tile_room = reserved_after_issue <= 4'(CW_QUEUE_DEPTH - 1);
      config_room = reserved_after_issue <= 4'(CW_QUEUE_DEPTH - 3);
    end
  end

  // a tile's left column is written six edges after it enters S1, and
  // beats enter S1 two edges apart at the least
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      component_hold <= '0;
      words_reserved <= '0;
      tile_ready <= '0;
      config_ready <= 1'b0;
    end else begin
      for (int c = 0; c < COMPONENTS; c++) begin
        if (issue & (beat_kind == 2'(c))) begin
          component_hold[c] <= 3'd5;
        end else if (component_hold[c] != '0) begin
          component_hold[c] <= component_hold[c] - 3'd1;
        end

        tile_ready[c] <= ~issue & (component_hold[c] <= 3'd1) & tile_room;
      end

      config_ready <= ~issue & config_room;

      if (word_taken) begin
        words_reserved <= reserved_after_issue - 4'd1;
      end else begin
        words_reserved <= reserved_after_issue;
      end
    end
  end

endmodule
