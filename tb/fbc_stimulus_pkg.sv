package fbc_stimulus_pkg;

  import fbc_model_pkg::*;

  typedef enum int {
    TILE_FLAT,
    TILE_RAMP,
    TILE_SOFT_NOISE,
    TILE_FULL_NOISE,
    TILE_BLACK_WHITE,
    TILE_WHITE,
    TILE_BLACK,
    TILE_CHECKER,
    TILE_TEXT,
    TILE_WHITE_OUTLIER,
    TILE_BLACK_OUTLIER,
    TILE_MIXED_HALVES,
    TILE_WINDOW_EDGE,
    TILE_KINDS
  } tile_kind_t;

  // picture content and special tiles
  class stimulus;

    static function int mix(int value);
      logic [31:0] x;
      x = 32'(value);
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      return int'(x & 32'h7fffffff);
    endfunction

    static function int noise(int px, int py, int component, int frame);
      return mix(px * 7919 + py * 104729 + component * 1299709 + frame * 15485863);
    endfunction

    static function int triangle(int phase, int period);
      int p;
      p = phase % period;
      return (p < period / 2) ? p : period - p;
    endfunction

    // synthetic picture: smooth shading, texture, text and hard edges in vertical bands
    static function int picture_sample(int px, int py, int component, int frame);
      int shade;
      int value;
      int band;
      shade = 500 + 6 * px + 20 * py + 700 * component + 12 * frame;
      shade = 400 + shade % 3200;
      band = (px / 48) % 4;
      case (band)
        0: value = shade + 6 * triangle(px + 2 * py + 5 * frame, 40) - 120;
        1: value = shade + noise(px, py, component, frame) % 193 - 96;
        2: begin
          value = 3500 - 500 * component;
          if (((px % 6) < 2 || (py % 4) == 0) && (noise(px / 6, py / 4, 0, frame) % 3 != 0)) begin
            value = 180 + 60 * component;
          end
        end
        default: begin
          value = ((px / 9 + py / 3 + frame) % 2 == 0) ? 4095 : 0;
          if (noise(px, py, component, frame) % 5 == 0) begin
            value = shade;
          end
        end
      endcase
      return tile_codec::limit(value, 0, 4095);
    endfunction

    static function logic [95:0] picture_tile(int x, int y, int component, int frame);
      logic [95:0] tile;
      for (int i = 0; i < 8; i++) begin
        tile[12 * i +: 12] = 12'(picture_sample(4 * x + i % 4, 2 * y + i / 4, component, frame));
      end
      return tile;
    endfunction

    static function logic [95:0] special_tile(tile_kind_t kind);
      logic [95:0] tile;
      int level;
      int other;
      int spot;
      int amplitude;
      level = $urandom_range(0, 4095);
      other = $urandom_range(0, 4095);
      spot = $urandom_range(0, 7);
      amplitude = 1 << $urandom_range(0, 11);
      for (int i = 0; i < 8; i++) begin
        case (kind)
          TILE_FLAT: tile[12 * i +: 12] = 12'(level);
          TILE_RAMP: tile[12 * i +: 12] = 12'(tile_codec::limit(level + (i % 4) * (amplitude / 8) + (i / 4) * (amplitude / 16), 0, 4095));
          TILE_SOFT_NOISE: tile[12 * i +: 12] = 12'(tile_codec::limit(level + $urandom_range(0, amplitude) - amplitude / 2, 0, 4095));
          TILE_FULL_NOISE: tile[12 * i +: 12] = 12'($urandom_range(0, 4095));
          TILE_BLACK_WHITE: tile[12 * i +: 12] = $urandom_range(0, 1) ? 12'd4095 : 12'd0;
          TILE_WHITE: tile[12 * i +: 12] = 12'd4095;
          TILE_BLACK: tile[12 * i +: 12] = 12'd0;
          TILE_CHECKER: tile[12 * i +: 12] = ((i % 4 + i / 4 + spot) % 2 == 0) ? 12'd4095 : 12'd0;
          TILE_TEXT: tile[12 * i +: 12] = $urandom_range(0, 1) ? 12'(level) : 12'(other);
          TILE_WHITE_OUTLIER: tile[12 * i +: 12] = (i == spot) ? 12'd2047 : 12'd4095;
          TILE_BLACK_OUTLIER: tile[12 * i +: 12] = (i == spot) ? 12'd2048 : 12'd0;
          TILE_MIXED_HALVES: begin
            if (i % 4 < 2) begin
              tile[12 * i +: 12] = 12'(tile_codec::limit(level + ((spot >> (i % 2)) & 1) * amplitude, 0, 4095));
            end else begin
              tile[12 * i +: 12] = 12'($urandom_range(0, 4095));
            end
          end
          default: tile[12 * i +: 12] = 12'(tile_codec::limit(1024 * (spot % 4) + $urandom_range(0, 64) - 32, 0, 4095));
        endcase
      end
      return tile;
    endfunction

    static function logic [95:0] random_tile();
      return special_tile(tile_kind_t'($urandom_range(0, TILE_KINDS - 1)));
    endfunction

    // samples below 8, and below 2 or 4 in two columns of each segment, so the direct coders work at start planes 0 to 2
    static function logic [95:0] dark_tile(int x, int component, int frame);
      logic [95:0] tile;
      int top;
      case (x % 16)
        3: top = 2;
        11: top = 4;
        default: top = 8;
      endcase
      for (int i = 0; i < 8; i++) begin
        tile[12 * i +: 12] = 12'(noise(4 * x + i % 4, i / 4, component, frame) % top);
      end
      return tile;
    endfunction

  endclass

endpackage
