module fbc_status
  import fbc_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  input  logic [LANES-1:0]                               frame_start,
  input  logic [LANES-1:0]                               segment_answered,
  input  logic [LANES-1:0][FRAME_SEGMENT_COUNT_BITS-1:0] frame_segments,

  input  logic [LANES-1:0]                               rotation_error,
  input  logic [LANES-1:0]                               drop_error,
  input  logic                                           response_error,
  input  logic                                           unmatched_error,

  output logic [LANES-1:0]                               sts_frame_done,
  output logic                                           sts_error
);

  // answered writes counted in threes, one for each component plane
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [1:0]                          within_three;
    logic [FRAME_SEGMENT_COUNT_BITS-1:0] threes;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        within_three <= 2'd0;
        threes <= '0;
        sts_frame_done[k] <= 1'b0;
      end else if (frame_start[k]) begin
        within_three <= 2'd0;
        threes <= '0;
        sts_frame_done[k] <= 1'b0;
      end else begin
        if (segment_answered[k]) begin
          within_three <= within_three == 2'd2 ? 2'd0 : within_three + 2'd1;
          if (within_three == 2'd2) begin
            threes <= threes + 1'b1;
          end
        end
        if (threes == frame_segments[k] && frame_segments[k] != '0) begin
          sts_frame_done[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_error <= 1'b0;
    end else if (|rotation_error || |drop_error || response_error || unmatched_error) begin
      sts_error <= 1'b1;
    end
  end

endmodule
