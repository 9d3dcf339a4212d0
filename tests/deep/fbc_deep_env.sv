module fbc_deep_env
  import fbc_pkg::*;
  import fbc_model_pkg::*;
  import fbc_stimulus_pkg::*;
#(
  parameter string NAME = "dut"
) (
  input  logic               vclk,
  input  logic               rst_n,

  output logic [3:0]         q_valid,
  input  logic [3:0]         q_ready,
  output logic [3:0][95:0]   q_data,
  output logic [3:0][3:0]    q_tag,
  input  logic [3:0]         rt_valid,
  input  logic [3:0][95:0]   rt_data,
  input  logic [3:0][3:0]    rt_tag,

  input  logic               axi_awvalid,
  output logic               axi_awready,
  input  logic [1:0]         axi_awid,
  input  logic [39:0]        axi_awaddr,
  input  logic [7:0]         axi_awlen,
  input  logic [2:0]         axi_awsize,
  input  logic [1:0]         axi_awburst,
  input  logic [3:0]         axi_awcache,
  input  logic [2:0]         axi_awprot,
  input  logic               axi_wvalid,
  output logic               axi_wready,
  input  logic [255:0]       axi_wdata,
  input  logic [31:0]        axi_wstrb,
  input  logic               axi_wlast,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  output logic [1:0]         axi_bid,
  output logic [1:0]         axi_bresp,
  input  logic [3:0]         sts_frame_done,
  input  logic               sts_error,

  input  logic [3:0]         frame_start
);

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
    logic [95:0] data;
    logic [3:0]  tag;
  } tile_seen_t;

  typedef struct {
    longint start;
    int     length;
  } low_run_t;

  // settings, written by the bench before a trial
  int seed = 1;
  int response_delay_min = 16;
  int response_delay_max = 40;
  bit hold_responses = 1;
  int stall_cycles = 0;
  int stall_tile = -1;
  int stall_phase = 0;
  bit expect_error = 0;

  longint cycle = 0;
  bit in_trial = 0;
  int failures = 0;

  function void fail(string what);
    failures++;
    if (failures <= 30) begin
      $display("CHECK FAILED %s cycle %0d: %s", NAME, cycle, what);
    end
  endfunction

  // Delays and picks come from a hash of the edge and the write number, not from the simulator's
  // generator, so that two releases given the same traffic see the same memory system.
  function int pick(int a, int b, int c);
    return stimulus::mix(stimulus::mix(seed * 7919 + a) + b * 104729 + c);
  endfunction

  // the stall: edges stall_start to stall_start + stall_cycles - 1

  longint stall_start = -1;

  function bit stalled(longint edge_number);
    return stall_start >= 0 && edge_number >= stall_start && edge_number < stall_start + stall_cycles;
  endfunction

  // memory system: ready outside the stall, each ID answered in order after a delay, and with
  // hold_responses no response in the stall

  int aw_ids [$];
  int bursts_done = 0;
  int pairs = 0;
  bit presenting = 0;
  int write_number [4];
  fifo #(longint) replies [4];

  always @(negedge vclk) begin
    int eligible [$];
    int chosen;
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
          chosen = eligible[pick(int'(cycle), 5, 0) % eligible.size()];
          void'(replies[chosen].pop());
          axi_bid <= 2'(chosen);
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
  longint pushed [4];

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

  function void push(int k, logic [95:0] data, logic [3:0] tag, int gap);
    beat_t beat;
    beat.data = data;
    beat.tag = tag;
    beat.gap = gap;
    source_queue[k].push(beat);
    pushed[k]++;
  endfunction

  // reference model, fed with every beat that the port takes

  quadrant_model model [4];
  longint component0_tiles = 0;
  fifo #(longint) start_beats [4];

  // edge at which each frame start beat is first offered, which is its take while qK_ready stays high
  fifo #(longint) start_arrivals [4];
  bit start_offered [4];

  function bit start_beat(int k);
    return q_valid[k] === 1'b1 && q_tag[k][1:0] == 2'd0 && q_tag[k][TAG_SOF];
  endfunction

  function void take_beat(int k);
    model[k].accept(q_data[k], q_tag[k], cycle);
    sent[k]++;
    source_active[k] = 0;
    if (q_tag[k][1:0] == 2'd0 && q_tag[k][TAG_SOF]) begin
      start_beats[k].push(cycle);
      start_offered[k] = 0;
    end
    if (k == 0 && q_tag[k][1:0] == 2'd0) begin
      if (component0_tiles == stall_tile && stall_start < 0) begin
        stall_start = cycle + 1 + stall_phase;
      end
      component0_tiles++;
    end
  endfunction

  // writes: checked against the model, and kept for a comparison with another release

  address_beat_t aw_pending [$];
  logic [511:0] w_bursts [$];
  logic [255:0] w_first_beat;
  int w_beat = 0;
  int outstanding [4];
  int outstanding_peak = 0;
  longint writes_checked = 0;
  fifo #(int) write_frames [4];
  int answered [4][int];
  bit previous_aw_stuck = 0;
  bit previous_w_stuck = 0;
  logic [39:0] previous_awaddr;
  logic [1:0] previous_awid;
  logic [255:0] previous_wdata;
  logic previous_wlast;

  fifo #(logic [39:0]) aw_record [4];
  logic [511:0] w_record [logic [39:0]];
  int rewritten = 0;

  function void check_write(address_beat_t aw, logic [511:0] data);
    int k;
    int found;
    segment_expect_t segment;
    k = aw.id;
    aw_record[k].push(aw.address);
    if (w_record.exists(aw.address)) begin
      rewritten++;
    end
    w_record[aw.address] = data;
    found = -1;
    for (int c = 0; c < 3; c++) begin
      if (model[k].planes[c].segments.size() != 0 && model[k].planes[c].segments[0].address == aw.address) begin
        found = c;
      end
    end
    if (found < 0) begin
      fail($sformatf("q%0d write at %h is not the next segment of any component", k, aw.address));
      write_frames[k].push(-1);
      return;
    end
    segment = model[k].take_segment(found);
    write_frames[k].push(segment.frame);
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
    int frame;

    // valid held with a stable payload until ready, which the stall holds for a long time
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
      int id;
      id = aw_ids.pop_front();
      replies[id].push(cycle + longint'(response_delay_min + pick(id, write_number[id], 1) % (response_delay_max - response_delay_min + 1)));
      write_number[id]++;
      pairs++;
    end

    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      presenting = 0;
      if (outstanding[axi_bid] == 0) begin
        fail($sformatf("response on ID %0d with no write outstanding", axi_bid));
      end else begin
        outstanding[axi_bid]--;
        frame = write_frames[axi_bid].size() != 0 ? write_frames[axi_bid].pop() : -1;
        if (!answered[axi_bid].exists(frame)) begin
          answered[axi_bid][frame] = 0;
        end
        answered[axi_bid][frame]++;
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

  // reconstructed tiles in stream order, kept for a comparison

  fifo #(tile_seen_t) rt_record [4];

  function void monitor_rt(int k);
    tile_expect_t expected;
    tile_seen_t seen;
    if (rt_valid[k] !== 1'b1) begin
      return;
    end
    seen.data = rt_data[k];
    seen.tag = rt_tag[k];
    rt_record[k].push(seen);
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

  // Frame order: a frame starts only once the one before is written and answered. sts_frame_done
  // rises exactly DONE_DELAY edges after the response that completes the frame, as in release 2.0.
  localparam int DONE_DELAY = 3;

  int frames_started [4];
  longint done_cycle [4];
  fifo #(longint) start_commits [4];

  function void monitor_frames(int k);
    int count;
    if (frame_start[k] !== 1'b1) begin
      return;
    end
    frames_started[k]++;
    done_cycle[k] = -1;
    start_commits[k].push(cycle);
    if (frames_started[k] > 1) begin
      count = answered[k].exists(frames_started[k] - 1) ? answered[k][frames_started[k] - 1] : 0;
      if (sts_frame_done[k] !== 1'b1) begin
        fail($sformatf("q%0d frame %0d started with sts_frame_done low, %0d writes of frame %0d answered", k, frames_started[k], count,
                       frames_started[k] - 1));
      end
    end
  endfunction

  function void check_frame_done(int k);
    int frame;
    int count;
    int expected;
    bit due;
    if (frame_start[k] === 1'b1 || frames_started[k] == 0) begin
      return;
    end
    frame = frames_started[k];
    count = answered[k].exists(frame) ? answered[k][frame] : 0;
    expected = model[k].frame_segments.exists(frame) ? 3 * model[k].frame_segments[frame] : 0;
    if (done_cycle[k] < 0 && expected != 0 && count >= expected) begin
      done_cycle[k] = cycle;
    end
    due = done_cycle[k] >= 0 && cycle >= done_cycle[k] + DONE_DELAY;
    if (sts_frame_done[k] !== due) begin
      fail($sformatf("sts_frame_done[%0d] is %b with %0d of %0d writes of frame %0d answered, the last %0d edges ago", k,
                     sts_frame_done[k], count, expected, frame, done_cycle[k] >= 0 ? cycle - done_cycle[k] : -1));
    end
  endfunction

  // qK_ready: every low run, with the edge at which it began

  fifo #(low_run_t) low_runs [4];
  longint low_since [4];

  function void measure_ready(int k);
    low_run_t run;
    if (q_ready[k] === 1'b1) begin
      if (low_since[k] >= 0) begin
        run.start = low_since[k];
        run.length = int'(cycle - low_since[k]);
        low_runs[k].push(run);
        low_since[k] = -1;
      end
      return;
    end
    if (q_ready[k] !== 1'b0) begin
      fail($sformatf("q%0d_ready is %b", k, q_ready[k]));
    end
    if (low_since[k] < 0) begin
      low_since[k] = cycle;
    end
  endfunction

  // the longest low run of a quadrant within edges first to last (-1: no limit), and the sum
  function int longest_low(int k, longint first, longint last);
    int longest;
    longest = 0;
    foreach (low_runs[k].items[i]) begin
      if (low_runs[k].items[i].start >= first && (last < 0 || low_runs[k].items[i].start <= last) &&
          low_runs[k].items[i].length > longest) begin
        longest = low_runs[k].items[i].length;
      end
    end
    return longest;
  endfunction

  function int low_total(int k, longint first, longint last);
    int total;
    total = 0;
    foreach (low_runs[k].items[i]) begin
      if (low_runs[k].items[i].start >= first && (last < 0 || low_runs[k].items[i].start <= last)) begin
        total += low_runs[k].items[i].length;
      end
    end
    return total;
  endfunction

  function longint first_low(int k);
    return low_runs[k].size() != 0 ? low_runs[k].items[0].start : -1;
  endfunction

  int stall_seen = 0;
  int stall_run = 0;
  bit error_seen = 0;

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
        if (stall_run > stall_seen) begin
          stall_seen = stall_run;
        end
      end else begin
        stall_run = 0;
      end
      for (int k = 0; k < 4; k++) begin
        monitor_rt(k);
        monitor_frames(k);
        check_frame_done(k);
        measure_ready(k);
        if (start_beat(k) && !start_offered[k]) begin
          start_arrivals[k].push(cycle);
          start_offered[k] = 1;
        end
        if (source_active[k] && q_ready[k] === 1'b1) begin
          take_beat(k);
        end
      end
      if (sts_error !== 1'b0 && !expect_error && !error_seen) begin
        fail($sformatf("sts_error is %b with no cause", sts_error));
        error_seen = 1;
      end
    end
  end

  function void start_trial();
    create_queues();
    for (int k = 0; k < 4; k++) begin
      model[k] = new(k);
      source_active[k] = 0;
      source_gap[k] = -1;
      sent[k] = 0;
      pushed[k] = 0;
      outstanding[k] = 0;
      write_number[k] = 0;
      answered[k].delete();
      low_since[k] = -1;
      frames_started[k] = 0;
      done_cycle[k] = -1;
      start_offered[k] = 0;
    end
    w_record.delete();
    rewritten = 0;
    writes_checked = 0;
    outstanding_peak = 0;
    aw_pending.delete();
    w_bursts.delete();
    w_beat = 0;
    stall_start = -1;
    stall_seen = 0;
    stall_run = 0;
    error_seen = 0;
    component0_tiles = 0;
    previous_aw_stuck = 0;
    previous_w_stuck = 0;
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

  // close the low runs still open at the end of a trial
  function void end_trial();
    for (int k = 0; k < 4; k++) begin
      measure_ready_end(k);
    end
    in_trial = 0;
  endfunction

  function void measure_ready_end(int k);
    low_run_t run;
    if (low_since[k] >= 0) begin
      run.start = low_since[k];
      run.length = int'(cycle - low_since[k]);
      low_runs[k].push(run);
      low_since[k] = -1;
    end
  endfunction

  function void report_state();
    for (int k = 0; k < 4; k++) begin
      $display("  %s q%0d: %0d beats queued, %0d tiles awaited on rt, segments awaited %0d/%0d/%0d, writes outstanding %0d", NAME, k,
               source_queue[k].size(), model[k].tiles.size(), model[k].planes[0].segments.size(),
               model[k].planes[1].segments.size(), model[k].planes[2].segments.size(), outstanding[k]);
    end
  endfunction

  int mode_total [4] = '{0, 0, 0, 0};

  // nothing lost: every beat pushed was taken once, coded, shown on rt and written
  function void check_trial();
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        mode_total[m] += model[k].mode_count[m];
      end
      if (sent[k] != pushed[k]) begin
        fail($sformatf("q%0d: %0d beats pushed, %0d taken", k, pushed[k], sent[k]));
      end
      if (model[k].consistency_failures != 0) begin
        fail($sformatf("q%0d: model coder and decoder disagree on %0d tiles", k, model[k].consistency_failures));
      end
    end
    if (!settled()) begin
      fail("tiles, segments or responses still awaited at the end of the trial");
      report_state();
    end
    if (sts_frame_done !== 4'hf) begin
      fail($sformatf("sts_frame_done is %b after every frame was written and answered", sts_frame_done));
    end
    if (rewritten != 0) begin
      fail($sformatf("%0d addresses written twice in one trial", rewritten));
    end
    if (stall_cycles > 0 && stall_seen != stall_cycles) begin
      fail($sformatf("awready and wready were low for %0d edges, %0d intended", stall_seen, stall_cycles));
    end
  endfunction

  // the bench may start a trial before this module's initial block has run
  function void create_queues();
    for (int k = 0; k < 4; k++) begin
      source_queue[k] = new();
      replies[k] = new();
      write_frames[k] = new();
      aw_record[k] = new();
      rt_record[k] = new();
      low_runs[k] = new();
      start_commits[k] = new();
      start_beats[k] = new();
      start_arrivals[k] = new();
    end
  endfunction

  initial begin
    if (source_queue[0] == null) begin
      create_queues();
    end
    for (int k = 0; k < 4; k++) begin
      q_valid[k] = 1'b0;
      q_data[k] = '0;
      q_tag[k] = '0;
    end
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
  end

endmodule
