module fbc_deep_stall_tb;

  import fbc_pkg::*;
  import fbc_model_pkg::*;
  import fbc_stimulus_pkg::*;

  localparam int WIDTH = 32;
  localparam logic [31:0] LINE_PITCH = 32'h0000_8000;

  // sweep: one frame long enough to run on at full rate through a stall of about 2,600 edges
  localparam int SWEEP_ROWS = 24;

  // phases are counted from the edge at which q0 takes the first tile of component 0 segment 8
  // (reference_segment)
  localparam int PHASES = 2 * COMPONENTS * TILES_PER_SEGMENT;

  // frame start: the stall ends shortly before the last tile of a 12-row frame, and a 4-row frame follows
  localparam int FIRST_ROWS = 12;
  localparam int SECOND_ROWS = 4;

  // frame end: 14 rows, the last segment's tiles slow
  localparam int END_ROWS = 14;

  // 22 segments of each component a frame (11 rows of 32 tiles), four frames a quadrant
  localparam int SHORT_ROWS = 11;
  localparam int SHORT_FRAMES = 4;

  localparam int STATUS_LATENCY = 8;
  localparam int TRIAL_CYCLES = 30000;

  real period_ns = 0.909;
  string test = "sweep";
  int phase_first = 0;
  int phase_last = PHASES - 1;
  int stall_cycles = 1100;
  int reference_segment = 8;
  int low_max = -1;
  int offset [4] = '{0, 0, 0, 0};
  int seed = 1;
  int positions [$];
  int lengths [$];
  int response_delay_min = 16;
  int response_delay_max = 40;
  int wait_max = -1;
  int tail_gap = 24;
  int gaps [$];
  int fixed_blanking = -1;
  int frame_gap = -1;
  int gap_rows = 0;
  int blanking = 0;

  logic vclk = 1'b0;
  logic rst_n = 1'b0;

  localparam string SIDE_NAME = "release 2.1";
  `include "fbc_deep_side.svh"
  fbc_top dut (.*);

  longint cycle = 0;
  bit in_trial = 0;
  int failures = 0;
  int trial_failures = 0;

  function void fail(string what);
    failures++;
    trial_failures++;
    if (failures <= 40) begin
      $display("CHECK FAILED cycle %0d: %s", cycle, what);
    end
  endfunction

  // Beat reads of the write buffer: a read of one pair followed within two edges by a read of the
  // other, which the AXI master issues when consecutive segments lie in different pairs.
  longint last_read = -1;
  int last_pair = 0;
  int switches [2];
  int switches_total [2];
  int highest_slot = 0;
  int highest_slot_total = 0;
  int flight_peak = 0;

  always @(posedge vclk) begin
    int slot;
    int pair;
    cycle++;
    if (in_trial && rst_n === 1'b1) begin
      if (dut.u_write_buffer.read_grant === 1'b1) begin
        slot = int'(dut.u_write_buffer.read_slot);
        pair = slot >= 32;
        if (last_read >= 0 && cycle - last_read <= 2 && pair != last_pair) begin
          switches[last_pair]++;
        end
        last_read = cycle;
        last_pair = pair;
        if (slot > highest_slot) begin
          highest_slot = slot;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (flight(k) > flight_peak) begin
          flight_peak = flight(k);
        end
      end
    end
  end

  // the slot of each lane's last completed segment when its second frame starts
  int entry_bits;
  int last_slot [4];
  int starts_seen [4];
  int end_pair1 = 0;

  always @(posedge vclk) begin
    int slot_bits;
    logic [31:0] entry;
    if (in_trial && rst_n === 1'b1) begin
      slot_bits = entry_bits - 5;
      if (dut.u_write_buffer.completed_valid === 1'b1) begin
        entry = 32'(dut.u_write_buffer.completed_entry);
        last_slot[entry >> (slot_bits + 3)] = int'((entry >> 1) & ((1 << slot_bits) - 1));
      end
      for (int k = 0; k < 4; k++) begin
        if (dut.frame_start[k] === 1'b1) begin
          starts_seen[k]++;
          if (starts_seen[k] == 2 && last_slot[k] >= 32) begin
            end_pair1++;
          end
        end
      end
    end
  end

  function int flight(int k);
    case (k)
      0: return int'(dut.u_segment_assembly.g_lane[0].in_flight);
      1: return int'(dut.u_segment_assembly.g_lane[1].in_flight);
      2: return int'(dut.u_segment_assembly.g_lane[2].in_flight);
      default: return int'(dut.u_segment_assembly.g_lane[3].in_flight);
    endcase
  endfunction

  // stimulus

  function logic [39:0] plane_base(int k, int c, int variant);
    return 40'h10_0000_0000 * (k + 1) + 40'h0_0100_0000 * c + 40'h0_0010_0000 * variant;
  endfunction

  // configuration, with the two-level mode on odd quadrants
  function void push_setup(int k, int variant, int frame_segments, int gap);
    logic [39:0] base;
    env.push(k, config_beat(REG_LANE_CTRL, 32'(k % 2), 1'b0, 32'd0, 23'd0), CONFIG_TAG, gap);
    env.push(k, config_beat(REG_LINE_PITCH, LINE_PITCH, 1'b1, 32'(frame_segments), 23'd0), CONFIG_TAG, 0);
    for (int c = 0; c < 3; c++) begin
      base = plane_base(k, c, variant);
      env.push(k, config_beat(8'(REG_BASE0_LO + 2 * c), {base[31:6], 6'd0}, 1'b1, {24'd0, base[39:32]}, 23'd0), CONFIG_TAG, 0);
    end
  endfunction

  // one frame at one tile every two cycles
  function void push_frame(int k, int variant, int rows, int gap, int picture);
    push_setup(k, variant, rows * WIDTH / TILES_PER_SEGMENT, gap);
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        for (int c = 0; c < 3; c++) begin
          env.push(k, stimulus::picture_tile(x + 40 * k, y, c, picture), tile_tag(c, x == 0 && y == 0 && c == 0, x == 0 && c == 0), 1);
        end
      end
    end
  endfunction

  // A frame that ends on the tile completing a component 0 segment, with components 1 and 2 one
  // tile short, so that their open segments are dropped and the frame start follows that segment's
  // last quarter write by two edges. The last segment's tiles come slowly, so that the lane's
  // earlier segments are all answered by then. The next frame's configuration is staged early.
  function void push_frame_end(int k, int gap);
    int frame_tiles;
    int number;
    frame_tiles = END_ROWS * WIDTH;
    push_setup(k, 0, 2 * END_ROWS - 1, gap);
    number = 0;
    for (int y = 0; y < END_ROWS; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        for (int c = 0; c < 3; c++) begin
          if (y == END_ROWS - 1 && x == WIDTH - 1 && c != 0) begin
            continue;
          end
          env.push(k, stimulus::picture_tile(x + 40 * k, y, c, 3), tile_tag(c, x == 0 && y == 0 && c == 0, x == 0 && c == 0),
                   number >= frame_tiles - TILES_PER_SEGMENT ? tail_gap : 1);
        end
        number++;
        if (y == 0 && x == WIDTH - 1) begin
          push_setup(k, 1, SECOND_ROWS * WIDTH / TILES_PER_SEGMENT, 0);
        end
      end
    end
    for (int y = 0; y < SECOND_ROWS; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        for (int c = 0; c < 3; c++) begin
          env.push(k, stimulus::picture_tile(x + 40 * k, y, c, 4), tile_tag(c, x == 0 && y == 0 && c == 0, x == 0 && c == 0), 1);
        end
      end
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge vclk);
    #(period_ns * 0.25ns);
  endtask

  // one trial: reset, the streams, the stall at the take of q0's component 0 tile stall_tile plus
  // phase, and every check once the streams are written
  task automatic run_trial(string kind, int stall_tile, int phase, int length);
    longint limit;
    trial_failures = 0;
    switches = '{0, 0};
    end_pair1 = 0;
    last_slot = '{0, 0, 0, 0};
    starts_seen = '{0, 0, 0, 0};
    highest_slot = 0;
    flight_peak = 0;
    last_read = -1;
    env.start_trial();
    env.stall_cycles = length;
    env.stall_tile = stall_tile;
    env.stall_phase = phase;
    env.response_delay_min = response_delay_min;
    env.response_delay_max = response_delay_max;

    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(2);
    for (int k = 0; k < 4; k++) begin
      case (kind)
        "sweep": push_frame(k, 0, SWEEP_ROWS, offset[k], phase);
        "frame_start": begin
          push_frame(k, 0, FIRST_ROWS, offset[k], stall_tile);
          push_frame(k, 1, SECOND_ROWS, 0, stall_tile + 1);
        end
        "frame_gap": begin
          push_frame(k, 0, gap_rows, offset[k], stall_tile);
          // planes 8 MB on, past the long first frame's rows
          push_frame(k, 8, SECOND_ROWS, blanking, stall_tile + 1);
        end
        "frame_end": push_frame_end(k, offset[k]);
        default: begin
          for (int f = 0; f < SHORT_FRAMES; f++) begin
            push_frame(k, f, SHORT_ROWS, f == 0 ? offset[k] : 0, f + stall_tile);
          end
        end
      endcase
    end
    in_trial = 1;
    env.in_trial = 1;
    limit = cycle + TRIAL_CYCLES;
    while (!env.settled() && cycle < limit) begin
      wait_cycles(1);
    end
    wait_cycles(2 * STATUS_LATENCY);
    if (cycle >= limit) begin
      fail($sformatf("watchdog: %s trial still running after %0d cycles", kind, TRIAL_CYCLES));
      env.report_state();
    end
    env.check_trial();
    env.end_trial();
    in_trial = 0;
    trial_failures += env.failures;
    failures += env.failures;
    env.failures = 0;
    switches_total[0] += switches[0];
    switches_total[1] += switches[1];
    if (highest_slot > highest_slot_total) begin
      highest_slot_total = highest_slot;
    end
  endtask

  // qK_ready before the stall, in it and after it; streams at full rate never see it low before
  function void check_ready(output int longest, output longint first_fall, output int after_longest, output int after_total);
    longint stall_end;
    stall_end = env.stall_start + env.stall_cycles;
    longest = 0;
    first_fall = -1;
    after_longest = 0;
    after_total = 0;
    for (int k = 0; k < 4; k++) begin
      if (env.first_low(k) >= 0 && (env.stall_start < 0 || env.first_low(k) < env.stall_start)) begin
        fail($sformatf("q%0d_ready low at edge %0d, before the stall", k, env.first_low(k)));
      end
      if (env.first_low(k) >= 0 && (first_fall < 0 || env.first_low(k) - env.stall_start < first_fall)) begin
        first_fall = env.first_low(k) - env.stall_start;
      end
      if (env.longest_low(k, 0, -1) > longest) begin
        longest = env.longest_low(k, 0, -1);
      end
      if (env.longest_low(k, stall_end, -1) > after_longest) begin
        after_longest = env.longest_low(k, stall_end, -1);
      end
      after_total += env.low_total(k, stall_end, -1);
    end
    if (low_max >= 0 && longest > low_max) begin
      fail($sformatf("longest qK_ready low run %0d cycles, at most %0d allowed", longest, low_max));
    end
  endfunction

  // 1,100 edges, or a longer stall that finds the cover, at every phase of the segment round
  task automatic test_sweep();
    int longest;
    longint first_fall;
    int after_longest;
    int after_total;
    for (int p = phase_first; p <= phase_last; p++) begin
      run_trial("sweep", TILES_PER_SEGMENT * reference_segment, p, stall_cycles);
      check_ready(longest, first_fall, after_longest, after_total);
      $display("TRIAL sweep phase %0d stall %0d fall %0d longest %0d after %0d highest %0d upward %0d downward %0d peak %0d failures %0d", p,
               stall_cycles, first_fall, longest, after_total, highest_slot, switches[0], switches[1], flight_peak, trial_failures);
    end
  endtask

  // A 1,100-edge stall that ends X edges before the last tile of the first frame: the next frame's
  // start then waits until every segment of the lane is answered.
  task automatic test_frame_start();
    int frame_tiles;
    int lead;
    int tile;
    int phase;
    int longest;
    longint first_fall;
    int after_longest;
    int after_total;
    longint last_beat;
    int wait_longest;
    int wait_edges;
    frame_tiles = FIRST_ROWS * WIDTH;
    foreach (positions[i]) begin
      lead = stall_cycles + positions[i] - 3;
      tile = frame_tiles - 1 - (lead + 5) / 6;
      phase = 6 * (frame_tiles - 1 - tile) - lead;
      run_trial("frame_start", tile, phase, stall_cycles);
      check_ready(longest, first_fall, after_longest, after_total);
      wait_longest = 0;
      for (int k = 0; k < 4; k++) begin
        if (env.start_beats[k].size() != 2 || env.start_commits[k].size() != 2) begin
          fail($sformatf("q%0d: %0d frame start beats taken and %0d frame starts made, 2 expected", k, env.start_beats[k].size(),
                         env.start_commits[k].size()));
          continue;
        end
        wait_edges = int'(env.start_commits[k].items[1] - env.start_beats[k].items[1]);
        if (wait_edges > wait_longest) begin
          wait_longest = wait_edges;
        end
        if (env.longest_low(k, 0, env.stall_start + env.stall_cycles - 1) != 0) begin
          fail($sformatf("q%0d_ready low during the stall", k));
        end
      end
      last_beat = env.start_beats[0].size() == 2 ? env.start_beats[0].items[1] - env.stall_start - env.stall_cycles : -1;
      if (wait_max >= 0 && after_longest > wait_max) begin
        fail($sformatf("qK_ready low for %0d cycles after the stall, at most %0d allowed", after_longest, wait_max));
      end
      $display("TRIAL frame_start position %0d start %0d wait %0d after %0d total %0d highest %0d failures %0d", positions[i],
               last_beat, wait_longest, after_longest, after_total, highest_slot, trial_failures);
    end
  endtask

  // the stall ends frame_gap edges before q0's next start beat arrives. frames end on a segment
  // boundary, so each phase of the round is reached through 0 to 95 idle edges (blanking) before the
  // next configuration. without a fall q0 takes component 0 tile i 6 * i edges after tile 0, and the
  // start beat 11 + blanking edges after its last one.
  task automatic gap_trial(int phase, int span);
    int segment;
    int longest;
    longint first_fall;
    int after_longest;
    int after_total;
    longint measured;
    int quadrant;
    blanking = ((phase - span) % PHASES + PHASES) % PHASES;
    segment = (span - phase + blanking) / PHASES;
    if (frame_gap < 0 || segment < reference_segment || TILES_PER_SEGMENT * segment >= gap_rows * WIDTH) begin
      fail($sformatf("a gap of %0d edges puts the stall outside segments %0d to %0d of a %0d-row frame", frame_gap,
                     reference_segment, gap_rows * WIDTH / TILES_PER_SEGMENT - 1, gap_rows));
      return;
    end
    run_trial("frame_gap", TILES_PER_SEGMENT * segment, phase, stall_cycles);
    check_ready(longest, first_fall, after_longest, after_total);
    measured = env.start_arrivals[0].size() == 2 ? env.start_arrivals[0].items[1] - env.stall_start - env.stall_cycles : -1;
    if (longest == 0 && measured != frame_gap) begin
      fail($sformatf("q0's frame start beat arrived %0d edges after the stall, %0d intended", measured, frame_gap));
    end
    quadrant = -1;
    for (int k = 0; k < 4; k++) begin
      if (env.start_commits[k].size() != 2) begin
        fail($sformatf("q%0d: %0d frame starts made, 2 expected", k, env.start_commits[k].size()));
      end
      if (env.longest_low(k, 0, -1) > 0 && (quadrant < 0 || env.longest_low(k, 0, -1) > env.longest_low(quadrant, 0, -1))) begin
        quadrant = k;
      end
    end
    $display("TRIAL frame_gap phase %0d gap %0d blanking %0d segment %0d fall %0d longest %0d quadrant %0d failures %0d", phase,
             measured, blanking, segment, first_fall < 0 ? -1 : first_fall - stall_cycles, longest, quadrant, trial_failures);
  endtask

  // every phase of each gap, or with a fixed blanking the one phase that it gives
  task automatic test_frame_gap();
    int span;
    if (gaps.size() == 0) begin
      fail("no gaps given (+gaps)");
    end
    foreach (gaps[i]) begin
      frame_gap = gaps[i];
      gap_rows = (stall_cycles + frame_gap + PHASES * (reference_segment + 3)) / (6 * WIDTH) + 1;
      span = 6 * (gap_rows * WIDTH - 1) + 10 - stall_cycles - frame_gap;
      if (fixed_blanking >= 0) begin
        gap_trial((span + fixed_blanking) % PHASES, span);
      end else begin
        for (int p = phase_first; p <= phase_last; p++) begin
          gap_trial(p, span);
        end
      end
    end
  endtask

  // 22-segment frames, and stalls that start at q0's component 0 tile given by each position
  task automatic test_frames();
    int longest;
    longint first_fall;
    int after_longest;
    int after_total;
    int starts;
    foreach (lengths[j]) begin
      foreach (positions[i]) begin
        run_trial("frames", positions[i], 0, lengths[j]);
        check_ready(longest, first_fall, after_longest, after_total);
        starts = 0;
        for (int k = 0; k < 4; k++) begin
          starts += env.start_commits[k].size();
        end
        if (starts != 4 * SHORT_FRAMES) begin
          fail($sformatf("%0d frame starts made, %0d expected", starts, 4 * SHORT_FRAMES));
        end
        $display("TRIAL frames position %0d stall %0d fall %0d longest %0d after %0d highest %0d peak %0d failures %0d", positions[i],
                 lengths[j], first_fall, longest, after_total, highest_slot, flight_peak, trial_failures);
      end
    end
  endtask

  // frames that end on a completing segment, with stalls that put that segment into pair 1
  task automatic test_frame_end();
    int longest;
    longint first_fall;
    int after_longest;
    int after_total;
    foreach (lengths[j]) begin
      foreach (positions[i]) begin
        run_trial("frame_end", positions[i], 0, lengths[j]);
        check_ready(longest, first_fall, after_longest, after_total);
        $display("TRIAL frame_end position %0d stall %0d fall %0d longest %0d highest %0d ends %0d failures %0d", positions[i],
                 lengths[j], first_fall, longest, highest_slot, end_pair1, trial_failures);
      end
    end
  endtask

  function void parse_list(string text, ref int values [$]);
    int value;
    value = 0;
    values.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        values.push_back(value);
        value = 0;
      end else begin
        value = 10 * value + (text[i] - "0");
      end
    end
  endfunction

  initial begin
    string list;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase_first=%d", phase_first));
    void'($value$plusargs("phase_last=%d", phase_last));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("reference_segment=%d", reference_segment));
    void'($value$plusargs("low_max=%d", low_max));
    void'($value$plusargs("wait_max=%d", wait_max));
    void'($value$plusargs("tail_gap=%d", tail_gap));
    void'($value$plusargs("blanking=%d", fixed_blanking));
    void'($value$plusargs("offset1=%d", offset[1]));
    void'($value$plusargs("offset2=%d", offset[2]));
    void'($value$plusargs("offset3=%d", offset[3]));
    void'($value$plusargs("response_delay_min=%d", response_delay_min));
    void'($value$plusargs("response_delay_max=%d", response_delay_max));
    void'($value$plusargs("seed=%d", seed));
    env.seed = seed;
    env.expect_error = test == "frame_end";
    entry_bits = $bits(dut.u_write_buffer.completed_entry);
    if ($value$plusargs("positions=%s", list)) begin
      parse_list(list, positions);
    end
    if ($value$plusargs("lengths=%s", list)) begin
      parse_list(list, lengths);
    end
    if ($value$plusargs("gaps=%s", list)) begin
      parse_list(list, gaps);
    end
    if (test == "sweep" || test == "frame_gap") begin
      list = $sformatf("%0d", stall_cycles);
    end else if (!$value$plusargs("lengths=%s", list)) begin
      list = $sformatf("%0d", stall_cycles);
      lengths.push_back(stall_cycles);
    end
    $display("test %s, stalls of %s edges, responses %0d to %0d cycles late, period %0.3f ns, seed %0d", test, list,
             response_delay_min, response_delay_max, period_ns, seed);
    $display("streams of q1 to q3 start %0d, %0d and %0d edges after q0's", offset[1], offset[2], offset[3]);
    fork
      forever begin
        #(period_ns * 0.5ns);
        vclk = ~vclk;
      end
    join_none

    case (test)
      "sweep": test_sweep();
      "frame_start": test_frame_start();
      "frames": test_frames();
      "frame_end": test_frame_end();
      "frame_gap": test_frame_gap();
      default: fail($sformatf("no test named %s", test));
    endcase

    $display("words by mode: %0d %0d %0d %0d", env.mode_total[0], env.mode_total[1], env.mode_total[2], env.mode_total[3]);
    $display("reads switching pair within two edges: %0d from pair 0 to pair 1, %0d from pair 1 to pair 0; highest slot %0d",
             switches_total[0], switches_total[1], highest_slot_total);
    if (failures != 0) begin
      $display("%0d checks failed", failures);
      $display("DEEP FAIL");
    end else begin
      $display("DEEP PASS");
    end
    $finish;
  end

endmodule
