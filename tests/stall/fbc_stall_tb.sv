module fbc_stall_tb;

  import fbc_pkg::*;
  import fbc_model_pkg::*;
  import fbc_stimulus_pkg::*;

  typedef struct {
    logic [95:0] data;
    logic [3:0]  tag;
    int          gap;
  } beat_t;

  typedef struct {
    int          id;
    logic [39:0] address;
  } address_beat_t;

  typedef struct {
    int     phase;
    longint stall_start;
    int     stall_seen;
    int     low_during [4];
    int     low_after [4];
    int     longest [4];
    int     held [4];
    longint first_low [4];
    longint last_low [4];
    int     failures;
  } trial_t;

  // frame of every trial: 16 rows of 32 tiles, two segments of each component a row
  localparam int ROWS = 16;
  localparam int WIDTH = 32;
  localparam int SEGMENTS_PER_ROW = WIDTH / TILES_PER_SEGMENT;
  localparam int FRAME_SEGMENTS = ROWS * SEGMENTS_PER_ROW;
  localparam logic [31:0] LINE_PITCH = 32'h0000_8000;
  localparam int BEATS = 5 + ROWS * WIDTH * COMPONENTS;

  // phases are counted from the edge at which q0 takes the first tile of this component 0 segment
  localparam int REFERENCE_SEGMENT = 8;
  localparam int PHASES = 2 * COMPONENTS * TILES_PER_SEGMENT;

  localparam int STATUS_LATENCY = 8;
  localparam int TRIAL_CYCLES = 9000;

  // settings from plusargs
  real period_ns = 0.909;
  int stall_cycles = 1100;
  int phase_first = 0;
  int phase_last = PHASES - 1;
  bit hold_responses = 1;
  int response_delay_min = 16;
  int response_delay_max = 40;
  int low_min = -1;
  int low_max = -1;
  int drop_quadrant = -1;
  int offset [4] = '{0, 0, 0, 0};

  logic vclk = 1'b0;
  logic rst_n = 1'b0;

  logic          q_valid [4];
  logic          q_ready [4];
  logic [95:0]   q_data [4];
  logic [3:0]    q_tag [4];
  logic          rt_valid [4];
  logic [95:0]   rt_data [4];
  logic [3:0]    rt_tag [4];

  logic          axi_awvalid;
  logic          axi_awready;
  logic [1:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bid;
  logic [1:0]    axi_bresp;
  logic [3:0]    sts_frame_done;
  logic          sts_error;

  fbc_top dut (
    .vclk(vclk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .q0_valid(q_valid[0]),
    .q0_ready(q_ready[0]),
    .q0_data(q_data[0]),
    .q0_tag(q_tag[0]),
    .q1_valid(q_valid[1]),
    .q1_ready(q_ready[1]),
    .q1_data(q_data[1]),
    .q1_tag(q_tag[1]),
    .q2_valid(q_valid[2]),
    .q2_ready(q_ready[2]),
    .q2_data(q_data[2]),
    .q2_tag(q_tag[2]),
    .q3_valid(q_valid[3]),
    .q3_ready(q_ready[3]),
    .q3_data(q_data[3]),
    .q3_tag(q_tag[3]),
    .rt0_valid(rt_valid[0]),
    .rt0_data(rt_data[0]),
    .rt0_tag(rt_tag[0]),
    .rt1_valid(rt_valid[1]),
    .rt1_data(rt_data[1]),
    .rt1_tag(rt_tag[1]),
    .rt2_valid(rt_valid[2]),
    .rt2_data(rt_data[2]),
    .rt2_tag(rt_tag[2]),
    .rt3_valid(rt_valid[3]),
    .rt3_data(rt_data[3]),
    .rt3_tag(rt_tag[3]),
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
    .sts_error(sts_error)
  );

  longint cycle = 0;
  longint trial_end = 0;
  bit in_trial = 0;
  int failures = 0;
  int trial_failures = 0;

  // the verdicts of a trial are printed beyond the first 40 failures
  function void fail(string what, bit verdict = 0);
    failures++;
    trial_failures++;
    if (failures <= 40 || verdict) begin
      $display("CHECK FAILED cycle %0d: %s", cycle, what);
    end
  endfunction

  // the stall: edges stall_start to stall_start + stall_cycles - 1

  longint stall_start = -1;

  function bit stalled(longint edge_number);
    return stall_start >= 0 && edge_number >= stall_start && edge_number < stall_start + stall_cycles;
  endfunction

  // memory NoC: ready outside the stall, each ID answered in order after a random delay, and with
  // hold_responses no response in the stall

  int aw_ids [$];
  int bursts_done = 0;
  int pairs = 0;
  bit presenting = 0;
  fifo #(longint) replies [4];

  always @(negedge vclk) begin
    int eligible [$];
    int pick;
    eligible.delete();
    if (rst_n !== 1'b1) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_awready <= !stalled(cycle + 1);
      axi_wready <= !stalled(cycle + 1);
      if (!presenting && !(hold_responses && stalled(cycle + 1))) begin
        for (int id = 0; id < 4; id++) begin
          if (replies[id].size() != 0 && replies[id].items[0] <= cycle) begin
            eligible.push_back(id);
          end
        end
        if (eligible.size() != 0) begin
          pick = eligible[$urandom_range(0, eligible.size() - 1)];
          void'(replies[pick].pop());
          axi_bid <= 2'(pick);
          axi_bresp <= 2'b00;
          presenting = 1;
        end
      end
      axi_bvalid <= presenting;
    end
  end

  // sources: a beat is offered until taken, and the next one follows after its gap

  fifo #(beat_t) source_queue [4];
  bit source_active [4];
  int source_gap [4];
  longint sent [4];
  longint taken [4];
  bit dropped = 0;

  always @(negedge vclk) begin
    for (int k = 0; k < 4; k++) begin
      if (!source_active[k] && source_queue[k].size() != 0) begin
        if (source_gap[k] < 0) begin
          source_gap[k] = source_queue[k].items[0].gap;
        end
        if (source_gap[k] == 0) begin
          q_data[k] <= source_queue[k].items[0].data;
          q_tag[k] <= source_queue[k].items[0].tag;
          void'(source_queue[k].pop());
          source_active[k] = 1;
          source_gap[k] = -1;
        end else begin
          source_gap[k]--;
        end
      end
      q_valid[k] <= source_active[k];
    end
  end

  // reference model, fed with every beat that a source has sent

  quadrant_model model [4];
  longint component0_tiles = 0;
  int phase = 0;

  function void send(int k);
    model[k].accept(q_data[k], q_tag[k], cycle);
    sent[k]++;
    source_active[k] = 0;
    if (k == 0 && q_tag[k][1:0] == 2'd0) begin
      if (component0_tiles == TILES_PER_SEGMENT * REFERENCE_SEGMENT && stall_start < 0) begin
        stall_start = cycle + 1 + phase;
      end
      component0_tiles++;
    end
  endfunction

  // AXI scoreboard

  address_beat_t aw_pending [$];
  logic [511:0] w_bursts [$];
  logic [255:0] w_first_beat;
  int w_beat = 0;
  int plane_writes [4][3];
  int outstanding [4];
  int outstanding_peak = 0;
  longint writes_checked = 0;
  bit previous_aw_stuck = 0;
  bit previous_w_stuck = 0;
  logic [39:0] previous_awaddr;
  logic [1:0] previous_awid;
  logic [255:0] previous_wdata;
  logic previous_wlast;

  function void check_write(address_beat_t aw, logic [511:0] data);
    int k;
    int found;
    segment_expect_t segment;
    k = aw.id;
    found = -1;
    for (int c = 0; c < 3; c++) begin
      if (model[k].planes[c].segments.size() != 0 && model[k].planes[c].segments[0].address == aw.address) begin
        found = c;
      end
    end
    if (found < 0) begin
      fail($sformatf("q%0d write at %h is not the next segment of any component", k, aw.address));
      return;
    end
    segment = model[k].take_segment(found);

    // own address layout, so that a register the bench failed to write shows up
    if (aw.address !== plane_base(k, found, phase) + 40'(plane_writes[k][found] / SEGMENTS_PER_ROW) * LINE_PITCH +
                       40'(64 * (plane_writes[k][found] % SEGMENTS_PER_ROW))) begin
      fail($sformatf("q%0d c%0d segment %0d written at %h, not at its row and column of the frame", k, found,
                     plane_writes[k][found], aw.address));
    end
    plane_writes[k][found]++;

    for (int t = 0; t < 16; t++) begin
      if (data[32 * t +: 32] !== segment.data[32 * t +: 32]) begin
        fail($sformatf("q%0d c%0d segment at %h (tiles %0d to %0d): tile %0d word expected %h, seen %h", k, found, aw.address,
                       segment.first_number, segment.first_number + 15, t, segment.data[32 * t +: 32], data[32 * t +: 32]));
        break;
      end
    end
    writes_checked++;
  endfunction

  function void monitor_axi();
    address_beat_t aw;
    int total;

    // valid held with a stable payload until ready, which the stall tests for a long time
    if (previous_aw_stuck && (axi_awvalid !== 1'b1 || axi_awaddr !== previous_awaddr || axi_awid !== previous_awid)) begin
      fail($sformatf("AW id %0d addr %h dropped or changed before awready", previous_awid, previous_awaddr));
    end
    if (previous_w_stuck && (axi_wvalid !== 1'b1 || axi_wdata !== previous_wdata || axi_wlast !== previous_wlast)) begin
      fail("W beat dropped or changed before wready");
    end
    previous_aw_stuck = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
    previous_w_stuck = axi_wvalid === 1'b1 && axi_wready !== 1'b1;
    previous_awaddr = axi_awaddr;
    previous_awid = axi_awid;
    previous_wdata = axi_wdata;
    previous_wlast = axi_wlast;

    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      if (axi_awlen !== 8'd1 || axi_awsize !== 3'd5 || axi_awburst !== 2'd1 || axi_awcache !== 4'b0011 || axi_awprot !== 3'd0) begin
        fail($sformatf("AW id %0d addr %h: len %0d size %0d burst %0d cache %b prot %b", axi_awid, axi_awaddr, axi_awlen,
                       axi_awsize, axi_awburst, axi_awcache, axi_awprot));
      end
      aw.id = int'(axi_awid);
      aw.address = axi_awaddr;
      aw_pending.push_back(aw);
      aw_ids.push_back(aw.id);
      outstanding[aw.id]++;
    end
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      if (axi_wstrb !== '1 || axi_wlast !== ((w_beat == 1) ? 1'b1 : 1'b0)) begin
        fail($sformatf("W beat %0d of a burst: wlast %b wstrb %h", w_beat, axi_wlast, axi_wstrb));
      end
      if (w_beat == 0) begin
        w_first_beat = axi_wdata;
        w_beat = 1;
      end else begin
        w_bursts.push_back({axi_wdata, w_first_beat});
        bursts_done++;
        w_beat = 0;
      end
    end
    while (aw_pending.size() != 0 && w_bursts.size() != 0) begin
      check_write(aw_pending.pop_front(), w_bursts.pop_front());
    end
    while (aw_ids.size() != 0 && bursts_done > pairs) begin
      replies[aw_ids.pop_front()].push(cycle + longint'($urandom_range(response_delay_min, response_delay_max)));
      pairs++;
    end

    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      presenting = 0;
      if (outstanding[axi_bid] == 0) begin
        fail($sformatf("response on ID %0d with no write outstanding", axi_bid));
      end else begin
        outstanding[axi_bid]--;
      end
    end
    total = outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3];
    if (total > outstanding_peak) begin
      outstanding_peak = total;
    end
    if (total > MAX_OUTSTANDING) begin
      fail($sformatf("%0d writes outstanding, at most %0d allowed", total, MAX_OUTSTANDING));
    end
  endfunction

  // reconstructed tiles in stream order

  function void monitor_rt(int k);
    tile_expect_t expected;
    if (rt_valid[k] !== 1'b1) begin
      return;
    end
    if (model[k].tiles.size() == 0) begin
      fail($sformatf("q%0d reconstructed tile %h tag %h with no tile outstanding", k, rt_data[k], rt_tag[k]));
      return;
    end
    expected = model[k].take_tile();
    if (rt_data[k] !== expected.recon || rt_tag[k] !== expected.tag) begin
      fail($sformatf("q%0d rt of component %0d tile %0d (sent at %0d): expected %h tag %h, seen %h tag %h", k, expected.component,
                     expected.number, expected.accepted, expected.recon, expected.tag, rt_data[k], rt_tag[k]));
    end
  endfunction

  // qK_ready: cycles low during and after the stall, the longest run, and cycles in which a beat waited

  trial_t trial;
  int run [4];

  function void measure_ready(int k);
    if (q_ready[k] === 1'b1) begin
      run[k] = 0;
      return;
    end
    if (q_ready[k] !== 1'b0) begin
      fail($sformatf("q%0d_ready is %b", k, q_ready[k]));
      return;
    end
    if (stall_start < 0 || cycle < stall_start) begin
      fail($sformatf("q%0d_ready low at full rate before the stall", k));
      return;
    end
    if (stalled(cycle)) begin
      trial.low_during[k]++;
    end else begin
      trial.low_after[k]++;
    end
    if (source_active[k]) begin
      trial.held[k]++;
    end
    if (trial.first_low[k] < 0) begin
      trial.first_low[k] = cycle;
    end
    trial.last_low[k] = cycle;
    run[k]++;
    if (run[k] > trial.longest[k]) begin
      trial.longest[k] = run[k];
    end
  endfunction

  int stall_run = 0;
  bit error_seen = 0;

  // everything is sampled at the rising edge

  always @(posedge vclk) begin
    cycle++;
    if (rst_n !== 1'b1 || !in_trial) begin
      aw_ids.delete();
      bursts_done = 0;
      pairs = 0;
      presenting = 0;
      for (int id = 0; id < 4; id++) begin
        replies[id].clear();
      end
    end else begin
      monitor_axi();
      if (axi_awready === 1'b0 && axi_wready === 1'b0) begin
        stall_run++;
        if (stall_run > trial.stall_seen) begin
          trial.stall_seen = stall_run;
        end
      end else begin
        stall_run = 0;
      end
      for (int k = 0; k < 4; k++) begin
        monitor_rt(k);
        measure_ready(k);
        if (source_active[k] && q_ready[k] === 1'b1) begin
          taken[k]++;
          send(k);
        end else if (source_active[k] && k == drop_quadrant && !dropped && stalled(cycle)) begin
          // a faulty source that takes a low ready for a transfer, once
          dropped = 1;
          send(k);
        end
      end
      if (sts_error !== 1'b0 && !error_seen) begin
        fail($sformatf("sts_error is %b with no cause", sts_error));
        error_seen = 1;
      end
    end
    if (in_trial && cycle >= trial_end) begin
      fail($sformatf("watchdog: trial at phase %0d still running after %0d cycles", phase, TRIAL_CYCLES), 1);
      report_state();
      check_trial();
      finish(0);
    end
  end

  // stimulus and trials

  task automatic wait_cycles(int count);
    repeat (count) @(posedge vclk);
    #(period_ns * 0.25ns);
  endtask

  function void push(int k, logic [95:0] data, logic [3:0] tag, int gap);
    beat_t beat;
    beat.data = data;
    beat.tag = tag;
    beat.gap = gap;
    source_queue[k].push(beat);
  endfunction

  function logic [39:0] plane_base(int k, int c, int variant);
    return 40'h10_0000_0000 * (k + 1) + 40'h0_0100_0000 * c + 40'h0_0001_0000 * variant;
  endfunction

  // five configuration beats, the two-level mode on odd quadrants, then one frame at one tile every two cycles
  function void push_frame(int k, int variant);
    logic [39:0] base;
    push(k, config_beat(REG_LANE_CTRL, 32'(k % 2), 1'b0, 32'd0, 23'd0), CONFIG_TAG, offset[k]);
    push(k, config_beat(REG_LINE_PITCH, LINE_PITCH, 1'b1, 32'(FRAME_SEGMENTS), 23'd0), CONFIG_TAG, 0);
    for (int c = 0; c < 3; c++) begin
      base = plane_base(k, c, variant);
      push(k, config_beat(8'(REG_BASE0_LO + 2 * c), {base[31:6], 6'd0}, 1'b1, {24'd0, base[39:32]}, 23'd0), CONFIG_TAG, 0);
    end
    for (int y = 0; y < ROWS; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        for (int c = 0; c < 3; c++) begin
          push(k, stimulus::picture_tile(x + 40 * k, y, c, variant), tile_tag(c, x == 0 && y == 0 && c == 0, x == 0 && c == 0), 1);
        end
      end
    end
  endfunction

  function bit settled();
    if (aw_pending.size() != 0 || w_bursts.size() != 0 || w_beat != 0 || presenting) begin
      return 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (source_queue[k].size() != 0 || source_active[k] || model[k].tiles.size() != 0 || model[k].segments_pending() ||
          outstanding[k] != 0 || replies[k].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function void report_state();
    for (int k = 0; k < 4; k++) begin
      $display("  q%0d: %0d beats queued, %0d tiles awaited on rt, segments awaited %0d/%0d/%0d, writes outstanding %0d", k,
               source_queue[k].size(), model[k].tiles.size(), model[k].planes[0].segments.size(),
               model[k].planes[1].segments.size(), model[k].planes[2].segments.size(), outstanding[k]);
    end
  endfunction

  // nothing lost: every beat sent was taken once, coded, shown on rt and written
  function void check_trial();
    for (int k = 0; k < 4; k++) begin
      if (sent[k] != taken[k]) begin
        fail($sformatf("q%0d: the source sent %0d beats, the port took %0d", k, sent[k], taken[k]), 1);
      end
      if (sent[k] != BEATS) begin
        fail($sformatf("q%0d: %0d beats sent of %0d", k, sent[k], BEATS), 1);
      end
      if (model[k].consistency_failures != 0) begin
        fail($sformatf("q%0d: model coder and decoder disagree on %0d tiles", k, model[k].consistency_failures), 1);
      end
    end
    if (sts_frame_done !== 4'hf) begin
      fail($sformatf("sts_frame_done is %b after every frame was written and answered", sts_frame_done), 1);
    end
    if (stall_start < 0) begin
      fail("the stall never started", 1);
    end
    if (trial.stall_seen != stall_cycles) begin
      fail($sformatf("awready and wready were low for %0d edges, %0d intended", trial.stall_seen, stall_cycles), 1);
    end
  endfunction

  task automatic run_trial(int trial_phase);
    phase = trial_phase;
    trial_failures = 0;
    trial.phase = trial_phase;
    trial.stall_seen = 0;
    for (int k = 0; k < 4; k++) begin
      model[k] = new(k);
      source_queue[k].clear();
      source_active[k] = 0;
      source_gap[k] = -1;
      sent[k] = 0;
      taken[k] = 0;
      outstanding[k] = 0;
      plane_writes[k] = '{0, 0, 0};
      run[k] = 0;
      trial.low_during[k] = 0;
      trial.low_after[k] = 0;
      trial.longest[k] = 0;
      trial.held[k] = 0;
      trial.first_low[k] = -1;
      trial.last_low[k] = -1;
    end
    aw_pending.delete();
    w_bursts.delete();
    w_beat = 0;
    stall_start = -1;
    stall_run = 0;
    error_seen = 0;
    dropped = 0;
    component0_tiles = 0;
    previous_aw_stuck = 0;
    previous_w_stuck = 0;

    // reset, then the four streams, each after its offset
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(2);
    for (int k = 0; k < 4; k++) begin
      push_frame(k, trial_phase);
    end
    in_trial = 1;
    trial_end = cycle + TRIAL_CYCLES;
    while (!settled()) begin
      wait_cycles(1);
    end
    wait_cycles(2 * STATUS_LATENCY);

    check_trial();
    in_trial = 0;
    trial.stall_start = stall_start;
    trial.failures = trial_failures;
  endtask

  function string trial_line(trial_t t);
    string line;
    line = $sformatf("phase %2d:", t.phase);
    for (int k = 0; k < 4; k++) begin
      line = {line, $sformatf("  q%0d %3d+%3d run %3d held %3d", k, t.low_during[k], t.low_after[k], t.longest[k], t.held[k])};
    end
    return {line, (t.failures == 0) ? "" : $sformatf("  %0d checks failed", t.failures)};
  endfunction

  function int worst_run(trial_t t);
    int worst;
    worst = 0;
    for (int k = 0; k < 4; k++) begin
      if (t.longest[k] > worst) begin
        worst = t.longest[k];
      end
    end
    return worst;
  endfunction

  function int total_low(trial_t t);
    int total;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      total += t.low_during[k] + t.low_after[k];
    end
    return total;
  endfunction

  task automatic finish(bit complete);
    if (!complete || failures != 0) begin
      $display("%0d checks failed", failures);
      $display("STALL FAIL");
    end else begin
      $display("STALL PASS");
    end
    $finish;
  endtask

  trial_t worst;

  initial begin
    int seed;
    int modes [4];
    modes = '{0, 0, 0, 0};
    for (int k = 0; k < 4; k++) begin
      source_queue[k] = new();
      replies[k] = new();
      q_valid[k] = 1'b0;
      q_data[k] = '0;
      q_tag[k] = '0;
    end
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("phase_first=%d", phase_first));
    void'($value$plusargs("phase_last=%d", phase_last));
    void'($value$plusargs("hold_responses=%d", hold_responses));
    void'($value$plusargs("response_delay_min=%d", response_delay_min));
    void'($value$plusargs("response_delay_max=%d", response_delay_max));
    if (!$value$plusargs("low_min=%d", low_min) || !$value$plusargs("low_max=%d", low_max)) begin
      fail("no bounds for the longest qK_ready low run (+low_min, +low_max)", 1);
    end
    void'($value$plusargs("drop_quadrant=%d", drop_quadrant));
    void'($value$plusargs("offset1=%d", offset[1]));
    void'($value$plusargs("offset2=%d", offset[2]));
    void'($value$plusargs("offset3=%d", offset[3]));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("stall of %0d edges, responses %s during it and %0d to %0d cycles late, period %0.3f ns, phases %0d to %0d, seed %0d",
             stall_cycles, hold_responses ? "held" : "flowing", response_delay_min, response_delay_max, period_ns, phase_first,
             phase_last, seed);
    $display("streams of q1 to q3 start %0d, %0d and %0d edges after q0's", offset[1], offset[2], offset[3]);
    fork
      forever begin
        #(period_ns * 0.5ns);
        vclk = ~vclk;
      end
    join_none

    // every phase in turn, each checked in full, and the worst kept by its longest qK_ready run
    worst.phase = -1;
    for (int p = phase_first; p <= phase_last; p++) begin
      run_trial(p);
      $display("%s", trial_line(trial));
      if (worst.phase < 0 || worst_run(trial) > worst_run(worst) ||
          worst_run(trial) == worst_run(worst) && total_low(trial) > total_low(worst)) begin
        worst = trial;
      end
    end

    $display("worst phase %0d: the stall starts %0d edges after q0 takes the first tile of its component 0 segment %0d",
             worst.phase, worst.phase + 1, REFERENCE_SEGMENT);
    for (int k = 0; k < 4; k++) begin
      if (worst.first_low[k] < 0) begin
        $display("q%0d_ready never low", k);
        continue;
      end
      $display("q%0d_ready low %0d cycles (%0d in the stall, %0d after), longest %0d cycles = %0.1f ns, a beat waited %0d cycles, low from S+%0d to S+N+%0d",
               k, worst.low_during[k] + worst.low_after[k], worst.low_during[k], worst.low_after[k], worst.longest[k],
               worst.longest[k] * period_ns, worst.held[k], worst.first_low[k] - worst.stall_start,
               worst.last_low[k] - worst.stall_start - stall_cycles);
    end
    if (worst_run(worst) < low_min || worst_run(worst) > low_max) begin
      fail($sformatf("longest qK_ready low run %0d cycles at the worst phase, %0d to %0d expected", worst_run(worst), low_min,
                     low_max), 1);
    end
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        modes[m] += model[k].mode_count[m];
      end
    end
    $display("%0d writes checked, %0d outstanding at most, last trial's words by mode %0d %0d %0d %0d", writes_checked,
             outstanding_peak, modes[0], modes[1], modes[2], modes[3]);
    finish(1);
  end

endmodule
