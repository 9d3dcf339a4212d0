module fbc_deep_compare_tb;

  import fbc_pkg::*;
  import fbc_model_pkg::*;
  import fbc_stimulus_pkg::*;

  // two frames a quadrant: 16 rows of 32 tiles, then 4 rows, with new bases between them
  localparam int WIDTH = 32;
  localparam int FIRST_ROWS = 16;
  localparam int SECOND_ROWS = 4;
  localparam logic [31:0] LINE_PITCH = 32'h0000_8000;

  // phases are counted from the edge at which q0 takes the first tile of this component 0 segment
  localparam int REFERENCE_SEGMENT = 8;
  localparam int PHASES = 2 * COMPONENTS * TILES_PER_SEGMENT;

  localparam int STATUS_LATENCY = 8;
  localparam int TRIAL_CYCLES = 14000;

  real period_ns = 0.909;
  int phase_first = 0;
  int phase_last = PHASES - 1;
  int lengths [$];
  int offset [4] = '{0, 0, 0, 0};
  int seed = 1;
  bit second_frame_differs = 0;

  logic vclk = 1'b0;
  logic rst_n = 1'b0;

  if (1) begin : g_hs
    localparam string SIDE_NAME = "release 2.0";
    `include "fbc_deep_side.svh"
    hs_fbc_top dut (.*);
  end

  if (1) begin : g_deep
    localparam string SIDE_NAME = "release 2.1";
    `include "fbc_deep_side.svh"
    fbc_top dut (.*);
  end

  // Release 2.0 stops a lane's intake when a tile needs a slot and the free list has no spare.
  // Release 2.1 takes a pair 1 slot on exactly that take, the first point at which the two may differ.
  logic [3:0] hs_no_spare;
  logic [3:0] deep_pair1_take;

  for (genvar k = 0; k < 4; k++) begin : g_probe
    assign hs_no_spare[k] = g_hs.dut.u_segment_assembly.tile_valid[k] & g_hs.dut.u_segment_assembly.g_lane[k].active &
                            g_hs.dut.u_segment_assembly.g_lane[k].need_slot & ~g_hs.dut.u_segment_assembly.g_lane[k].spare_valid;
    assign deep_pair1_take[k] = g_deep.dut.u_segment_assembly.g_lane[k].take & g_deep.dut.u_segment_assembly.g_lane[k].need_slot &
                                int'(g_deep.dut.u_segment_assembly.g_lane[k].spare_slot) >= 32;
  end

  int deep_slots;
  int expect_slots = 64;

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

  // every port on every edge until the boundary event

  bit comparing = 0;
  longint event_cycle = -1;
  int event_lanes = 0;
  longint hs_first_stall = -1;
  longint deep_first_take = -1;
  longint differ_cycle = -1;
  string differ_port;

  // A payload is compared from the first cycle in the trial at which its valid is high on either
  // side, because registers without a reset still hold the previous trial's last transfer.
  bit [3:0] q_live;
  bit [3:0] rt_live;
  bit aw_live;
  bit w_live;
  bit b_live;

  `define FBC_COMPARE(port) \
    if (g_hs.port !== g_deep.port) begin \
      mismatch = 1; \
      if (first == "") first = $sformatf("%s (%h against %h)", `"port`", g_hs.port, g_deep.port); \
    end

  `define FBC_COMPARE_LIVE(live, port) \
    if (live) begin \
      `FBC_COMPARE(port) \
    end

  function void compare_ports();
    bit mismatch;
    string first;
    mismatch = 0;
    first = "";
    q_live |= g_hs.q_valid | g_deep.q_valid;
    rt_live |= {g_hs.rt3_valid | g_deep.rt3_valid, g_hs.rt2_valid | g_deep.rt2_valid, g_hs.rt1_valid | g_deep.rt1_valid,
                g_hs.rt0_valid | g_deep.rt0_valid};
    aw_live |= g_hs.axi_awvalid | g_deep.axi_awvalid;
    w_live |= g_hs.axi_wvalid | g_deep.axi_wvalid;
    b_live |= g_hs.axi_bvalid | g_deep.axi_bvalid;
    `FBC_COMPARE(q0_valid)
    `FBC_COMPARE(q1_valid)
    `FBC_COMPARE(q2_valid)
    `FBC_COMPARE(q3_valid)
    `FBC_COMPARE(q0_ready)
    `FBC_COMPARE(q1_ready)
    `FBC_COMPARE(q2_ready)
    `FBC_COMPARE(q3_ready)
    `FBC_COMPARE_LIVE(q_live[0], q0_data)
    `FBC_COMPARE_LIVE(q_live[1], q1_data)
    `FBC_COMPARE_LIVE(q_live[2], q2_data)
    `FBC_COMPARE_LIVE(q_live[3], q3_data)
    `FBC_COMPARE_LIVE(q_live[0], q0_tag)
    `FBC_COMPARE_LIVE(q_live[1], q1_tag)
    `FBC_COMPARE_LIVE(q_live[2], q2_tag)
    `FBC_COMPARE_LIVE(q_live[3], q3_tag)
    `FBC_COMPARE(rt0_valid)
    `FBC_COMPARE(rt1_valid)
    `FBC_COMPARE(rt2_valid)
    `FBC_COMPARE(rt3_valid)
    `FBC_COMPARE_LIVE(rt_live[0], rt0_data)
    `FBC_COMPARE_LIVE(rt_live[1], rt1_data)
    `FBC_COMPARE_LIVE(rt_live[2], rt2_data)
    `FBC_COMPARE_LIVE(rt_live[3], rt3_data)
    `FBC_COMPARE_LIVE(rt_live[0], rt0_tag)
    `FBC_COMPARE_LIVE(rt_live[1], rt1_tag)
    `FBC_COMPARE_LIVE(rt_live[2], rt2_tag)
    `FBC_COMPARE_LIVE(rt_live[3], rt3_tag)
    `FBC_COMPARE(axi_awvalid)
    `FBC_COMPARE(axi_awready)
    `FBC_COMPARE_LIVE(aw_live, axi_awid)
    `FBC_COMPARE_LIVE(aw_live, axi_awaddr)
    `FBC_COMPARE(axi_awlen)
    `FBC_COMPARE(axi_awsize)
    `FBC_COMPARE(axi_awburst)
    `FBC_COMPARE(axi_awcache)
    `FBC_COMPARE(axi_awprot)
    `FBC_COMPARE(axi_wvalid)
    `FBC_COMPARE(axi_wready)
    `FBC_COMPARE_LIVE(w_live, axi_wdata)
    `FBC_COMPARE(axi_wstrb)
    `FBC_COMPARE(axi_wlast)
    `FBC_COMPARE(axi_bvalid)
    `FBC_COMPARE(axi_bready)
    `FBC_COMPARE_LIVE(b_live, axi_bid)
    `FBC_COMPARE_LIVE(b_live, axi_bresp)
    `FBC_COMPARE(sts_frame_done)
    `FBC_COMPARE(sts_error)
    `FBC_COMPARE(scan_out)
    if (mismatch && differ_cycle < 0) begin
      differ_cycle = cycle;
      differ_port = first;
    end
  endfunction

  function void watch_boundary();
    if (hs_first_stall < 0 && hs_no_spare != 4'd0) begin
      hs_first_stall = cycle;
    end
    if (deep_first_take < 0 && deep_pair1_take != 4'd0) begin
      deep_first_take = cycle;
    end
    compare_ports();
    if (!comparing) begin
      return;
    end
    if (differ_cycle >= 0) begin
      fail($sformatf("ports differ before any lane reached the boundary, %0d edges into the stall: %s", cycle - stall_start(),
                     differ_port));
      comparing = 0;
      return;
    end

    // a release 2.0 with 32 slots against itself: both stop, and the ports must agree to the end
    if (deep_slots == 32) begin
      if (deep_pair1_take != 4'd0) begin
        fail("a slot of 32 or more taken by a release with 32 slots a lane");
      end
      return;
    end
    if (hs_no_spare != 4'd0 || deep_pair1_take != 4'd0) begin
      comparing = 0;
      event_cycle = cycle;
      event_lanes = int'(hs_no_spare | deep_pair1_take);
      for (int k = 0; k < 4; k++) begin
        if (deep_pair1_take[k] && !hs_no_spare[k]) begin
          fail($sformatf("lane %0d takes a pair 1 slot %0d edges into the stall, where release 2.0 does not stop its intake", k,
                         cycle - stall_start()));
        end
        if (hs_no_spare[k] && !deep_pair1_take[k]) begin
          fail($sformatf("release 2.0 stops lane %0d for a slot %0d edges into the stall, where release 2.1 takes no pair 1 slot",
                         k, cycle - stall_start()));
        end
      end
    end
  endfunction

  function longint stall_start();
    return g_hs.env.stall_start;
  endfunction

  // ports are compared out of reset only: from release 2.1.2 on, axi_awvalid, axi_wvalid and
  // axi_wlast fall just after the first edge of a reset, an edge before release 2.0's
  always @(posedge vclk) begin
    cycle++;
    if (in_trial && rst_n === 1'b1) begin
      watch_boundary();
    end
  end

  // stimulus, the same beats to both releases

  function void push(int k, logic [95:0] data, logic [3:0] tag, int gap);
    g_hs.env.push(k, data, tag, gap);
    g_deep.env.push(k, data, tag, gap);
  endfunction

  function logic [39:0] plane_base(int k, int c, int variant);
    return 40'h10_0000_0000 * (k + 1) + 40'h0_0100_0000 * c + 40'h0_0010_0000 * variant;
  endfunction

  // configuration as register pairs, the two-level mode on odd quadrants, then the frame's tiles;
  // the release under test gets variant other in place of variant, a bad input for the comparison
  function void push_frame(int k, int variant, int rows, int gap, int other);
    logic [39:0] base;
    logic [39:0] other_base;
    push(k, config_beat(REG_LANE_CTRL, 32'(k % 2), 1'b0, 32'd0, 23'd0), CONFIG_TAG, gap);
    push(k, config_beat(REG_LINE_PITCH, LINE_PITCH, 1'b1, 32'(rows * WIDTH / TILES_PER_SEGMENT), 23'd0), CONFIG_TAG, 0);
    for (int c = 0; c < 3; c++) begin
      base = plane_base(k, c, variant);
      other_base = plane_base(k, c, other);
      g_hs.env.push(k, config_beat(8'(REG_BASE0_LO + 2 * c), {base[31:6], 6'd0}, 1'b1, {24'd0, base[39:32]}, 23'd0), CONFIG_TAG, 0);
      g_deep.env.push(k, config_beat(8'(REG_BASE0_LO + 2 * c), {other_base[31:6], 6'd0}, 1'b1, {24'd0, other_base[39:32]}, 23'd0),
                      CONFIG_TAG, 0);
    end
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        for (int c = 0; c < 3; c++) begin
          g_hs.env.push(k, stimulus::picture_tile(x + 40 * k, y, c, variant), tile_tag(c, x == 0 && y == 0 && c == 0, x == 0 && c == 0),
                        1);
          g_deep.env.push(k, stimulus::picture_tile(x + 40 * k, y, c, other), tile_tag(c, x == 0 && y == 0 && c == 0, x == 0 && c == 0),
                          1);
        end
      end
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge vclk);
    #(period_ns * 0.25ns);
  endtask

  // beyond the event: for each quadrant and component the AW addresses in order, the data at each
  // address, and for each quadrant the reconstructed tiles in order
  function void compare_records();
    logic [39:0] address;
    logic [39:0] hs_addresses [$];
    logic [39:0] deep_addresses [$];
    for (int k = 0; k < 4; k++) begin
      if (g_hs.env.rt_record[k].size() != g_deep.env.rt_record[k].size()) begin
        fail($sformatf("q%0d: %0d reconstructed tiles from release 2.0, %0d from release 2.1", k, g_hs.env.rt_record[k].size(),
                       g_deep.env.rt_record[k].size()));
      end else begin
        for (int i = 0; i < g_hs.env.rt_record[k].size(); i++) begin
          if (g_hs.env.rt_record[k].items[i].data !== g_deep.env.rt_record[k].items[i].data ||
              g_hs.env.rt_record[k].items[i].tag !== g_deep.env.rt_record[k].items[i].tag) begin
            fail($sformatf("q%0d reconstructed tile %0d differs between the releases", k, i));
            break;
          end
        end
      end
      for (int c = 0; c < 3; c++) begin
        hs_addresses.delete();
        deep_addresses.delete();
        foreach (g_hs.env.aw_record[k].items[i]) begin
          if (g_hs.env.aw_record[k].items[i][27:24] == 4'(c)) begin
            hs_addresses.push_back(g_hs.env.aw_record[k].items[i]);
          end
        end
        foreach (g_deep.env.aw_record[k].items[i]) begin
          if (g_deep.env.aw_record[k].items[i][27:24] == 4'(c)) begin
            deep_addresses.push_back(g_deep.env.aw_record[k].items[i]);
          end
        end
        if (hs_addresses != deep_addresses) begin
          fail($sformatf("q%0d c%0d: AW address sequences differ (%0d and %0d writes)", k, c, hs_addresses.size(),
                         deep_addresses.size()));
        end
      end
    end
    if (g_hs.env.w_record.size() != g_deep.env.w_record.size()) begin
      fail($sformatf("%0d addresses written by release 2.0, %0d by release 2.1", g_hs.env.w_record.size(), g_deep.env.w_record.size()));
    end
    if (g_hs.env.w_record.first(address)) begin
      do begin
        if (!g_deep.env.w_record.exists(address)) begin
          fail($sformatf("release 2.1 never writes %h", address));
        end else if (g_deep.env.w_record[address] !== g_hs.env.w_record[address]) begin
          fail($sformatf("W data at %h differs between the releases", address));
        end
      end while (g_hs.env.w_record.next(address));
    end
  endfunction

  task automatic run_trial(int phase, int length);
    longint limit;
    trial_failures = 0;
    comparing = 1;
    q_live = '0;
    rt_live = '0;
    aw_live = 0;
    w_live = 0;
    b_live = 0;
    event_cycle = -1;
    event_lanes = 0;
    hs_first_stall = -1;
    deep_first_take = -1;
    differ_cycle = -1;
    differ_port = "";
    g_hs.env.start_trial();
    g_deep.env.start_trial();
    g_hs.env.stall_cycles = length;
    g_deep.env.stall_cycles = length;
    g_hs.env.stall_tile = TILES_PER_SEGMENT * REFERENCE_SEGMENT;
    g_deep.env.stall_tile = TILES_PER_SEGMENT * REFERENCE_SEGMENT;
    g_hs.env.stall_phase = phase;
    g_deep.env.stall_phase = phase;

    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(2);
    for (int k = 0; k < 4; k++) begin
      push_frame(k, 0, FIRST_ROWS, offset[k], 0);
      push_frame(k, 1, SECOND_ROWS, 0, second_frame_differs ? 2 : 1);
    end
    in_trial = 1;
    g_hs.env.in_trial = 1;
    g_deep.env.in_trial = 1;
    limit = cycle + TRIAL_CYCLES;
    while (!(g_hs.env.settled() && g_deep.env.settled()) && cycle < limit) begin
      wait_cycles(1);
    end
    wait_cycles(2 * STATUS_LATENCY);
    if (cycle >= limit) begin
      fail($sformatf("watchdog: trial at phase %0d, stall %0d still running after %0d cycles", phase, length, TRIAL_CYCLES));
      g_hs.env.report_state();
      g_deep.env.report_state();
    end
    g_hs.env.check_trial();
    g_deep.env.check_trial();
    g_hs.env.end_trial();
    g_deep.env.end_trial();
    in_trial = 0;
    compare_records();

    // a release with 64 slots must take its first pair 1 slot where release 2.0 first stops
    if (deep_slots == 64 && hs_first_stall != deep_first_take) begin
      fail($sformatf("release 2.0 first stops a lane for a slot at edge %0d, release 2.1 first takes pair 1 at edge %0d",
                     hs_first_stall, deep_first_take));
    end
    trial_failures += g_hs.env.failures + g_deep.env.failures;
    failures += g_hs.env.failures + g_deep.env.failures;
    g_hs.env.failures = 0;
    g_deep.env.failures = 0;

    $display("TRIAL compare phase %0d length %0d event %0d lanes %b stop %0d take %0d identical %0d differ %0d writes %0d failures %0d",
             phase, length, event_cycle >= 0 ? event_cycle - stall_start() : -1, 4'(event_lanes),
             hs_first_stall >= 0 ? hs_first_stall - stall_start() : -1, deep_first_take >= 0 ? deep_first_take - stall_start() : -1,
             event_cycle >= 0 ? event_cycle - stall_start() : cycle - stall_start(),
             differ_cycle >= 0 ? differ_cycle - stall_start() : -1, g_deep.env.writes_checked, trial_failures);
  endtask

  initial begin
    string list;
    int value;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase_first=%d", phase_first));
    void'($value$plusargs("phase_last=%d", phase_last));
    void'($value$plusargs("offset1=%d", offset[1]));
    void'($value$plusargs("offset2=%d", offset[2]));
    void'($value$plusargs("offset3=%d", offset[3]));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("second_frame_differs=%d", second_frame_differs));
    g_hs.env.seed = seed;
    g_deep.env.seed = seed;
    if (!$value$plusargs("lengths=%s", list)) begin
      list = "860";
    end
    value = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        lengths.push_back(value);
        value = 0;
      end else begin
        value = 10 * value + (list[i] - "0");
      end
    end
    void'($value$plusargs("expect_slots=%d", expect_slots));
    deep_slots = 1 << $bits(g_deep.dut.u_axi_write_master.read_slot);
    if (deep_slots != expect_slots) begin
      fail($sformatf("the release under test has %0d slots a lane, %0d expected", deep_slots, expect_slots));
    end
    $display("release 2.0 against a release with %0d slots a lane, stalls of %s edges, phases %0d to %0d, period %0.3f ns, seed %0d",
             deep_slots, list, phase_first, phase_last, period_ns, seed);
    $display("streams of q1 to q3 start %0d, %0d and %0d edges after q0's", offset[1], offset[2], offset[3]);
    fork
      forever begin
        #(period_ns * 0.5ns);
        vclk = ~vclk;
      end
    join_none

    foreach (lengths[i]) begin
      for (int p = phase_first; p <= phase_last; p++) begin
        run_trial(p, lengths[i]);
      end
    end
    $display("words by mode in release 2.1: %0d %0d %0d %0d", g_deep.env.mode_total[0], g_deep.env.mode_total[1],
             g_deep.env.mode_total[2], g_deep.env.mode_total[3]);
    if (failures != 0) begin
      $display("%0d checks failed", failures);
      $display("COMPARE FAIL");
    end else begin
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
