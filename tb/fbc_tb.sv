module fbc_tb;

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

  // how long a status output may take to follow its cause, in cycles
  localparam int STATUS_LATENCY = 8;

  real period_ns = 1.0;
  string test_name = "workload";
  longint watchdog_cycles = 20000;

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

  fbc_tb_axi_slave axi (
    .vclk(vclk),
    .rst_n(rst_n),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awid(axi_awid),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wlast(axi_wlast),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bid(axi_bid),
    .bresp(axi_bresp)
  );

  // reset edges: A is the first edge with rst_n low, R the first with it high again

  longint cycle = 0;
  bit reset_seen = 0;
  int reset_count = 0;
  bit rst_now = 0;
  bit rst_previous = 1;
  bit rst_before_previous = 1;
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;
  bit ready_window;
  bit valid_window;
  bit judging;

  // check counts

  int checks_passed = 0;
  int checks_failed = 0;

  function void pass();
    checks_passed++;
  endfunction

  function void fail(string what);
    checks_failed++;
    if (checks_failed <= 50) begin
      $display("CHECK FAILED cycle %0d: %s", cycle, what);
    end
  endfunction

  // models and stimulus

  quadrant_model model [4];
  fifo #(beat_t) source_queue [4];
  bit source_active [4];
  int source_gap [4];
  longint first_accept_after_reset [4];
  fifo #(longint) accept_cycles [4];
  bit record_accepts = 0;
  beat_t staging [$];

  // reconstructed tiles

  logic [95:0] rt_seen [longint];
  int latency_max = 0;
  int latency_min = 1 << 30;
  int last_rt_component [4];
  int last_rt_position [4];
  longint last_rt_cycle [4];
  longint rt_count [4];
  int rt_components [4][3];
  int written_segments [4][3];

  // AXI scoreboard

  address_beat_t aw_pending [$];
  logic [511:0] w_bursts [$];
  logic [255:0] w_first_beat;
  int w_beat = 0;
  int aw_accepted = 0;
  int w_bursts_started = 0;
  int b_matched = 0;
  int outstanding_peak = 0;
  fifo #(int) outstanding_frames [4];
  int answered [4][int];
  longint done_since [4][int];
  int last_aw_frame [4];
  int epoch_frame [4];
  longint first_aw_cycle = -1;
  longint writes_checked = 0;
  longint stray_b_cycle = -1;
  longint response_error_cycle = -1;
  longint response_causes [$];
  bit previous_aw_stuck = 0;
  bit previous_w_stuck = 0;
  logic [39:0] previous_awaddr;
  logic [1:0] previous_awid;
  logic [255:0] previous_wdata;
  logic previous_wlast;
  bit previous_error = 0;

  function automatic longint tile_key(int quadrant, int component, longint number);
    return (longint'(quadrant * 3 + component) << 40) | number;
  endfunction

  // reset bookkeeping

  function void flush_at_reset();
    for (int k = 0; k < 4; k++) begin
      model[k].reset();
      source_queue[k].clear();
      source_active[k] = 0;
      source_gap[k] = -1;
      outstanding_frames[k].clear();
      last_aw_frame[k] = -1;
      epoch_frame[k] = model[k].frame + 1;
      first_accept_after_reset[k] = -1;
    end
    aw_pending.delete();
    w_bursts.delete();
    w_beat = 0;
    aw_accepted = 0;
    w_bursts_started = 0;
    b_matched = 0;
    response_causes.delete();
    previous_aw_stuck = 0;
    previous_w_stuck = 0;
    previous_error = 0;
  endfunction

  // reconstructed-tile monitor

  function void monitor_rt(int k);
    tile_expect_t expected;
    if (rt_valid[k] === 1'b1) begin
      if (model[k].tiles.size() == 0) begin
        fail($sformatf("q%0d reconstructed tile %h tag %h with no tile outstanding", k, rt_data[k], rt_tag[k]));
        return;
      end
      expected = model[k].take_tile();
      if (rt_data[k] !== expected.recon || rt_tag[k] !== expected.tag) begin
        fail($sformatf("q%0d rt of component %0d tile %0d (accepted at %0d): expected %h tag %h, seen %h tag %h",
                       k, expected.component, expected.number, expected.accepted, expected.recon, expected.tag, rt_data[k], rt_tag[k]));
      end else begin
        pass();
      end
      rt_seen[tile_key(k, expected.component, expected.number)] = rt_data[k];
      if (int'(cycle - expected.accepted) > latency_max) begin
        latency_max = int'(cycle - expected.accepted);
      end
      if (int'(cycle - expected.accepted) < latency_min) begin
        latency_min = int'(cycle - expected.accepted);
      end
      last_rt_component[k] = expected.component;
      last_rt_position[k] = expected.position;
      last_rt_cycle[k] = cycle;
      rt_count[k]++;
      rt_components[k][expected.component]++;
    end else if (judging && rt_valid[k] !== 1'b0) begin
      fail($sformatf("rt%0d_valid is %b after reset", k, rt_valid[k]));
    end
  endfunction

  // one complete write: address from AW, 64 bytes from W

  function void check_write(address_beat_t aw, logic [511:0] data);
    int k;
    int found;
    segment_expect_t segment;
    logic [95:0] recon [16];
    string heads;
    k = aw.id;
    found = -1;
    heads = "";
    for (int c = 0; c < 3; c++) begin
      if (model[k].planes[c].segments.size() != 0) begin
        heads = {heads, $sformatf(" c%0d:%h", c, model[k].planes[c].segments[0].address)};
        if (model[k].planes[c].segments[0].address == aw.address) begin
          found = c;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("q%0d write at %h matches no expected segment (next expected:%s)", k, aw.address,
                     (heads == "") ? " none" : heads));
      outstanding_frames[k].push(-1);
      return;
    end
    segment = model[k].take_segment(found);
    if (data !== segment.data) begin
      for (int t = 0; t < 16; t++) begin
        if (data[32 * t +: 32] !== segment.data[32 * t +: 32]) begin
          fail($sformatf("q%0d c%0d segment at %h (frame %0d, tiles %0d to %0d): tile %0d word expected %h, seen %h",
                         k, found, aw.address, segment.frame, segment.first_number, segment.first_number + 15, t,
                         segment.data[32 * t +: 32], data[32 * t +: 32]));
          break;
        end
      end
    end else begin
      pass();
    end

    // the segment decoded alone against the reconstructed tiles
    tile_codec::decode_segment(data, recon);
    for (int t = 0; t < 16; t++) begin
      if (!rt_seen.exists(tile_key(k, found, segment.first_number + t))) begin
        fail($sformatf("q%0d c%0d segment at %h written before reconstructed tile %0d left", k, found, aw.address,
                       segment.first_number + t));
        break;
      end else if (recon[t] !== rt_seen[tile_key(k, found, segment.first_number + t)]) begin
        fail($sformatf("q%0d c%0d segment at %h decoded alone: tile %0d gives %h, rt gave %h", k, found, aw.address,
                       t, recon[t], rt_seen[tile_key(k, found, segment.first_number + t)]));
        break;
      end else if (t == 15) begin
        pass();
      end
    end
    for (int t = 0; t < 16; t++) begin
      rt_seen.delete(tile_key(k, found, segment.first_number + t));
    end
    outstanding_frames[k].push(segment.frame);
    written_segments[k][found]++;
    if (segment.frame > last_aw_frame[k]) begin
      last_aw_frame[k] = segment.frame;
    end
    writes_checked++;
  endfunction

  function void monitor_axi();
    address_beat_t aw;
    int id;
    int frame;
    int outstanding;

    // write address
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      if (axi_awlen !== 8'd1 || axi_awsize !== 3'd5 || axi_awburst !== 2'd1 || axi_awcache !== 4'b0011 ||
          axi_awprot !== 3'd0 || axi_awaddr[5:0] !== 6'd0) begin
        fail($sformatf("AW id %0d addr %h: len %0d size %0d burst %0d cache %b prot %b", axi_awid, axi_awaddr,
                       axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot));
      end else begin
        pass();
      end
      aw.id = int'(axi_awid);
      aw.address = axi_awaddr;
      aw_pending.push_back(aw);
      aw_accepted++;
      if (first_aw_cycle < 0) begin
        first_aw_cycle = cycle;
      end
    end

    // write data
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      if (axi_wstrb !== '1 || axi_wlast !== ((w_beat == 1) ? 1'b1 : 1'b0)) begin
        fail($sformatf("W beat %0d of a burst: wlast %b wstrb %h", w_beat, axi_wlast, axi_wstrb));
      end
      if (w_beat == 0) begin
        w_first_beat = axi_wdata;
        w_bursts_started++;
        w_beat = 1;
      end else begin
        w_bursts.push_back({axi_wdata, w_first_beat});
        w_beat = 0;
      end
    end

    while (aw_pending.size() != 0 && w_bursts.size() != 0) begin
      check_write(aw_pending.pop_front(), w_bursts.pop_front());
    end

    // write response
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      id = int'(axi_bid);
      if (outstanding_frames[id].size() == 0) begin
        response_causes.push_back(cycle);
        stray_b_cycle = cycle;
      end else begin
        frame = outstanding_frames[id].pop();
        b_matched++;
        if (axi_bresp !== 2'b00) begin
          response_causes.push_back(cycle);
          response_error_cycle = cycle;
        end
        if (frame >= 0) begin
          if (!answered[id].exists(frame)) begin
            answered[id][frame] = 0;
          end
          answered[id][frame]++;
          if (model[id].frame_segments[frame] != 0 && answered[id][frame] == 3 * model[id].frame_segments[frame]) begin
            done_since[id][frame] = cycle;
          end
        end
      end
    end

    // outstanding writes
    outstanding = aw_accepted - b_matched;
    if (w_bursts_started - b_matched > outstanding) begin
      outstanding = w_bursts_started - b_matched;
    end
    if (outstanding > outstanding_peak) begin
      outstanding_peak = outstanding;
    end
    if (outstanding > MAX_OUTSTANDING) begin
      fail($sformatf("%0d writes outstanding (AW %0d, W bursts %0d, answered %0d)", outstanding, aw_accepted,
                     w_bursts_started, b_matched));
    end
  endfunction

  // AXI source rules: valid stays up with stable payload until accepted
  function void check_axi_stability();
    if (previous_aw_stuck) begin
      if (axi_awvalid !== 1'b1 || axi_awaddr !== previous_awaddr || axi_awid !== previous_awid) begin
        fail($sformatf("AW dropped or changed before awready: was id %0d addr %h, now valid %b id %0d addr %h",
                       previous_awid, previous_awaddr, axi_awvalid, axi_awid, axi_awaddr));
      end
    end
    if (previous_w_stuck) begin
      if (axi_wvalid !== 1'b1 || axi_wdata !== previous_wdata || axi_wlast !== previous_wlast) begin
        fail("W beat dropped or changed before wready");
      end
    end
    previous_aw_stuck = (axi_awvalid === 1'b1) && (axi_awready !== 1'b1);
    previous_w_stuck = (axi_wvalid === 1'b1) && (axi_wready !== 1'b1);
    previous_awaddr = axi_awaddr;
    previous_awid = axi_awid;
    previous_wdata = axi_wdata;
    previous_wlast = axi_wlast;
  endfunction

  function bit frame_done_reached(int k, int frame);
    if (!model[k].frame_segments.exists(frame) || model[k].frame_segments[frame] == 0 || !answered[k].exists(frame)) begin
      return 0;
    end
    return answered[k][frame] >= 3 * model[k].frame_segments[frame];
  endfunction

  // frame done: the top commits frame f between its start beat and its first write
  function void check_frame_done(int k);
    int newest;
    int oldest;
    int pending;
    bit allowed;
    bit required;
    if (sts_frame_done[k] !== 1'b0 && sts_frame_done[k] !== 1'b1) begin
      fail($sformatf("sts_frame_done[%0d] is %b after reset", k, sts_frame_done[k]));
      return;
    end
    allowed = 0;
    required = 0;
    if (model[k].in_frame) begin
      newest = model[k].frame;
      pending = model[k].oldest_pending_frame();
      if (pending >= 0 && pending < newest) begin
        newest = pending;
      end
      if (outstanding_frames[k].size() != 0 && outstanding_frames[k].items[0] >= 0 && outstanding_frames[k].items[0] < newest) begin
        newest = outstanding_frames[k].items[0];
      end
      oldest = (last_aw_frame[k] > epoch_frame[k]) ? last_aw_frame[k] : epoch_frame[k];
      for (int f = oldest; f <= newest; f++) begin
        if (frame_done_reached(k, f)) begin
          allowed = 1;
        end
      end
      if (oldest == newest && frame_done_reached(k, newest) && done_since[k][newest] <= cycle - STATUS_LATENCY) begin
        required = 1;
      end
    end
    if (sts_frame_done[k] === 1'b1 && !allowed) begin
      fail($sformatf("sts_frame_done[%0d] high but the frame has not been answered (frame %0d, %0d of %0d responses)",
                     k, model[k].frame, answered[k].exists(model[k].frame) ? answered[k][model[k].frame] : 0,
                     3 * (model[k].frame_segments.exists(model[k].frame) ? model[k].frame_segments[model[k].frame] : 0)));
    end
    if (sts_frame_done[k] === 1'b0 && required) begin
      fail($sformatf("sts_frame_done[%0d] low %0d cycles after frame %0d was answered", k, cycle - done_since[k][newest], newest));
    end
  endfunction

  function longint first_error_cause();
    longint first;
    first = -1;
    for (int k = 0; k < 4; k++) begin
      if (model[k].errors.size() != 0 && (first < 0 || model[k].errors[0].cycle < first)) begin
        first = model[k].errors[0].cycle;
      end
    end
    if (response_causes.size() != 0 && (first < 0 || response_causes[0] < first)) begin
      first = response_causes[0];
    end
    return first;
  endfunction

  function void check_error();
    longint cause;
    if (sts_error !== 1'b0 && sts_error !== 1'b1) begin
      fail($sformatf("sts_error is %b after reset", sts_error));
      return;
    end
    cause = first_error_cause();
    if (sts_error === 1'b1 && (cause < 0 || cause >= cycle)) begin
      fail("sts_error set with no cause");
    end
    if (sts_error === 1'b0 && response_causes.size() != 0 && response_causes[0] <= cycle - STATUS_LATENCY) begin
      fail($sformatf("sts_error still low %0d cycles after a bad write response", cycle - response_causes[0]));
    end
    if (previous_error && sts_error === 1'b0) begin
      fail("sts_error fell without reset");
    end
    previous_error = (sts_error === 1'b1);
  endfunction

  // everything is sampled at the rising edge

  always @(posedge vclk) begin
    cycle++;
    rst_now = (rst_n === 1'b1);
    if (!rst_now && rst_previous) begin
      reset_low_edge = cycle;
      reset_seen = 1;
      reset_count++;
    end
    if (rst_now && !rst_previous) begin
      reset_high_edge = cycle;
    end
    ready_window = reset_seen && !rst_previous;
    valid_window = reset_seen && !rst_before_previous;
    judging = reset_seen && cycle >= reset_low_edge + 2;

    // reset rules
    if (ready_window) begin
      for (int k = 0; k < 4; k++) begin
        if (q_ready[k] !== 1'b0) begin
          fail($sformatf("q%0d_ready is %b at edge A+%0d of a reset", k, q_ready[k], cycle - reset_low_edge));
        end
      end
      if (axi_bready !== 1'b0) begin
        fail($sformatf("axi_bready is %b at edge A+%0d of a reset", axi_bready, cycle - reset_low_edge));
      end
    end else if (reset_seen && rst_previous && reset_high_edge > 0) begin
      for (int k = 0; k < 4; k++) begin
        if (q_ready[k] !== 1'b0 && q_ready[k] !== 1'b1) begin
          fail($sformatf("q%0d_ready is %b out of reset", k, q_ready[k]));
        end
      end
      if (axi_bready !== 1'b1) begin
        fail($sformatf("axi_bready is %b out of reset", axi_bready));
      end
    end
    if (valid_window) begin
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_wlast !== 1'b0 || sts_frame_done !== 4'd0 || sts_error !== 1'b0) begin
        fail($sformatf("at edge A+%0d of a reset: awvalid %b wvalid %b wlast %b frame_done %b error %b", cycle - reset_low_edge,
                       axi_awvalid, axi_wvalid, axi_wlast, sts_frame_done, sts_error));
      end
      for (int k = 0; k < 4; k++) begin
        if (rt_valid[k] !== 1'b0) begin
          fail($sformatf("rt%0d_valid is %b at edge A+%0d of a reset", k, rt_valid[k], cycle - reset_low_edge));
        end
      end
    end

    // reconstructed tiles, before the queues are flushed at A + 1; nothing is judged before the first reset acts
    if (reset_seen && !valid_window && (reset_count > 1 || cycle >= reset_low_edge + 2)) begin
      for (int k = 0; k < 4; k++) begin
        monitor_rt(k);
      end
    end
    if (reset_seen && cycle == reset_low_edge + 1) begin
      for (int k = 0; k < 4; k++) begin
        model[k].clear_tiles();
      end
    end

    if (cycle == reset_low_edge) begin
      flush_at_reset();
    end else if (rst_now && reset_seen) begin
      if (judging && (axi_awvalid !== 1'b0 && axi_awvalid !== 1'b1 || axi_wvalid !== 1'b0 && axi_wvalid !== 1'b1)) begin
        fail($sformatf("awvalid %b wvalid %b after reset", axi_awvalid, axi_wvalid));
      end
      if (!ready_window && rst_previous) begin
        check_axi_stability();
      end
      monitor_axi();

      // quadrant sources
      for (int k = 0; k < 4; k++) begin
        if (source_active[k] && q_ready[k] === 1'b1) begin
          if (first_accept_after_reset[k] < 0) begin
            first_accept_after_reset[k] = cycle;
          end
          model[k].accept(q_data[k], q_tag[k], cycle);
          if (record_accepts && q_tag[k][1:0] != KIND_CONFIG) begin
            accept_cycles[k].push(cycle);
          end
          source_active[k] = 0;
        end
      end
    end

    if (judging && !valid_window && rst_now) begin
      for (int k = 0; k < 4; k++) begin
        check_frame_done(k);
      end
      check_error();
    end

    rst_before_previous = rst_previous;
    rst_previous = rst_now;

    if (cycle >= watchdog_cycles) begin
      $display("watchdog: %0d cycles in test %s", cycle, test_name);
      report_state();
      fail("watchdog expired");
      finish_run();
    end
  end

  // stimulus is driven at the falling edge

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

  // test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge vclk);
    #(period_ns * 0.25ns);
  endtask

  function void push(int k, logic [95:0] data, logic [3:0] tag, int gap = 0);
    beat_t beat;
    beat.data = data;
    beat.tag = tag;
    beat.gap = gap;
    source_queue[k].push(beat);
  endfunction

  // reserved bits, and the second value of a single write, carry noise that must be ignored
  function logic [95:0] register_beat(logic [7:0] address, logic [31:0] value);
    return config_beat(address, value, 1'b0, $urandom, 23'($urandom));
  endfunction

  function logic [95:0] pair_beat(logic [7:0] address, logic [31:0] value, logic [31:0] next_value);
    return config_beat(address, value, 1'b1, next_value, 23'($urandom));
  endfunction

  function void push_register(int k, logic [7:0] address, logic [31:0] value, int gap = 0);
    push(k, register_beat(address, value), CONFIG_TAG, gap);
  endfunction

  function void push_pair(int k, logic [7:0] address, logic [31:0] value, logic [31:0] next_value, int gap = 0);
    push(k, pair_beat(address, value, next_value), CONFIG_TAG, gap);
  endfunction

  function logic [39:0] plane_base(int k, int c, int variant);
    return 40'h10_0000_0000 * (k + 1) + 40'h0_0100_0000 * c + 40'h0_0010_0000 * variant;
  endfunction

  // each register pair is written by one beat, or by two single writes in either order
  function void push_setup_pair(int k, logic [7:0] address, logic [31:0] value, logic [31:0] next_value, int gap);
    case ($urandom_range(0, 2))
      0: push_pair(k, address, value, next_value, gap);
      1: begin
        push_register(k, address, value, gap);
        push_register(k, address + 8'd1, next_value, gap);
      end
      default: begin
        push_register(k, address + 8'd1, next_value, gap);
        push_register(k, address, value, gap);
      end
    endcase
  endfunction

  // odd variants write the registers by pairs from the odd addresses 0x01 to 0x07, so each low base word is a second value
  function void push_frame_setup(int k, int variant, logic [31:0] pitch, int frame_segments, int gap = 0);
    logic [39:0] base;
    logic [31:0] values [10];
    values[1] = $urandom;
    values[2] = pitch;
    values[3] = 32'(frame_segments);
    for (int c = 0; c < 3; c++) begin
      base = plane_base(k, c, variant);
      values[4 + 2 * c] = {base[31:6], 6'd0};
      values[5 + 2 * c] = {24'd0, base[39:32]};
    end
    if (variant % 2 == 0) begin
      for (int a = REG_LINE_PITCH; a <= REG_BASE2_LO; a += 2) begin
        push_setup_pair(k, 8'(a), values[a], values[a + 1], gap);
      end
    end else begin
      for (int a = 1; a < REG_BASE2_HI; a += 2) begin
        push_pair(k, 8'(a), values[a], values[a + 1], gap);
      end
      push_register(k, REG_BASE2_HI, values[REG_BASE2_HI], gap);
    end
  endfunction

  // tiles of a frame in raster order, components rotating
  function void push_picture_frame(int k, int rows, int width, int picture, int gap = 0, bit frame_start = 1);
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < width; x++) begin
        for (int c = 0; c < 3; c++) begin
          push(k, stimulus::picture_tile(x, y, c, picture), tile_tag(c, frame_start && x == 0 && y == 0 && c == 0, x == 0 && c == 0), gap);
        end
      end
    end
  endfunction

  function void stage_random_frame(int k, int rows, int width, int gap_max, int picture_percent);
    beat_t beat;
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < width; x++) begin
        for (int c = 0; c < 3; c++) begin
          if ($urandom_range(1, 100) <= picture_percent) begin
            beat.data = stimulus::picture_tile(x + 7 * k, y, c, $urandom_range(0, 9));
          end else begin
            beat.data = stimulus::random_tile();
          end
          beat.tag = tile_tag(c, x == 0 && y == 0 && c == 0, x == 0 && c == 0);
          beat.gap = $urandom_range(0, gap_max);
          staging.push_back(beat);
        end
      end
    end
  endfunction

  function bit sources_empty();
    for (int k = 0; k < 4; k++) begin
      if (source_queue[k].size() != 0 || source_active[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function bit all_settled();
    if (!sources_empty() || aw_pending.size() != 0 || w_bursts.size() != 0 || w_beat != 0 || !axi.idle()) begin
      return 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (model[k].tiles.size() != 0 || model[k].segments_pending() || outstanding_frames[k].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_settled();
    while (!all_settled()) begin
      wait_cycles(1);
    end
    wait_cycles(3 * STATUS_LATENCY);
  endtask

  task automatic wait_sources_empty();
    while (!sources_empty()) begin
      wait_cycles(1);
    end
  endtask

  // reset the block and its AXI port together; rst_n changes between edges
  task automatic reset_block(int low_cycles);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  function void report_state();
    for (int k = 0; k < 4; k++) begin
      $display("  q%0d: %0d beats queued, valid %0b, ready %b, %0d tiles awaited on rt, segments awaited %0d/%0d/%0d, writes outstanding %0d",
               k, source_queue[k].size(), source_active[k], q_ready[k], model[k].tiles.size(), model[k].planes[0].segments.size(),
               model[k].planes[1].segments.size(), model[k].planes[2].segments.size(), outstanding_frames[k].size());
      for (int c = 0; c < 3; c++) begin
        if (model[k].planes[c].segments.size() != 0) begin
          $display("    q%0d c%0d next segment %h frame %0d", k, c, model[k].planes[c].segments[0].address, model[k].planes[c].segments[0].frame);
        end
      end
    end
    $display("  AW waiting for W %0d, W bursts waiting for AW %0d, AW %0d, W bursts %0d, answered %0d",
             aw_pending.size(), w_bursts.size(), aw_accepted, w_bursts_started, b_matched);
  endfunction

  // end of a run: nothing left over, the sticky error as caused
  task automatic finish_run();
    longint cause;
    cause = first_error_cause();
    if (aw_pending.size() != 0 || w_bursts.size() != 0 || w_beat != 0) begin
      fail($sformatf("unpaired AXI traffic at the end: %0d AW, %0d W bursts, %0d W beats", aw_pending.size(), w_bursts.size(), w_beat));
    end
    for (int k = 0; k < 4; k++) begin
      if (model[k].tiles.size() != 0) begin
        fail($sformatf("q%0d: %0d reconstructed tiles never came", k, model[k].tiles.size()));
      end
      for (int c = 0; c < 3; c++) begin
        if (model[k].planes[c].segments.size() != 0) begin
          fail($sformatf("q%0d c%0d: %0d segments never written, first at %h", k, c, model[k].planes[c].segments.size(),
                         model[k].planes[c].segments[0].address));
        end
      end
      if (model[k].consistency_failures != 0) begin
        fail($sformatf("q%0d: model coder and decoder disagree on %0d tiles", k, model[k].consistency_failures));
      end
    end
    if (cause >= 0 && sts_error !== 1'b1) begin
      fail("sts_error not set at the end although an error was caused");
    end else if (cause < 0 && sts_error !== 1'b0) begin
      fail("sts_error set at the end with no cause");
    end else begin
      pass();
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d writes checked, %0d outstanding at most, latency %0d to %0d cycles", writes_checked, outstanding_peak,
             latency_min, latency_max);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function void expect_true(bit condition, string what);
    if (condition) begin
      pass();
    end else begin
      fail(what);
    end
  endfunction

  function void stage_picture_frame(int rows, int width, int picture, int gap = 0, bit frame_start = 1);
    beat_t beat;
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < width; x++) begin
        for (int c = 0; c < 3; c++) begin
          beat.data = stimulus::picture_tile(x, y, c, picture);
          beat.tag = tile_tag(c, frame_start && x == 0 && y == 0 && c == 0, x == 0 && c == 0);
          beat.gap = gap;
          staging.push_back(beat);
        end
      end
    end
  endfunction

  function void stage_insert(int position, logic [95:0] data, logic [3:0] tag);
    beat_t beat;
    beat.data = data;
    beat.tag = tag;
    beat.gap = 0;
    staging.insert(position, beat);
  endfunction

  function void stage_push(int k);
    foreach (staging[i]) begin
      source_queue[k].push(staging[i]);
    end
    staging.delete();
  endfunction

  task automatic start_block();
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic wait_for_cycle(longint target);
    while (cycle < target) begin
      wait_cycles(1);
    end
  endtask

  // sustained workload: every source offers a beat in every cycle, AXI always ready
  task automatic test_workload();
    int frame_tiles;
    longint window_start;
    longint window_end;
    longint span;
    int count;
    real rate;
    real least;
    watchdog_cycles = 12000;
    axi.response_delay_min = 16;
    axi.response_delay_max = 40;
    frame_tiles = 8 * 64 * 3;
    start_block();
    record_accepts = 1;
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 0, 32'h0000_4000, 32);
      push_picture_frame(k, 8, 64, k);
      push_frame_setup(k, 1, 32'h0000_4000, 8);
      push_picture_frame(k, 2, 64, 4 + k);
    end
    wait_settled();

    // steady-state window after the first write, ending with the first frame
    window_start = first_aw_cycle + 256;
    window_end = -1;
    for (int k = 0; k < 4; k++) begin
      if (accept_cycles[k].size() < frame_tiles) begin
        fail($sformatf("q%0d accepted only %0d tiles", k, accept_cycles[k].size()));
      end else if (window_end < 0 || accept_cycles[k].items[frame_tiles - 1] < window_end) begin
        window_end = accept_cycles[k].items[frame_tiles - 1];
      end
    end
    span = 2 * ((window_end - window_start) / 2);
    least = 8.0;
    for (int k = 0; k < 4; k++) begin
      count = 0;
      for (int i = 0; i < accept_cycles[k].size(); i++) begin
        if (accept_cycles[k].items[i] >= window_start && accept_cycles[k].items[i] < window_start + span) begin
          count++;
        end
      end
      rate = (span > 0) ? 8.0 * count / span : 0.0;
      $display("q%0d: %0d tiles in %0d cycles from edge %0d, %0.3f samples a cycle", k, count, span, window_start, rate);
      if (rate < least) begin
        least = rate;
      end
    end
    $display("FIGURE lane_samples_per_cycle %0.3f", least);
    expect_true(span >= 1000 && least >= 4.0, $sformatf("lane rate %0.3f samples a cycle over %0d cycles, 4.0 required", least, span));
  endtask

  // model known answers, worked by hand from the specification
  task automatic model_known_answers();
    coding_t coding;
    int source [8];
    int total;
    logic [95:0] tile;

    // white tile with one mid-grey sample inside a segment: the limit keeps white
    tile = {84'hfff_fff_fff_fff_fff_fff_fff, 12'd2047};
    coding = tile_codec::code_tile(tile, 4095, 4095, 0);
    expect_true(coding.word == 32'h2c38_0000 && coding.recon == 96'hfff_fff_fff_fff_fff_fff_fff_87f && coding.limited,
                $sformatf("model: white tile with one grey sample gives %h %h", coding.word, coding.recon));
    tile_codec::unpack_tile(tile, source);
    coding = tile_codec::code_window(source);
    expect_true(coding.word == 32'h7906_5964 && coding.recon == 96'hfc0_fc0_fc0_fc0_fc0_fc0_fc0_c40 && coding.error == 1530,
                $sformatf("model: window candidate gives %h %h error %0d", coding.word, coding.recon, coding.error));

    // nearest pattern ties go to the lowest index
    expect_true(tile_codec::nearest_index(0, 4'b1011) == 1 && tile_codec::nearest_index(1, 4'b1000) == 0 && tile_codec::nearest_index(2, 4'b0110) == 2,
                "model: nearest pattern ties");

    // rounding at the middle of the dropped range keeps flat ramps unbiased, both signs
    total = 0;
    for (int value = 0; value < 4096; value++) begin
      tile = {8{12'(value)}};
      coding = tile_codec::code_tile(tile, 2048, 2048, 0);
      total += tile_codec::sample(coding.recon, 0) - value;
    end
    expect_true(total >= -4096 && total <= 4096, $sformatf("model: flat ramp bias %0d over 4096 values", total));
  endtask

  // idle lanes: every beat reaches an empty lane
  task automatic test_latency();
    watchdog_cycles = 6000;
    model_known_answers();
    cross_check_cases();
    start_block();

    // tiles before the first frame start are coded and reconstructed, never written, and leave no open segment
    for (int i = 0; i < 48; i++) begin
      push(0, stimulus::random_tile(), tile_tag(i % 3, 1'b0, 1'b0), 12);
    end
    for (int i = 0; i < 2; i++) begin
      push(1, stimulus::random_tile(), tile_tag(i, 1'b0, 1'b0), 12);
    end
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 0, 32'h0000_0800, 1, 12 + k);
      for (int i = 0; i < 48; i++) begin
        push(k, stimulus::random_tile(), tile_tag(i % 3, i == 0, i == 0), 12);
      end
      push_picture_frame(k, 1, 16, k, 12);
    end
    wait_settled();
    $display("FIGURE recon_latency_cycles %0d", latency_max);
    expect_true(latency_max <= 10 && latency_max > 0, $sformatf("reconstruction latency %0d edges, at most 10 allowed", latency_max));
    expect_true(latency_min == 8 && latency_max == 8, $sformatf("idle reconstruction latency %0d to %0d edges, the specification gives 8",
                                                                 latency_min, latency_max));

    // a beat every second cycle finds the FIFO empty, so every tile still takes 8 edges
    latency_min = 1 << 30;
    latency_max = 0;
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 1, 32'h0000_0800, 2);
      stage_picture_frame(2, 16, 4 + k, 1);
      staging[0].gap = 40;
      stage_push(k);
    end
    wait_settled();
    expect_true(latency_min == 8 && latency_max == 8, $sformatf("reconstruction latency %0d to %0d edges at the lane rate, 8 expected",
                                                                 latency_min, latency_max));
  endtask

  // a 1,000-cycle AXI stall at full rate, from the worst phase
  task automatic test_stall();
    longint stall_start;
    longint coded;
    longint least;
    int held;
    watchdog_cycles = 9000;
    axi.response_delay_min = 16;
    axi.response_delay_max = 40;
    start_block();
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 0, 32'h0000_8000, 32);
      push_picture_frame(k, 16, 32, 10 + k);
    end

    // every open segment holds fifteen tiles when the last component's fifteenth tile leaves
    while (!(rt_count[0] > 200 && last_rt_cycle[0] == cycle && last_rt_component[0] == 2 && last_rt_position[0] == 14)) begin
      wait_cycles(1);
    end
    axi.stall = 1;
    stall_start = cycle + 1;
    wait_cycles(1000);

    // a lane may stop only when all 32 of its slots hold segments that have begun and are not yet written
    least = 1000;
    for (int k = 0; k < 4; k++) begin
      coded = last_rt_cycle[k] - stall_start;
      held = 0;
      for (int c = 0; c < 3; c++) begin
        held += (rt_components[k][c] + 15) / 16 - written_segments[k][c];
      end
      $display("q%0d coded for %0d cycles into the stall and holds %0d segments", k, coded, held);
      if (coded < least) begin
        least = coded;
      end
      if (coded < 980) begin
        expect_true(held >= SLOTS_PER_LANE, $sformatf("q%0d stopped %0d cycles into the stall with %0d segments held, %0d slots a lane",
                                                      k, coded, held, SLOTS_PER_LANE));
      end
    end
    axi.stall = 0;
    $display("FIGURE stall_coding_cycles %0d", least);
    wait_settled();
  endtask

  task automatic reset_with_open_burst(int stray_id);
    longint limit;
    axi.hold_burst = 1;
    limit = cycle + 2000;
    while (!axi.open_burst() && cycle < limit) begin
      wait_cycles(1);
    end
    expect_true(axi.open_burst(), "no burst was open when the reset was due");
    rst_n = 1'b0;
    wait_cycles(1);

    // a beat waits on every quadrant and a response on B through the reset
    for (int k = 0; k < 4; k++) begin
      push_register(k, REG_FRAME_SEGMENTS, 32'd0);
    end
    axi.hold_burst = 0;
    axi.stray_response_id = stray_id;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(3);
    for (int k = 0; k < 4; k++) begin
      expect_true(first_accept_after_reset[k] == reset_high_edge + 1,
                  $sformatf("q%0d: first beat after reset accepted at edge R+%0d, expected at R+1", k,
                            first_accept_after_reset[k] - reset_high_edge));
    end
    if (stray_id >= 0) begin
      expect_true(stray_b_cycle == reset_high_edge + 1,
                  $sformatf("response at R+1 not taken: last stray response at edge R+%0d", stray_b_cycle - reset_high_edge));
    end
  endtask

  task automatic test_reset();
    watchdog_cycles = 12000;
    axi.aw_ready_percent = 60;
    axi.w_ready_percent = 60;
    axi.response_delay_min = 10;
    axi.response_delay_max = 30;
    start_block();
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 0, 32'h0000_1000, 6);
      push_picture_frame(k, 2, 48, k);
    end
    while (aw_accepted < 6) begin
      wait_cycles(1);
    end
    reset_with_open_burst(-1);

    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 1, 32'h0000_1000, 4);
      push_picture_frame(k, 2, 32, 4 + k);
    end
    while (aw_accepted < 5) begin
      wait_cycles(1);
    end
    reset_with_open_burst(2);

    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 2, 32'h0000_1000, 2);
      push_picture_frame(k, 2, 16, 8 + k);
    end
    wait_settled();

    // resets at random points of full-rate traffic, with reads of the write buffer in flight
    axi.aw_ready_percent = 100;
    axi.w_ready_percent = 100;
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 4; k++) begin
        push_frame_setup(k, 3 + r, 32'h0000_1000, 0);
        push_picture_frame(k, 2, 32, 12 + 4 * r + k);
      end
      wait_cycles($urandom_range(100, 300));
      reset_block($urandom_range(1, 4));
      wait_cycles(1);
    end

    // one-cycle resets at each of the eight edges after a frame's first W beat, while the write buffer is read
    for (int offset = 0; offset < 8; offset++) begin
      for (int k = 0; k < 4; k++) begin
        push_frame_setup(k, 7 + offset, 32'h0000_1000, 0);
        push_picture_frame(k, 1, 32, 30 + k);
      end
      while (w_bursts_started == 0) begin
        wait_cycles(1);
      end
      wait_cycles(offset);
      reset_block(1);
      wait_cycles(1);
    end
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 6, 32'h0000_1000, 2);
      push_picture_frame(k, 2, 16, 24 + k);
    end
    wait_settled();
  endtask

  // configuration between frames, twice before one frame start, just after a frame start, while the lane is backed up,
  // and frame sizes across the width of the frame-done count
  task automatic test_config();
    logic [39:0] base;
    logic [19:0] sizes [$];
    watchdog_cycles = 20000;
    axi.stall = 1;
    axi.response_delay_min = 4;
    axi.response_delay_max = 30;
    start_block();

    // one-row frames queue up behind the stall
    for (int i = 1; i <= 5; i++) begin
      push_frame_setup(0, i, 32'h0000_1000, 1);
      push_picture_frame(0, 1, 16, i);
    end

    // two configurations before one frame start, one just after it
    push_frame_setup(1, 0, 32'h0000_1000, 2);
    push_register(1, REG_BASE0_LO, 32'h0123_4540);
    base = plane_base(1, 0, 7);
    push_pair(1, REG_BASE0_LO, {base[31:6], 6'd0}, {24'd0, base[39:32]});
    push_register(1, REG_FRAME_SEGMENTS, 32'd3);
    stage_picture_frame(3, 16, 20);
    base = plane_base(1, 1, 8);
    stage_insert(1, pair_beat(REG_BASE1_LO, {base[31:6], 6'd0}, {24'd0, base[39:32]}), CONFIG_TAG);
    stage_push(1);
    stage_picture_frame(1, 16, 21);
    stage_push(1);

    // ignored fields and addresses, and an address that wraps at 2^40
    push_pair(2, REG_LINE_PITCH, 32'h0000_203f, 32'hfff0_0004);
    push_pair(2, REG_BASE0_LO, 32'hffff_ffbf, 32'habcd_12ff);
    push_pair(2, REG_BASE1_LO, 32'h2000_0000, 32'h0000_0033);
    push_pair(2, REG_BASE2_LO, 32'h3000_0000, 32'h0000_0033);
    push_register(2, 8'h01, 32'hffff_ffff);
    push_register(2, 8'h0a, 32'hffff_ffff);
    push_pair(2, 8'hff, 32'hffff_ffff, 32'hffff_ffff);
    stage_picture_frame(2, 24, 30);
    stage_push(2);
    push_frame_setup(2, 3, 32'h0001_0000, 0);
    push_picture_frame(2, 3, 32, 31);

    // configuration beats reach a lane whose coded words are backed up behind a held frame start
    push_frame_setup(3, 0, 32'h0000_1000, 1);
    push_picture_frame(3, 1, 16, 40);
    stage_picture_frame(3, 16, 41);
    base = plane_base(3, 2, 5);
    stage_insert(12, pair_beat(REG_BASE2_LO, {base[31:6], 6'd0}, {24'd0, base[39:32]}), CONFIG_TAG);
    stage_insert(11, register_beat(REG_FRAME_SEGMENTS, 32'd2), CONFIG_TAG);
    stage_insert(9, register_beat(REG_LANE_CTRL, 32'd1), CONFIG_TAG);
    base = plane_base(3, 0, 5);
    stage_insert(8, pair_beat(REG_BASE0_LO, {base[31:6], 6'd0}, {24'd0, base[39:32]}), CONFIG_TAG);
    base = plane_base(3, 1, 5);
    stage_insert(7, pair_beat(REG_BASE1_LO, {base[31:6], 6'd0}, {24'd0, base[39:32]}), CONFIG_TAG);
    stage_insert(6, register_beat(REG_LINE_PITCH, 32'h0000_2000), CONFIG_TAG);
    stage_push(3);
    push_picture_frame(3, 2, 16, 42);

    wait_for_cycle(400);
    axi.stall = 0;
    axi.aw_ready_percent = 70;
    axi.w_ready_percent = 70;
    wait_settled();

    // on every lane, configuration beats meet a coded-word queue that holds five to eight words behind a held frame start
    axi.stall = 1;
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 10, 32'h0000_1000, 1);
      push_picture_frame(k, 1, 16, 50 + k);
      stage_picture_frame(1, 16, 54 + k);
      base = plane_base(k, 0, 11);
      stage_insert(5 + k, pair_beat(REG_BASE0_LO, {base[31:6], 6'd0}, {24'd0, base[39:32]}), CONFIG_TAG);
      base = plane_base(k, 1, 11);
      stage_insert(5 + k, pair_beat(REG_BASE1_LO, {base[31:6], 6'd0}, {24'd0, base[39:32]}), CONFIG_TAG);
      base = plane_base(k, 2, 11);
      stage_insert(6 + k, pair_beat(REG_BASE2_LO, {base[31:6], 6'd0}, {24'd0, base[39:32]}), CONFIG_TAG);
      stage_insert(7 + k, register_beat(REG_FRAME_SEGMENTS, 32'd1), CONFIG_TAG);
      stage_push(k);
      push_picture_frame(k, 1, 16, 58 + k);
    end
    wait_cycles(300);
    axi.stall = 0;
    wait_settled();

    // either FRAME_SEGMENTS or three times it lies just above a power of two, so a count that lost one bit would end
    // within the frame's six writes. Frame done must stay low until the last frame, which ends on its count.
    for (int b = 1; b < 20; b++) begin
      sizes.push_back(20'((1 << b) + 1));
    end
    for (int b = 3; b < 22; b++) begin
      sizes.push_back(20'(((1 << b) + 2 - b % 2) / 3));
    end
    sizes.push_back(20'hf_ffff);
    axi.response_delay_min = 2;
    axi.response_delay_max = 12;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < sizes.size(); i++) begin
        push_register(k, REG_FRAME_SEGMENTS, {12'($urandom), sizes[(i + 10 * k) % sizes.size()]});
        push_picture_frame(k, 1, 32, 62 + i);
      end
      push_register(k, REG_FRAME_SEGMENTS, 32'd2);
      push_picture_frame(k, 1, 32, 61);
    end
    wait_settled();
  endtask

  // white against black, grey outliers, and payloads that end inside a half-plane
  task automatic test_extreme();
    tile_kind_t kind;
    int modes [4];
    int cut;
    int dropped;
    int limited;
    int raw;
    watchdog_cycles = 7000;
    axi.aw_ready_percent = 80;
    axi.w_ready_percent = 80;
    start_block();
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 0, 32'h0000_1000, 8);
      if (k % 2 == 1) begin
        push_register(k, REG_LANE_CTRL, 32'd1);
      end
      for (int i = 0; i < 128; i++) begin
        for (int c = 0; c < 3; c++) begin
          case (i % 8)
            0: kind = TILE_WHITE;
            1: kind = TILE_WHITE_OUTLIER;
            2: kind = TILE_BLACK;
            3: kind = TILE_BLACK_OUTLIER;
            default: kind = tile_kind_t'($urandom_range(0, TILE_KINDS - 1));
          endcase
          push(k, stimulus::special_tile(kind), tile_tag(c, i == 0 && c == 0, i % 32 == 0 && c == 0));
        end
        if (k == 1 && i == 60) begin
          push_register(k, REG_LANE_CTRL, 32'd0);
        end
        if (k == 1 && i == 90) begin
          push_register(k, REG_LANE_CTRL, 32'd1);
        end
      end
    end
    wait_settled();

    modes = '{0, 0, 0, 0};
    cut = 0;
    dropped = 0;
    limited = 0;
    raw = 0;
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        modes[m] += model[k].mode_count[m];
      end
      cut += model[k].cut_nibbles;
      dropped += model[k].dropped_indices;
      limited += model[k].limited_tiles;
      raw += model[k].all_raw_tiles;
    end
    $display("modes %0d %0d %0d %0d, cut nibbles %0d, dropped indices %0d, limited %0d, all raw %0d",
             modes[0], modes[1], modes[2], modes[3], cut, dropped, limited, raw);
    expect_true(cut > 0 && dropped > 0 && limited > 0 && raw > 0, "extreme tiles missed a payload or limit case");
    expect_true((CANDIDATES < 2 || modes[1] > 0) && (CANDIDATES < 3 || modes[2] > 0) && (!TWO_LEVEL || modes[3] > 0),
                "extreme tiles did not reach every mode of this build");
  endtask

  // dark tiles: below 8 modes 1 and 2 code the same values, and mode 2 can win at start plane 2 on its two payload
  // bits beyond mode 1
  task automatic test_dark_direct();
    logic [95:0] worked;
    int source [8];
    coding_t coding;
    int modes [4];
    watchdog_cycles = 3000;

    // worked tile at a segment start: left half raw, right half group C. Mode 1 has 2 bits left for the last
    // index of the right half and drops it (error 2), mode 2 sends it (error 1).
    worked = {12'd0, 12'd0, 12'd0, 12'd0, 12'd5, 12'd1, 12'd3, 12'd4};
    if (CANDIDATES == 3) begin
      tile_codec::unpack_tile(worked, source);
      coding = tile_codec::code_tile(worked, 2048, 2048, 0);
      expect_true(coding.word == 32'h8ba3_a044 && coding.recon == 96'h000_001_000_000_005_001_003_004 &&
                  tile_codec::code_window(source).error == 2 && tile_codec::code_direct(source).error == 1,
                  $sformatf("model: dark worked tile gives %h %h", coding.word, coding.recon));
    end

    start_block();
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 0, 32'h0000_1000, 2);
      if (k % 2 == 1) begin
        push_register(k, REG_LANE_CTRL, 32'd1);
      end
      for (int x = 0; x < 32; x++) begin
        for (int c = 0; c < 3; c++) begin
          push(k, (x % 16 == 0) ? worked : stimulus::dark_tile(x, c, 90 + k), tile_tag(c, x == 0 && c == 0, x == 0 && c == 0));
        end
      end
    end
    wait_settled();

    modes = '{0, 0, 0, 0};
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        modes[m] += model[k].mode_count[m];
      end
    end
    $display("dark tiles: modes %0d %0d %0d %0d", modes[0], modes[1], modes[2], modes[3]);
    expect_true(CANDIDATES < 3 || modes[2] > 24, $sformatf("dark tiles: mode 2 taken %0d times, the worked tiles alone give 24", modes[2]));
  endtask

  function void push_components(int k, int first, int count, bit frame_start = 0);
    for (int i = 0; i < count; i++) begin
      push(k, stimulus::picture_tile(i, k, (first + i) % 3, 50), tile_tag((first + i) % 3, frame_start && i == 0, 1'b0));
    end
  endfunction

  // one error cause alone: once everything has settled the sticky error must be set, and a reset clears it
  task automatic expect_error_phase(string cause);
    wait_settled();
    expect_true(sts_error === 1'b1, $sformatf("sts_error not set after %s", cause));
    reset_block(3);
    wait_cycles(2);
  endtask

  task automatic expect_clean_phase(string traffic);
    wait_settled();
    expect_true(sts_error === 1'b0, $sformatf("sts_error set after %s", traffic));
  endtask

  // broken rotation: dropped, repeated and reversed components, and a long run of one component, each alone, then
  // components in random order on every lane
  task automatic test_rotation();
    int component;
    watchdog_cycles = 9000;
    start_block();

    push_frame_setup(0, 0, 32'h0000_1000, 0);
    push_components(0, 0, 24, 1);
    push_components(0, 0, 2);
    push_components(0, 0, 46);
    expect_error_phase("a dropped component on q0");

    push_frame_setup(1, 0, 32'h0000_1000, 0);
    push_components(1, 0, 30, 1);
    push_components(1, 1, 1);
    push_components(1, 1, 50);
    expect_error_phase("a repeated component on q1");

    push_frame_setup(2, 0, 32'h0000_1000, 0);
    push_components(2, 0, 12, 1);
    for (int i = 0; i < 300; i++) begin
      push(2, stimulus::picture_tile(i % 40, i / 40, 0, 51), tile_tag(0, 1'b0, 1'b0));
    end
    push_components(2, 1, 96);
    push_frame_setup(0, 1, 32'h0000_1000, 0);
    push_picture_frame(0, 2, 32, 52);
    expect_error_phase("300 tiles of component 0 alone on q2");

    push_frame_setup(3, 0, 32'h0000_1000, 0);
    push_components(3, 0, 3, 1);
    for (int i = 0; i < 90; i++) begin
      push(3, stimulus::picture_tile(i, 3, 2 - i % 3, 53), tile_tag(2 - i % 3, 1'b0, 1'b0));
    end
    expect_error_phase("reversed components on q3");

    // components in random order on every lane, so tiles of each component often follow within six cycles
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 1, 32'h0000_1000, 0);
      push_components(k, 0, 3, 1);
      for (int i = 0; i < 90; i++) begin
        component = $urandom_range(0, 2);
        push(k, stimulus::picture_tile(i, k, component, 54), tile_tag(component, 1'b0, 1'b0));
      end
    end
    expect_error_phase("components in random order on every lane");
  endtask

  // frame starts that cut open segments, each alone
  task automatic test_early_frame();
    watchdog_cycles = 7000;
    axi.aw_ready_percent = 50;
    axi.w_ready_percent = 50;
    axi.response_delay_min = 10;
    axi.response_delay_max = 60;
    start_block();

    // whole frames leave nothing open
    for (int k = 0; k < 4; k++) begin
      push_frame_setup(k, 0, 32'h0000_1000, 1);
      push_picture_frame(k, 1, 16, 60 + k);
      push_frame_setup(k, 1, 32'h0000_1000, 2);
      push_picture_frame(k, 2, 16, 64 + k);
    end
    expect_clean_phase("frames of whole segments");
    reset_block(3);
    wait_cycles(2);

    // fifteen tiles of each component and no segment complete
    push_frame_setup(1, 0, 32'h0000_1000, 1);
    push_components(1, 0, 45, 1);
    push_frame_setup(1, 1, 32'h0000_1000, 1);
    push_picture_frame(1, 1, 16, 68);
    expect_error_phase("a frame start after fifteen tiles of each component on q1");

    // a frame start right after component 1
    push_frame_setup(0, 0, 32'h0000_1000, 1);
    push_components(0, 0, 62, 1);
    push_frame_setup(0, 1, 32'h0000_1000, 2);
    push_picture_frame(0, 2, 16, 69);
    push_frame_setup(0, 2, 32'h0000_1000, 1);
    push_picture_frame(0, 1, 16, 70);
    expect_error_phase("a frame start after component 1 on q0");

    // open segments on two lanes while earlier writes are still pending
    for (int k = 2; k < 4; k++) begin
      push_frame_setup(k, 0, 32'h0000_1000, 2);
      push_picture_frame(k, 2, 16, 71 + k);
      push_components(k, 0, 20 + 3 * k);
      push_frame_setup(k, 1, 32'h0000_1000, 1);
      push_picture_frame(k, 1, 16, 75 + k);
    end
    expect_error_phase("frame starts with writes pending on q2 and q3");

    // one tile of component 0 left open on one lane at a time, beside frames of whole segments on the others
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        push_frame_setup(j, 2, 32'h0000_1000, 1);
        push_picture_frame(j, 1, 16, 80 + j);
      end
      push_components(k, 0, 1);
      push_frame_setup(k, 3, 32'h0000_1000, 1);
      push_picture_frame(k, 1, 16, 84 + k);
      expect_error_phase($sformatf("a frame start that drops one tile of component 0 on q%0d", k));
    end
  endtask

  // write responses: each response code other than OKAY, and a response on an ID with nothing outstanding, each alone
  task automatic test_axi_errors();
    logic [1:0] codes [3];
    codes = '{2'b10, 2'b11, 2'b01};
    watchdog_cycles = 7000;
    axi.response_delay_min = 4;
    axi.response_delay_max = 20;
    start_block();
    for (int i = 0; i < 3; i++) begin
      axi.error_response = codes[i];
      axi.error_response_write = axi.write_number + 4 + i;
      for (int k = 0; k < 4; k++) begin
        push_frame_setup(k, i, 32'h0000_1000, 2);
        push_picture_frame(k, 2, 16, 70 + 4 * i + k);
      end
      expect_error_phase($sformatf("write response %b", codes[i]));
      expect_true(response_error_cycle > 0, $sformatf("write response %b was not delivered", codes[i]));
      response_error_cycle = -1;
    end

    // the stray response must not count towards the quadrant's frame
    for (int k = 0; k < 3; k++) begin
      push_frame_setup(k, 3, 32'h0000_1000, 4);
      push_picture_frame(k, 4, 16, 82 + k);
    end
    push_frame_setup(3, 3, 32'h0000_1000, 1);
    push_picture_frame(3, 1, 16, 85);
    while (!(source_queue[3].size() == 0 && !source_active[3] && model[3].tiles.size() == 0 && !model[3].segments_pending() &&
             outstanding_frames[3].size() == 0 && aw_pending.size() == 0)) begin
      wait_cycles(1);
    end
    expect_true(source_queue[0].size() != 0 && source_queue[1].size() != 0, "the other quadrants finished before the stray response");
    axi.stray_response_id = 3;
    push_frame_setup(3, 4, 32'h0000_1000, 1);
    push_picture_frame(3, 1, 16, 86);
    wait_settled();
    expect_true(stray_b_cycle > 0 && sts_error === 1'b1, "a response with nothing outstanding did not set sts_error");
  endtask

  function int pick_width(int rows);
    case (rows)
      1: return 16 * $urandom_range(1, 3);
      2: return 8 * $urandom_range(2, 5);
      3: return 16 * $urandom_range(1, 2);
      default: return 4 * $urandom_range(4, 7);
    endcase
  endfunction

  // random traffic: gaps, ready patterns, response order and frame shapes; each frame's setup rides inside the frame before
  task automatic test_random();
    int rows [6];
    int width [6];
    int segments;
    int frame_segments [6];
    logic [39:0] base;
    logic [31:0] pitch;
    beat_t setup [$];
    beat_t beat;
    watchdog_cycles = 20000;
    axi.aw_ready_percent = $urandom_range(20, 100);
    axi.w_ready_percent = $urandom_range(20, 100);
    axi.response_delay_min = $urandom_range(0, 10);
    axi.response_delay_max = axi.response_delay_min + $urandom_range(0, 80);
    axi.shuffle_ids = $urandom_range(0, 1);
    $display("AW ready %0d%%, W ready %0d%%, responses after %0d to %0d cycles", axi.aw_ready_percent, axi.w_ready_percent,
             axi.response_delay_min, axi.response_delay_max);
    start_block();
    for (int k = 0; k < 4; k++) begin
      for (int f = 0; f < 6; f++) begin
        rows[f] = $urandom_range(1, 4);
        width[f] = pick_width(rows[f]);
        segments = rows[f] * width[f] / 16;
        case ($urandom_range(0, 3))
          0: frame_segments[f] = 0;
          1: frame_segments[f] = segments - 1;
          2: frame_segments[f] = segments + 1;
          default: frame_segments[f] = segments;
        endcase
      end
      for (int f = 0; f < 6; f++) begin
        setup.delete();
        beat.tag = CONFIG_TAG;
        beat.gap = $urandom_range(0, 3);
        pitch = 32'(64 * $urandom_range(width[f] / 16 + 1, 64));
        beat.data = pair_beat(REG_LINE_PITCH, pitch, 32'(frame_segments[f]));
        setup.push_back(beat);
        for (int c = 0; c < 3; c++) begin
          base = plane_base(k, c, f);
          beat.data = pair_beat(8'(REG_BASE0_LO + 2 * c), {base[31:6], 6'd0}, {24'd0, base[39:32]});
          setup.push_back(beat);
        end
        if (TWO_LEVEL) begin
          beat.data = register_beat(REG_LANE_CTRL, 32'($urandom_range(0, 1)));
          setup.push_back(beat);
        end
        foreach (setup[i]) begin
          if (f == 0) begin
            staging.push_back(setup[i]);
          end else begin
            staging.insert($urandom_range(1, staging.size()), setup[i]);
          end
        end
        stage_push(k);
        stage_random_frame(k, rows[f], width[f], (k + f) % 3, 50);
      end
      stage_push(k);
    end
    fork
      begin
        while (!sources_empty()) begin
          wait_cycles($urandom_range(100, 400));
          axi.stall = 1;
          wait_cycles($urandom_range(10, 120));
          axi.stall = 0;
        end
      end
    join_none
    wait_settled();
  endtask

  // the tile cases of the Python reference model, coded and decoded again by this model
  task automatic cross_check_cases();
    string path;
    string line;
    int file;
    int fields;
    int lines;
    int mismatches;
    logic [3:0] tag;
    logic [95:0] data;
    int segment_start;
    int two_level_enable;
    logic [31:0] word;
    logic [95:0] recon;
    int row0 [3];
    int row1 [3];
    int c;
    coding_t coding;
    decoding_t decoding;
    path = $sformatf("tests/cases/coder_c%0d_base.txt", CANDIDATES);
    if (TWO_LEVEL) begin
      path = $sformatf("tests/cases/coder_c%0d_twolevel.txt", CANDIDATES);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < 3; i++) begin
      row0[i] = 2048;
      row1[i] = 2048;
    end
    lines = 0;
    mismatches = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %d %d %h %h", tag, data, segment_start, two_level_enable, word, recon);
      if (fields != 6) begin
        fail({"unreadable line in ", path, ": ", line});
        continue;
      end
      c = int'(tag[1:0]);
      if (c == 3) begin
        continue;
      end
      if (segment_start != 0) begin
        row0[c] = 2048;
        row1[c] = 2048;
      end
      coding = tile_codec::code_tile(data, row0[c], row1[c], two_level_enable != 0);
      decoding = tile_codec::decode(word, row0[c], row1[c]);
      if (coding.word !== word || coding.recon !== recon || decoding.recon !== recon) begin
        mismatches++;
        if (mismatches <= 10) begin
          fail($sformatf("%s tile %0d: %h predicted %0d %0d: Python word %h recon %h, this model word %h recon %h, Python word decoded here %h",
                         path, lines + 1, data, row0[c], row1[c], word, recon, coding.word, coding.recon, decoding.recon));
        end
      end else begin
        pass();
      end
      row0[c] = tile_codec::sample(coding.recon, 3);
      row1[c] = tile_codec::sample(coding.recon, 7);
      lines++;
    end
    $fclose(file);
    $display("%s: %0d tiles, %0d differ", path, lines, mismatches);
    expect_true(lines > 0 && mismatches == 0, $sformatf("%0d of %0d tiles of %s differ between the two models", mismatches, lines, path));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "stall": test_stall();
      "reset": test_reset();
      "config": test_config();
      "extreme": test_extreme();
      "rotation": test_rotation();
      "early_frame": test_early_frame();
      "axi_errors": test_axi_errors();
      "random": test_random();
      "dark_direct": test_dark_direct();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    int seed;
    for (int k = 0; k < 4; k++) begin
      model[k] = new(k);
      source_queue[k] = new();
      accept_cycles[k] = new();
      outstanding_frames[k] = new();
      q_valid[k] = 1'b0;
      q_data[k] = '0;
      q_tag[k] = '0;
      source_active[k] = 0;
      source_gap[k] = -1;
      last_aw_frame[k] = -1;
      epoch_frame[k] = 1;
      rt_count[k] = 0;
      for (int c = 0; c < 3; c++) begin
        rt_components[k][c] = 0;
        written_segments[k][c] = 0;
      end
      last_rt_component[k] = -1;
      last_rt_position[k] = -1;
      last_rt_cycle[k] = -1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("seed %0d", seed);
    end
    fork
      forever begin
        #(period_ns * 0.5ns);
        vclk = ~vclk;
      end
    join_none
    run_test(test_name);
    finish_run();
  end

endmodule
