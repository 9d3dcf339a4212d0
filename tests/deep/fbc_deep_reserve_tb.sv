module fbc_deep_reserve_tb;

  import fbc_pkg::*;
  import fbc_model_pkg::*;
  import fbc_stimulus_pkg::*;

  localparam int WIDTH = 32;
  localparam int ROWS = 20;
  localparam logic [31:0] LINE_PITCH = 32'h0000_8000;

  // one stall a frame, placed at q0's component 0 tile 128 of the frame plus the phase, and held
  // well past the cover of the deep buffer so that every qK_ready falls in it
  localparam int STALLS = 3;
  localparam int STALL_CYCLES = 2300;
  localparam int REFERENCE_TILE = 128;

  // What a lane holds when its qK_ready falls: every slot, and the beats accepted last, which wait
  // in the lane (64 beats before S1), in S1 to S6 and the coded-word queue (8 words) and in the top's
  // intake (2 words). The W path holds three beats read ahead of the stalled W channel.
  localparam int SLOTS = 64;
  localparam int HELD_BEATS = 64 + 8 + 2;
  localparam int READ_AHEAD_BEATS = 3;

  // segment starts among the held beats: 74 beats of three components hold two starts of each
  // component, less one or two where the oldest is not a component 0 tile
  localparam int MOST_OPENS = 6;

  localparam int FRAME_CYCLES = 15000;
  localparam int CHECK_DELAY = 64;
  localparam int STATUS_LATENCY = 8;

  real period_ns = 0.909;
  int phase = 0;
  int seed = 1;

  // Stream K starts 8K edges after q0, so that the lanes' segments never complete together. With
  // aligned streams the write order of simultaneous completions, and with it what each lane still
  // holds at a stall's start, changes from stall to stall, and so do the counts (63 against 66).
  int lane_offset = 8;

  logic vclk = 1'b0;
  logic rst_n = 1'b0;

  // ports
  wire          scan_en = 1'b0;
  wire  [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;

  logic [3:0]         q_valid;
  logic [3:0][95:0]   q_data;
  logic [3:0][3:0]    q_tag;
  wire                q0_valid = q_valid[0];
  wire                q1_valid = q_valid[1];
  wire                q2_valid = q_valid[2];
  wire                q3_valid = q_valid[3];
  wire  [95:0]        q0_data = q_data[0];
  wire  [95:0]        q1_data = q_data[1];
  wire  [95:0]        q2_data = q_data[2];
  wire  [95:0]        q3_data = q_data[3];
  wire  [3:0]         q0_tag = q_tag[0];
  wire  [3:0]         q1_tag = q_tag[1];
  wire  [3:0]         q2_tag = q_tag[2];
  wire  [3:0]         q3_tag = q_tag[3];
  logic               q0_ready;
  logic               q1_ready;
  logic               q2_ready;
  logic               q3_ready;
  wire  [3:0]         q_ready = {q3_ready, q2_ready, q1_ready, q0_ready};

  logic               rt0_valid;
  logic               rt1_valid;
  logic               rt2_valid;
  logic               rt3_valid;
  logic [95:0]        rt0_data;
  logic [95:0]        rt1_data;
  logic [95:0]        rt2_data;
  logic [95:0]        rt3_data;
  logic [3:0]         rt0_tag;
  logic [3:0]         rt1_tag;
  logic [3:0]         rt2_tag;
  logic [3:0]         rt3_tag;

  logic               axi_awvalid;
  logic               axi_awready;
  logic [1:0]         axi_awid;
  logic [39:0]        axi_awaddr;
  logic [7:0]         axi_awlen;
  logic [2:0]         axi_awsize;
  logic [1:0]         axi_awburst;
  logic [3:0]         axi_awcache;
  logic [2:0]         axi_awprot;
  logic               axi_wvalid;
  logic               axi_wready;
  logic [255:0]       axi_wdata;
  logic [31:0]        axi_wstrb;
  logic               axi_wlast;
  logic               axi_bvalid;
  logic               axi_bready;
  logic [1:0]         axi_bid;
  logic [1:0]         axi_bresp;
  logic [3:0]         sts_frame_done;
  logic               sts_error;

  fbc_top dut (.*);

  // Sources, memory system and reference model. The frame order checks of the environment need the
  // top's internal frame start, so they stay off here, and frame done is checked at the end.
  fbc_deep_env #(
    .NAME("dut")
  ) env (
    .vclk(vclk),
    .rst_n(rst_n),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data),
    .q_tag(q_tag),
    .rt_valid({rt3_valid, rt2_valid, rt1_valid, rt0_valid}),
    .rt_data({rt3_data, rt2_data, rt1_data, rt0_data}),
    .rt_tag({rt3_tag, rt2_tag, rt1_tag, rt0_tag}),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .sts_frame_done(sts_frame_done),
    .sts_error(sts_error),
    .frame_start(4'b0000)
  );

  // segments opened at the ports: a segment opens with the acceptance of its first tile, the first
  // of sixteen tiles of one component counted from the frame's start
  longint edge_number = 0;
  bit counting = 0;
  int opened [4];
  int tiles [4];
  int component_tiles [4][3];
  bit opens [4][HELD_BEATS];
  int history_next [4];
  int w_beats = 0;
  int aw_lanes [$];

  // each stall, as seen at the ports
  bit in_stall = 0;
  int stall_index = 0;
  longint stall_first [STALLS];
  longint stall_last [STALLS];
  int stall_w_beats [STALLS];
  int opened_at_start [STALLS][4];
  int opened_at_end [STALLS][4];
  bit fell [STALLS][4];
  longint fall_edge [STALLS][4];
  int opened_at_fall [STALLS][4];
  int opens_held [STALLS][4];
  int taken [STALLS][4];
  int tiles_at_start [STALLS][4];
  int tiles_at_fall [STALLS][4];
  int tiles_taken [STALLS][4];

  int failures = 0;

  function void fail(string what);
    failures++;
    if (failures <= 40) begin
      $display("CHECK FAILED edge %0d: %s", edge_number, what);
    end
  endfunction

  function int opens_in_history(int k);
    int count;
    count = 0;
    for (int i = 0; i < HELD_BEATS; i++) begin
      count += int'(opens[k][i]);
    end
    return count;
  endfunction

  function void accept_beat(int k);
    int component;
    bit opening;
    opening = 0;
    if (q_tag[k][1:0] != KIND_CONFIG) begin
      component = int'(q_tag[k][1:0]);
      if (component == 0 && q_tag[k][TAG_SOF]) begin
        component_tiles[k] = '{0, 0, 0};
      end
      opening = component_tiles[k][component] % TILES_PER_SEGMENT == 0;
      component_tiles[k][component]++;
      tiles[k]++;
    end
    opened[k] += int'(opening);
    opens[k][history_next[k]] = opening;
    history_next[k] = (history_next[k] + 1) % HELD_BEATS;
  endfunction

  always @(posedge vclk) begin
    edge_number++;
    if (counting && rst_n === 1'b1) begin

      // stall edges: both ready low
      if (axi_awready === 1'b0 && axi_wready === 1'b0) begin
        if (!in_stall && stall_index < STALLS) begin
          in_stall = 1;
          stall_first[stall_index] = edge_number;
          stall_w_beats[stall_index] = w_beats;
          for (int k = 0; k < 4; k++) begin
            opened_at_start[stall_index][k] = opened[k];
            tiles_at_start[stall_index][k] = tiles[k];
            fell[stall_index][k] = 0;
          end
        end
        if (in_stall) begin
          for (int k = 0; k < 4; k++) begin
            if (!fell[stall_index][k] && q_ready[k] !== 1'b1) begin
              fell[stall_index][k] = 1;
              fall_edge[stall_index][k] = edge_number;
              opened_at_fall[stall_index][k] = opened[k];
              tiles_at_fall[stall_index][k] = tiles[k];
              opens_held[stall_index][k] = opens_in_history(k);
            end
          end
        end
      end else if (in_stall) begin
        in_stall = 0;
        stall_last[stall_index] = edge_number - 1;
        for (int k = 0; k < 4; k++) begin
          opened_at_end[stall_index][k] = opened[k];
          if (!fell[stall_index][k]) begin
            fail($sformatf("q%0d_ready did not fall in stall %0d: %0d segments taken in its %0d edges, at most %0d fit", k,
                           stall_index + 1, opened[k] - opened_at_start[stall_index][k], edge_number - stall_first[stall_index],
                           most_taken(stall_index, k)));
          end
        end
        stall_index++;
      end

      for (int k = 0; k < 4; k++) begin
        if (q_valid[k] === 1'b1 && q_ready[k] === 1'b1) begin
          accept_beat(k);
        end
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        aw_lanes.push_back(int'(axi_awid));
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        w_beats++;
      end
    end
  end

  // Segments of lane k that have left the buffer by the fall: those written before the stall and
  // those whose second beat is among the beats read ahead into the W path. Bursts are written in
  // the order of their addresses.
  function int gone(int s, int k);
    int bursts;
    int count;
    bursts = (stall_w_beats[s] + READ_AHEAD_BEATS) / 2;
    count = 0;
    for (int b = 0; b < bursts && b < aw_lanes.size(); b++) begin
      count += int'(aw_lanes[b] == k);
    end
    return count;
  endfunction

  // Before the read-ahead bursts are known: every segment of the lane written before the stall has
  // left the buffer, and the three beats read ahead complete at most two more.
  function int most_taken(int s, int k);
    int written;
    written = 0;
    for (int b = 0; b < stall_w_beats[s] / 2 && b < aw_lanes.size(); b++) begin
      written += int'(aw_lanes[b] == k);
    end
    return SLOTS + MOST_OPENS - (opened_at_start[s][k] - written - 2);
  endfunction

  // the counts of one stall, shortly after it ends
  function void check_stall(int s);
    int capacity;
    int held;
    int departed;
    if (s >= stall_index) begin
      fail($sformatf("stall %0d was not seen at the ports", s + 1));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      departed = gone(s, k);
      held = opened_at_start[s][k] - departed;
      if (!fell[s][k]) begin
        continue;
      end
      taken[s][k] = opened_at_fall[s][k] - opened_at_start[s][k];
      tiles_taken[s][k] = tiles_at_fall[s][k] - tiles_at_start[s][k];
      capacity = SLOTS + opens_held[s][k] - held;
      $display("STALL %0d q%0d: %0d segments (%0d tiles) taken before qK_ready fell %0d edges into the stall; capacity %0d = %0d slots + %0d in the lane and intake - %0d held at the start",
               s + 1, k, taken[s][k], tiles_taken[s][k], fall_edge[s][k] - stall_first[s], capacity, SLOTS, opens_held[s][k], held);
      if (taken[s][k] != capacity) begin
        fail($sformatf("q%0d took %0d segments in stall %0d before its ready fell, capacity %0d", k, taken[s][k], s + 1, capacity));
      end
      if (s > 0 && fell[0][k] && (taken[s][k] != taken[0][k] || tiles_taken[s][k] != tiles_taken[0][k])) begin
        fail($sformatf("q%0d took %0d segments (%0d tiles) in stall %0d, %0d (%0d tiles) in stall 1", k, taken[s][k], tiles_taken[s][k],
                       s + 1, taken[0][k], tiles_taken[0][k]));
      end
    end
  endfunction

  // stimulus: configuration, with the two-level mode on odd quadrants, and a frame at one tile every
  // two cycles
  function logic [39:0] plane_base(int k, int c, int variant);
    return 40'h10_0000_0000 * (k + 1) + 40'h0_0100_0000 * c + 40'h0_0010_0000 * variant;
  endfunction

  function void push_frame(int k, int variant);
    logic [39:0] base;
    env.push(k, config_beat(REG_LANE_CTRL, 32'(k % 2), 1'b0, 32'd0, 23'd0), CONFIG_TAG, k * lane_offset);
    env.push(k, config_beat(REG_LINE_PITCH, LINE_PITCH, 1'b1, 32'(ROWS * WIDTH / TILES_PER_SEGMENT), 23'd0), CONFIG_TAG, 0);
    for (int c = 0; c < 3; c++) begin
      base = plane_base(k, c, variant);
      env.push(k, config_beat(8'(REG_BASE0_LO + 2 * c), {base[31:6], 6'd0}, 1'b1, {24'd0, base[39:32]}, 23'd0), CONFIG_TAG, 0);
    end
    for (int y = 0; y < ROWS; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        for (int c = 0; c < 3; c++) begin
          env.push(k, stimulus::picture_tile(x + 40 * k, y, c, variant + 1), tile_tag(c, x == 0 && y == 0 && c == 0, x == 0 && c == 0), 1);
        end
      end
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge vclk);
    #(period_ns * 0.25ns);
  endtask

  // three frames, each with its stall, and each written and answered before the next starts
  task automatic run_stalls();
    longint limit;
    env.start_trial();
    env.stall_cycles = STALL_CYCLES;
    env.stall_phase = phase;
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(2);
    env.in_trial = 1;
    counting = 1;
    for (int s = 0; s < STALLS; s++) begin
      env.stall_start = -1;
      env.stall_tile = s * ROWS * WIDTH + REFERENCE_TILE;
      for (int k = 0; k < 4; k++) begin
        push_frame(k, s);
      end
      limit = edge_number + FRAME_CYCLES;

      // the counts once the read-ahead bursts have their addresses, ahead of the frame's end
      while (stall_index <= s && edge_number < limit) begin
        wait_cycles(1);
      end
      wait_cycles(CHECK_DELAY);
      check_stall(s);
      if (failures != 0) begin
        return;
      end

      while (!env.settled() && edge_number < limit) begin
        wait_cycles(1);
      end
      wait_cycles(2 * STATUS_LATENCY);
      if (edge_number >= limit) begin
        fail($sformatf("watchdog: frame %0d still running after %0d cycles", s + 1, FRAME_CYCLES));
        env.report_state();
        return;
      end
    end
    env.check_trial();
    env.end_trial();
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lane_offset=%d", lane_offset));
    env.seed = seed;
    $display("three stalls of %0d edges at q0's component 0 tile %0d of each frame plus %0d edges, period %0.3f ns",
             STALL_CYCLES, REFERENCE_TILE, phase, period_ns);
    fork
      forever begin
        #(period_ns * 0.5ns);
        vclk = ~vclk;
      end
    join_none

    run_stalls();

    failures += env.failures;
    $display("words by mode: %0d %0d %0d %0d", env.mode_total[0], env.mode_total[1], env.mode_total[2], env.mode_total[3]);
    if (failures != 0) begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
