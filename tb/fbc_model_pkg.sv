package fbc_model_pkg;

  import fbc_pkg::*;

  localparam logic [3:0] CODEBOOK [3][8] = '{
    '{4'b0000, 4'b1111, 4'b1110, 4'b0111, 4'b0011, 4'b1100, 4'b0001, 4'b1000},
    '{4'b0000, 4'b1111, 4'b1110, 4'b0111, 4'b1010, 4'b1001, 4'b0110, 4'b0101},
    '{4'b0000, 4'b1111, 4'b1110, 4'b0111, 4'b1101, 4'b1011, 4'b0010, 4'b0100}
  };

  localparam logic [1:0] DECISION_RAW = 2'd3;

  typedef struct {
    logic [31:0] word;
    logic [95:0] recon;
    int          error;
    bit          cut_nibble;
    bit          dropped_index;
    bit          all_raw;
    bit          limited;
  } coding_t;

  typedef struct {
    logic [95:0] recon;
    bit          cut_nibble;
    bit          dropped_index;
  } decoding_t;

  // tile coder and decoder of the specification
  class tile_codec;

    static function int sample(logic [95:0] data, int i);
      return int'(data[12 * i +: 12]);
    endfunction

    static function int limit(int value, int low, int high);
      if (value < low) begin
        return low;
      end
      if (value > high) begin
        return high;
      end
      return value;
    endfunction

    static function int absolute(int value);
      return (value < 0) ? -value : value;
    endfunction

    static function void unpack_tile(input logic [95:0] data, output int samples [8]);
      for (int i = 0; i < 8; i++) begin
        samples[i] = int'(data[12 * i +: 12]);
      end
    endfunction

    // sample order of a half-plane nibble, most significant bit first
    static function int half_sample(int half, int position);
      case (position)
        0: return 2 * half;
        1: return 2 * half + 1;
        2: return 2 * half + 4;
        default: return 2 * half + 5;
      endcase
    endfunction

    static function logic [3:0] nibble(int values [8], int plane_bit, int half);
      int first;
      first = 2 * half;
      return {values[first][plane_bit], values[first + 1][plane_bit], values[first + 4][plane_bit], values[first + 5][plane_bit]};
    endfunction

    static function int search_nearest(int group, logic [3:0] bits);
      int best;
      best = 0;
      for (int index = 1; index < 8; index++) begin
        if ($countones(bits ^ CODEBOOK[group][index]) < $countones(bits ^ CODEBOOK[group][best])) begin
          best = index;
        end
      end
      return best;
    endfunction

    // nearest pattern of every nibble, filled on first use
    static int nearest_table [3][16];
    static int distance_table [3][16];
    static bit tables_ready = 0;

    static function void prepare_tables();
      for (int group = 0; group < 3; group++) begin
        for (int bits = 0; bits < 16; bits++) begin
          nearest_table[group][bits] = search_nearest(group, 4'(bits));
          distance_table[group][bits] = $countones(4'(bits) ^ CODEBOOK[group][nearest_table[group][bits]]);
        end
      end
      tables_ready = 1;
    endfunction

    static function int nearest_index(int group, logic [3:0] bits);
      if (!tables_ready) begin
        prepare_tables();
      end
      return nearest_table[group][bits];
    endfunction

    static function int pattern_distance(int group, logic [3:0] bits);
      if (!tables_ready) begin
        prepare_tables();
      end
      return distance_table[group][bits];
    endfunction

    // one sample from its received planes and the rounding bit, before the limit
    static function int rebuild(logic [1:0] mode, int start_plane, int window, int received, bit sign, int kept, int prediction);
      int planes;
      int value;
      planes = start_plane + 1;
      value = received;
      if (kept < planes) begin
        value = value | (1 << (start_plane - kept));
      end
      if (mode == MODE_PREDICT) begin
        if (sign) begin
          value = value - (1 << (start_plane + 1));
        end
        value = prediction + value;
      end else if (mode == MODE_WINDOW) begin
        value = 1024 * window + value;
      end
      return value;
    endfunction

    static function int level_value(logic [10:0] level);
      return 2 * int'(level) + int'(level[10]);
    endfunction

    static function logic [95:0] two_level_recon(logic [31:0] word);
      logic [95:0] recon;
      for (int i = 0; i < 8; i++) begin
        recon[12 * i +: 12] = 12'(level_value(word[i] ? word[18:8] : word[29:19]));
      end
      return recon;
    endfunction

    // decoder: the coded word and the prediction of each row alone
    static function decoding_t decode(logic [31:0] word, int prediction_row0, int prediction_row1);
      decoding_t result;
      logic [1:0] mode;
      int start_plane;
      int window;
      int payload_bits;
      logic [21:0] payload;
      logic [1:0] decision [2];
      int received [8];
      int kept [8];
      int remaining;
      bit stop;
      int size;
      int element;
      logic [3:0] bits;
      int s;

      result.cut_nibble = 0;
      result.dropped_index = 0;
      mode = word[31:30];
      if (mode == MODE_TWO_LEVEL) begin
        result.recon = two_level_recon(word);
        return result;
      end

      if (mode == MODE_WINDOW) begin
        window = int'(word[29:28]);
        start_plane = int'(word[27:24]);
        decision[0] = word[23:22];
        decision[1] = word[21:20];
        payload = {2'b00, word[19:0]};
        payload_bits = 20;
      end else begin
        window = 0;
        start_plane = int'(word[29:26]);
        decision[0] = word[25:24];
        decision[1] = word[23:22];
        payload = word[21:0];
        payload_bits = 22;
      end

      for (int i = 0; i < 8; i++) begin
        received[i] = 0;
        kept[i] = 0;
      end

      remaining = payload_bits;
      stop = 0;
      for (int plane = 0; plane <= start_plane && !stop; plane++) begin
        for (int half = 0; half < 2 && !stop; half++) begin
          size = (decision[half] == DECISION_RAW) ? 4 : 3;
          if (size <= remaining) begin
            element = (int'(payload) >> (remaining - size)) & ((1 << size) - 1);
            remaining -= size;
            bits = (decision[half] == DECISION_RAW) ? 4'(element) : CODEBOOK[decision[half]][element];
            for (int position = 0; position < 4; position++) begin
              s = half_sample(half, position);
              if (bits[3 - position]) begin
                received[s] |= 1 << (start_plane - plane);
              end
              kept[s] = plane + 1;
            end
          end else if (decision[half] == DECISION_RAW) begin
            element = int'(payload) & ((1 << remaining) - 1);
            for (int position = 0; position < remaining; position++) begin
              s = half_sample(half, position);
              if (((element >> (remaining - 1 - position)) & 1) == 1) begin
                received[s] |= 1 << (start_plane - plane);
              end
              kept[s] = plane + 1;
            end
            remaining = 0;
            result.cut_nibble = 1;
          end else begin
            stop = 1;
            result.dropped_index = 1;
          end
          if (remaining == 0) begin
            stop = 1;
          end
        end
      end

      for (int i = 0; i < 8; i++) begin
        s = rebuild(mode, start_plane, window, received[i], ((received[i] >> start_plane) & 1) == 1,
                    kept[i], (i < 4) ? prediction_row0 : prediction_row1);
        result.recon[12 * i +: 12] = 12'(limit(s, 0, 4095));
      end
      return result;
    endfunction

    // plane coder of modes 0 to 2; values hold the W-bit codes
    static function coding_t code_planes(logic [1:0] mode, int source [8], int values [8], int start_plane,
                                            int window, int prediction_row0, int prediction_row1);
      coding_t result;
      int planes;
      int payload_bits;
      logic [1:0] decision [2];
      int group_error;
      int best_error;
      logic [21:0] payload;
      int remaining;
      bit stop;
      logic [3:0] bits;
      int index;
      int received [8];
      int kept [8];
      int s;
      int value;

      planes = start_plane + 1;
      payload_bits = (mode == MODE_WINDOW) ? 20 : 22;
      result.cut_nibble = 0;
      result.dropped_index = 0;
      result.all_raw = 0;

      // side decisions
      if (8 * planes <= payload_bits) begin
        decision[0] = DECISION_RAW;
        decision[1] = DECISION_RAW;
        result.all_raw = 1;
      end else begin
        for (int half = 0; half < 2; half++) begin
          decision[half] = DECISION_RAW;
          best_error = 1 << 20;
          for (int group = 0; group < 3; group++) begin
            group_error = 0;
            for (int plane = 0; plane < ((planes < 4) ? planes : 4); plane++) begin
              group_error += pattern_distance(group, nibble(values, start_plane - plane, half)) << (3 - plane);
            end
            if (group_error < best_error) begin
              best_error = group_error;
              decision[half] = (group_error <= 2) ? 2'(group) : DECISION_RAW;
            end
          end
        end
      end

      // payload and received planes
      for (int i = 0; i < 8; i++) begin
        received[i] = 0;
        kept[i] = 0;
      end
      payload = '0;
      remaining = payload_bits;
      stop = 0;
      for (int plane = 0; plane < planes && !stop; plane++) begin
        for (int half = 0; half < 2 && !stop; half++) begin
          bits = nibble(values, start_plane - plane, half);
          if (decision[half] == DECISION_RAW) begin
            if (remaining >= 4) begin
              payload |= 22'(bits) << (remaining - 4);
              remaining -= 4;
              for (int position = 0; position < 4; position++) begin
                kept[half_sample(half, position)] = plane + 1;
              end
            end else begin
              payload |= 22'(bits >> (4 - remaining));
              for (int position = 0; position < remaining; position++) begin
                kept[half_sample(half, position)] = plane + 1;
              end
              bits = bits & ~(4'hf >> remaining);
              remaining = 0;
              result.cut_nibble = 1;
            end
          end else begin
            if (remaining >= 3) begin
              index = nearest_index(int'(decision[half]), bits);
              payload |= 22'(index) << (remaining - 3);
              remaining -= 3;
              bits = CODEBOOK[decision[half]][index];
              for (int position = 0; position < 4; position++) begin
                kept[half_sample(half, position)] = plane + 1;
              end
            end else begin
              stop = 1;
              result.dropped_index = 1;
            end
          end
          if (!stop) begin
            for (int position = 0; position < 4; position++) begin
              s = half_sample(half, position);
              if (bits[3 - position]) begin
                received[s] |= 1 << (start_plane - plane);
              end
            end
          end
          if (remaining == 0) begin
            stop = 1;
          end
        end
      end

      if (mode == MODE_WINDOW) begin
        result.word = {mode, 2'(window), 4'(start_plane), decision[0], decision[1], payload[19:0]};
      end else begin
        result.word = {mode, 4'(start_plane), decision[0], decision[1], payload};
      end

      result.limited = 0;
      result.error = 0;
      for (int i = 0; i < 8; i++) begin
        value = rebuild(mode, start_plane, window, received[i], ((received[i] >> start_plane) & 1) == 1,
                        kept[i], (i < 4) ? prediction_row0 : prediction_row1);
        if (value != limit(value, 0, 4095)) begin
          result.limited = 1;
        end
        value = limit(value, 0, 4095);
        result.recon[12 * i +: 12] = 12'(value);
        result.error += absolute(value - source[i]);
      end
      return result;
    endfunction

    static function coding_t code_predict(int source [8], int prediction_row0, int prediction_row1);
      int values [8];
      int start_plane;
      start_plane = 0;
      for (int i = 0; i < 8; i++) begin
        values[i] = limit(source[i] - ((i < 4) ? prediction_row0 : prediction_row1), -2048, 2047);
        while (values[i] < -(1 << start_plane) || values[i] > (1 << start_plane) - 1) begin
          start_plane++;
        end
      end
      return code_planes(MODE_PREDICT, source, values, start_plane, 0, prediction_row0, prediction_row1);
    endfunction

    static function int least_plane(int values [8]);
      int largest;
      int start_plane;
      largest = 0;
      for (int i = 0; i < 8; i++) begin
        if (values[i] > largest) begin
          largest = values[i];
        end
      end
      start_plane = 0;
      while (largest >= (1 << (start_plane + 1))) begin
        start_plane++;
      end
      return start_plane;
    endfunction

    static function coding_t code_window(int source [8]);
      logic [14:0] total;
      int window;
      int values [8];
      total = '0;
      for (int i = 0; i < 8; i++) begin
        total += 15'(source[i]);
      end
      window = int'(total[14:13]);
      for (int i = 0; i < 8; i++) begin
        values[i] = limit(source[i], 1024 * window, 1024 * window + 1023) - 1024 * window;
      end
      return code_planes(MODE_WINDOW, source, values, least_plane(values), window, 0, 0);
    endfunction

    static function coding_t code_direct(int source [8]);
      return code_planes(MODE_DIRECT, source, source, least_plane(source), 0, 0, 0);
    endfunction

    static function coding_t code_two_level(int source [8]);
      coding_t result;
      int low;
      int high;
      int threshold;
      logic [7:0] map;
      low = 4095;
      high = 0;
      for (int i = 0; i < 8; i++) begin
        if (source[i] < low) begin
          low = source[i];
        end
        if (source[i] > high) begin
          high = source[i];
        end
      end
      threshold = (low + high + 1) >> 1;
      for (int i = 0; i < 8; i++) begin
        map[i] = source[i] >= threshold;
      end
      result.word = {MODE_TWO_LEVEL, 11'(low >> 1), 11'(high >> 1), map};
      result.recon = two_level_recon(result.word);
      result.error = 0;
      for (int i = 0; i < 8; i++) begin
        result.error += absolute(sample(result.recon, i) - source[i]);
      end
      result.cut_nibble = 0;
      result.dropped_index = 0;
      result.all_raw = 0;
      result.limited = 0;
      return result;
    endfunction

    // tile coder of this build: CANDIDATES and the revision from the package
    static function coding_t code_tile(logic [95:0] tile, int prediction_row0, int prediction_row1, bit two_level_enable);
      coding_t best;
      coding_t candidate;
      int source [8];
      unpack_tile(tile, source);
      best = code_predict(source, prediction_row0, prediction_row1);
      if (CANDIDATES >= 2) begin
        candidate = code_window(source);
        if (candidate.error < best.error) begin
          best = candidate;
        end
      end
      if (CANDIDATES >= 3) begin
        candidate = code_direct(source);
        if (candidate.error < best.error) begin
          best = candidate;
        end
      end
      if (TWO_LEVEL && two_level_enable) begin
        candidate = code_two_level(source);
        if (candidate.error < best.error) begin
          best = candidate;
        end
      end
      return best;
    endfunction

    // a segment decoded alone: its first tile predicts 2048
    static function void decode_segment(input logic [511:0] segment, output logic [95:0] recon [16]);
      int row0;
      int row1;
      decoding_t tile;
      row0 = 2048;
      row1 = 2048;
      for (int t = 0; t < 16; t++) begin
        tile = decode(segment[32 * t +: 32], row0, row1);
        recon[t] = tile.recon;
        row0 = sample(tile.recon, 3);
        row1 = sample(tile.recon, 7);
      end
    endfunction

  endclass

  function automatic logic [95:0] config_beat(logic [7:0] address, logic [31:0] value, bit pair, logic [31:0] next_value,
                                              logic [22:0] reserved);
    return {next_value, value, reserved, pair, address};
  endfunction

  function automatic logic [3:0] tile_tag(int component, bit frame_start, bit line_start);
    return {line_start, frame_start, 2'(component)};
  endfunction

  localparam logic [3:0] CONFIG_TAG = {2'b00, KIND_CONFIG};

  typedef struct {
    logic [95:0] recon;
    logic [3:0]  tag;
    longint      accepted;
    int          component;
    longint      number;
    int          position;
  } tile_expect_t;

  typedef struct {
    logic [39:0]  address;
    logic [511:0] data;
    int           component;
    int           frame;
    longint       first_number;
  } segment_expect_t;

  typedef struct {
    longint cycle;
    string  cause;
  } error_event_t;

  // A push or pop on a queue picked from an array by a variable index is lost in Verilator 5.046, so arrays of queues
  // hold this class and change it only through its methods.
  class fifo #(type T = int);

    T items [$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int size();
      return items.size();
    endfunction

  endclass

  // address and segment state of one component plane
  class plane_model;

    logic [31:0] open_words [$];
    longint open_first;
    bit open_line_start;
    bit line_pending;
    bit frame_first;
    logic [39:0] row_start;
    logic [39:0] last_address;
    segment_expect_t segments [$];

    function void reset();
      open_words.delete();
      segments.delete();
      open_first = 0;
      open_line_start = 0;
      line_pending = 0;
      frame_first = 0;
      row_start = '0;
      last_address = '0;
    endfunction

  endclass

  // stream-order model of one quadrant: lane coding and the top's segment, address and frame rules
  class quadrant_model;

    int quadrant;

    int left_row0 [3];
    int left_row1 [3];
    int position [3];
    bit two_level_enable;
    longint number [3];

    bit in_frame;
    int expected_component;
    int frame;
    logic [31:0] staged [10];
    logic [31:0] active [10];
    plane_model planes [3];

    tile_expect_t tiles [$];
    int frame_segments [int];
    error_event_t errors [$];
    int dropped_segments;

    int mode_count [4];
    int cut_nibbles;
    int dropped_indices;
    int all_raw_tiles;
    int limited_tiles;
    int consistency_failures;

    function new(int quadrant_number);
      quadrant = quadrant_number;
      frame = 0;
      for (int c = 0; c < 3; c++) begin
        number[c] = 0;
        planes[c] = new();
      end
      for (int m = 0; m < 4; m++) begin
        mode_count[m] = 0;
      end
      cut_nibbles = 0;
      dropped_indices = 0;
      all_raw_tiles = 0;
      limited_tiles = 0;
      consistency_failures = 0;
      dropped_segments = 0;
      reset();
    endfunction

    // the tiles still in the lane at a reset are flushed separately, one edge later
    function void reset();
      for (int c = 0; c < 3; c++) begin
        left_row0[c] = 2048;
        left_row1[c] = 2048;
        position[c] = 0;
        planes[c].reset();
      end
      for (int a = 0; a < 10; a++) begin
        staged[a] = '0;
        active[a] = '0;
      end
      two_level_enable = 0;
      in_frame = 0;
      expected_component = 0;
      errors.delete();
    endfunction

    function void clear_tiles();
      tiles.delete();
    endfunction

    function tile_expect_t take_tile();
      return tiles.pop_front();
    endfunction

    function segment_expect_t take_segment(int c);
      plane_model plane;
      plane = planes[c];
      return plane.segments.pop_front();
    endfunction

    function void note_error(longint cycle, string cause);
      error_event_t event_record;
      event_record.cycle = cycle;
      event_record.cause = cause;
      errors.push_back(event_record);
    endfunction

    function logic [39:0] base(int component);
      return {active[5 + 2 * component][7:0], active[4 + 2 * component][31:6], 6'd0};
    endfunction

    function logic [39:0] pitch();
      return {8'd0, active[2][31:6], 6'd0};
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] value);
      if (address == REG_LANE_CTRL) begin
        two_level_enable = value[0];
      end else if (address >= REG_LINE_PITCH && address <= REG_BASE2_HI) begin
        staged[address[3:0]] = value;
      end
    endfunction

    function void complete_segment(int c);
      plane_model plane;
      segment_expect_t segment;
      plane = planes[c];
      if (plane.frame_first) begin
        plane.row_start = base(c);
        segment.address = plane.row_start;
        plane.frame_first = 0;
      end else if (plane.open_line_start) begin
        plane.row_start = plane.row_start + pitch();
        segment.address = plane.row_start;
      end else begin
        segment.address = plane.last_address + 40'd64;
      end
      plane.last_address = segment.address;
      for (int t = 0; t < 16; t++) begin
        segment.data[32 * t +: 32] = plane.open_words[t];
      end
      segment.component = c;
      segment.frame = frame;
      segment.first_number = plane.open_first;
      plane.segments.push_back(segment);
      plane.open_words.delete();
    endfunction

    function void accept(logic [95:0] data, logic [3:0] tag, longint cycle);
      int c;
      bit frame_start;
      bit line_start;
      coding_t coding;
      decoding_t check;
      tile_expect_t tile;
      plane_model plane;
      int row0;
      int row1;

      if (tag[1:0] == KIND_CONFIG) begin
        write_register(data[7:0], data[63:32]);
        if (data[8] && data[7:0] != 8'hff) begin
          write_register(data[7:0] + 8'd1, data[95:64]);
        end
        return;
      end

      c = int'(tag[1:0]);
      frame_start = (c == 0) && tag[TAG_SOF];
      line_start = (c == 0) && tag[TAG_SOL];

      // rotation check
      if (c != expected_component && !frame_start) begin
        note_error(cycle, $sformatf("q%0d broken rotation, component %0d where %0d was expected", quadrant, c, expected_component));
      end
      expected_component = (c + 1) % 3;

      // frame start
      if (frame_start) begin
        for (int cc = 0; cc < 3; cc++) begin
          plane = planes[cc];
          position[cc] = 0;
          if (in_frame && plane.open_words.size() != 0) begin
            note_error(cycle, $sformatf("q%0d frame start drops an open segment of component %0d with %0d tiles",
                                        quadrant, cc, plane.open_words.size()));
            dropped_segments++;
          end
          plane.open_words.delete();
          plane.frame_first = 1;
          plane.line_pending = 0;
        end
        active = staged;
        frame++;
        in_frame = 1;
        frame_segments[frame] = int'(active[3][19:0]);
      end
      if (line_start) begin
        for (int cc = 0; cc < 3; cc++) begin
          planes[cc].line_pending = 1;
        end
      end

      // lane coding
      row0 = (position[c] == 0) ? 2048 : left_row0[c];
      row1 = (position[c] == 0) ? 2048 : left_row1[c];
      coding = tile_codec::code_tile(data, row0, row1, two_level_enable);
      check = tile_codec::decode(coding.word, row0, row1);
      if (check.recon !== coding.recon) begin
        consistency_failures++;
      end
      mode_count[coding.word[31:30]]++;
      cut_nibbles += coding.cut_nibble;
      dropped_indices += coding.dropped_index;
      all_raw_tiles += coding.all_raw;
      limited_tiles += coding.limited;
      left_row0[c] = tile_codec::sample(coding.recon, 3);
      left_row1[c] = tile_codec::sample(coding.recon, 7);

      tile.recon = coding.recon;
      tile.tag = tag;
      tile.accepted = cycle;
      tile.component = c;
      tile.number = number[c];
      tile.position = position[c];
      tiles.push_back(tile);
      position[c] = (position[c] + 1) % TILES_PER_SEGMENT;

      // segment assembly at the top
      if (in_frame) begin
        plane = planes[c];
        if (plane.open_words.size() == 0) begin
          plane.open_first = number[c];
          plane.open_line_start = plane.line_pending;
          plane.line_pending = 0;
        end
        plane.open_words.push_back(coding.word);
        if (plane.open_words.size() == TILES_PER_SEGMENT) begin
          complete_segment(c);
        end
      end
      number[c]++;
    endfunction

    function int segments_waiting(int c);
      return planes[c].segments.size();
    endfunction

    function bit segments_pending();
      return segments_waiting(0) != 0 || segments_waiting(1) != 0 || segments_waiting(2) != 0;
    endfunction

    function int oldest_pending_frame();
      int oldest;
      oldest = -1;
      for (int c = 0; c < 3; c++) begin
        if (segments_waiting(c) != 0 && (oldest < 0 || planes[c].segments[0].frame < oldest)) begin
          oldest = planes[c].segments[0].frame;
        end
      end
      return oldest;
    endfunction

  endclass

endpackage
