module fbc_packer
  import fbc_pkg::*;
#(
  parameter logic [1:0] MODE = MODE_PREDICT
) (
  input  logic [3:0]            start_plane,
  input  logic [1:0][1:0]       decisions,
  input  logic [1:0][3:0][3:0]  fields,
  input  logic [1:0]            window,
  output logic [31:0]           word,
  output logic [7:0][4:0]       planes
);

  localparam int PAYLOAD_BITS = (MODE == MODE_WINDOW) ? 20 : 22;
  localparam logic [1:0] RAW = 2'd3;

  // layout bits are {left raw, right raw}
  function automatic bit raw_half(int layout, int half);
    return ((layout >> (1 - half)) & 1) != 0;
  endfunction

  // payload bits of each element, plane by plane and left before right, or the lowest of them
  function automatic logic [3:0][3:0][1:0][4:0] element_table(bit lowest);
    logic [3:0][3:0][1:0][4:0] result;
    int remaining;
    int size;
    int sent;
    bit stopped;
    result = '0;
    for (int layout = 0; layout < 4; layout++) begin
      remaining = PAYLOAD_BITS;
      stopped = 1'b0;
      for (int j = 0; j < 4; j++) begin
        for (int h = 0; h < 2; h++) begin
          size = raw_half(layout, h) ? 4 : 3;
          sent = 0;
          if (!stopped) begin
            if (size <= remaining) begin
              sent = size;
            end else if (raw_half(layout, h)) begin
              sent = remaining;
            end else begin
              stopped = 1'b1;
            end
            remaining = remaining - sent;
            if (remaining == 0) begin
              stopped = 1'b1;
            end
          end
          result[layout][j][h] = lowest ? 5'(remaining) : 5'(sent);
        end
      end
    end
    return result;
  endfunction

  localparam logic [3:0][3:0][1:0][4:0] SENT = element_table(1'b0);
  localparam logic [3:0][3:0][1:0][4:0] LOWEST = element_table(1'b1);

  // planes that each sample receives, counted from plane 0
  function automatic logic [3:0][7:0][2:0] kept_table();
    logic [3:0][7:0][2:0] result;
    int half;
    int position;
    result = '0;
    for (int layout = 0; layout < 4; layout++) begin
      for (int i = 0; i < TILE_SAMPLES; i++) begin
        half = (i % 4) / 2;
        position = 2 * (i / 4) + i % 2;
        for (int j = 0; j < 4; j++) begin
          if (!raw_half(layout, half) && SENT[layout][j][half] == 5'd3) begin
            result[layout][i] = result[layout][i] + 3'd1;
          end else if (raw_half(layout, half) && position < int'(SENT[layout][j][half])) begin
            result[layout][i] = result[layout][i] + 3'd1;
          end
        end
      end
    end
    return result;
  endfunction

  localparam logic [3:0][7:0][2:0] KEPT = kept_table();

  logic                            raw_left;
  logic                            raw_right;
  logic [3:0]                      layout_select;
  logic [3:0][PAYLOAD_BITS-1:0]    layout_payloads;
  logic [PAYLOAD_BITS-1:0]         payload;
  logic [1:0][3:0][3:0]            received;
  logic [7:0][3:0]                 receives;
  logic [7:0][4:0]                 rounds;

  assign raw_left = decisions[0] == RAW;
  assign raw_right = decisions[1] == RAW;

  always_comb begin
    for (int layout = 0; layout < 4; layout++) begin
      layout_select[layout] = {raw_left, raw_right} == 2'(layout);
    end
  end

  // four fixed layouts
  always_comb begin
    for (int layout = 0; layout < 4; layout++) begin
      layout_payloads[layout] = '0;
      for (int j = 0; j < 4; j++) begin
        for (int h = 0; h < 2; h++) begin
          for (int t = 0; t < 4; t++) begin
            if (t < int'(SENT[layout][j][h])) begin
              if (raw_half(layout, h)) begin
                layout_payloads[layout][int'(LOWEST[layout][j][h]) + int'(SENT[layout][j][h]) - 1 - t] = fields[h][j][3-t];
              end else begin
                layout_payloads[layout][int'(LOWEST[layout][j][h]) + int'(SENT[layout][j][h]) - 1 - t] = fields[h][j][2-t];
              end
            end
          end
        end
      end
    end
  end

  always_comb begin
    payload = '0;
    for (int layout = 0; layout < 4; layout++) begin
      payload = payload | ({PAYLOAD_BITS{layout_select[layout]}} & layout_payloads[layout]);
    end
  end

  if (MODE == MODE_WINDOW) begin : g_window_word
    assign word = {MODE, window, start_plane, decisions[0], decisions[1], payload};
  end else begin : g_plain_word
    assign word = {MODE, start_plane, decisions[0], decisions[1], payload};
  end

  // nibble of each half and plane as the decoder sees it
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 4; j++) begin
        case (decisions[h])
          2'd0: received[h][j] = CODEBOOKS[0][fields[h][j][2:0]];
          2'd1: received[h][j] = CODEBOOKS[1][fields[h][j][2:0]];
          2'd2: received[h][j] = CODEBOOKS[2][fields[h][j][2:0]];
          default: received[h][j] = fields[h][j];
        endcase
      end
    end
  end

  // planes received by each sample, and the rounding bit at the first dropped plane
  always_comb begin
    receives = '0;
    rounds = '0;
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      for (int layout = 0; layout < 4; layout++) begin
        for (int j = 0; j < 4; j++) begin
          if (j < int'(KEPT[layout][i])) begin
            receives[i][j] = receives[i][j] | layout_select[layout];
          end
        end
        for (int j = 0; j < 5; j++) begin
          if (j == int'(KEPT[layout][i])) begin
            rounds[i][j] = rounds[i][j] | (layout_select[layout] & (32'(start_plane) >= j));
          end
        end
      end
    end
  end

  // plane j of a sample lands in bit 4 - j
  always_comb begin
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      for (int j = 0; j < 4; j++) begin
        planes[i][4-j] = (received[(i % 4) / 2][j][3 - 2 * (i / 4) - i % 2] & receives[i][j]) | rounds[i][j];
      end
      planes[i][0] = rounds[i][4];
    end
  end

endmodule
