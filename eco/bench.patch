diff -ruN a/tb/fbc_model_pkg.sv b/tb/fbc_model_pkg.sv
--- a/tb/fbc_model_pkg.sv
+++ b/tb/fbc_model_pkg.sv
@@ -10,6 +10,8 @@
 
   localparam logic [1:0] DECISION_RAW = 2'd3;
 
+  localparam logic [7:0] REG_ERROR_CLEAR = 8'h01;
+
   typedef struct {
     logic [31:0] word;
     logic [95:0] recon;
@@ -586,6 +588,8 @@
     int frame_segments [int];
     error_event_t errors [$];
     int dropped_segments;
+    int clears;
+    bit clear_second;
 
     int mode_count [4];
     int cut_nibbles;
@@ -610,6 +614,8 @@
       limited_tiles = 0;
       consistency_failures = 0;
       dropped_segments = 0;
+      clears = 0;
+      clear_second = 0;
       reset();
     endfunction
 
@@ -660,7 +666,11 @@
       return {8'd0, active[2][31:6], 6'd0};
     endfunction
 
-    function void write_register(logic [7:0] address, logic [31:0] value);
+    function void write_register(logic [7:0] address, logic [31:0] value, bit second);
+      if (address == REG_ERROR_CLEAR && value[0]) begin
+        clears++;
+        clear_second = second;
+      end
       if (address == REG_LANE_CTRL) begin
         two_level_enable = value[0];
       end else if (address >= REG_LINE_PITCH && address <= REG_BASE2_HI) begin
@@ -705,9 +715,9 @@
       int row1;
 
       if (tag[1:0] == KIND_CONFIG) begin
-        write_register(data[7:0], data[63:32]);
+        write_register(data[7:0], data[63:32], 1'b0);
         if (data[8] && data[7:0] != 8'hff) begin
-          write_register(data[7:0] + 8'd1, data[95:64]);
+          write_register(data[7:0] + 8'd1, data[95:64], 1'b1);
         end
         return;
       end
@@ -808,5 +818,150 @@
     endfunction
 
   endclass
+
+  // a cause or clear, with the edge of its beat or B response and the first and last edge at which it can act (-1 unknown)
+  typedef struct {
+    int     quadrant;
+    longint port;
+    longint first;
+    longint last;
+  } flag_event_t;
+
+  function automatic flag_event_t flag_event(int quadrant, longint port, longint first, longint last);
+    flag_event_t item;
+    item.quadrant = quadrant;
+    item.port = port;
+    item.first = first;
+    item.last = last;
+    return item;
+  endfunction
+
+  // the flag is what the last cause or clear left, and a cause wins a tie. Only a quadrant's own stream has a fixed
+  // order, so a response or another quadrant's cause is placed against a clear by its edges alone.
+  class error_flag_model;
+
+    flag_event_t causes [$];
+    flag_event_t clears [$];
+
+    function void reset();
+      causes.delete();
+      clears.delete();
+    endfunction
+
+    function void add_cause(int quadrant, longint port, longint first, longint last);
+      causes.push_back(flag_event(quadrant, port, first, last));
+    endfunction
+
+    function void add_clear(int quadrant, longint port, longint first, longint last);
+      clears.push_back(flag_event(quadrant, port, first, last));
+    endfunction
+
+    // everything has acted by this edge
+    function void settle(longint done);
+      foreach (causes[i]) begin
+        if (causes[i].last < 0) begin
+          causes[i].last = done;
+        end
+      end
+      foreach (clears[i]) begin
+        if (clears[i].last < 0) begin
+          clears[i].last = done;
+        end
+      end
+    endfunction
+
+    // the clear removes the cause once it acts
+    function bit cleared_by(flag_event_t cause, flag_event_t clear);
+      if (cause.quadrant == clear.quadrant || cause.quadrant < 0) begin
+        return cause.port < clear.port;
+      end
+      return cause.last >= 0 && cause.last < clear.port;
+    endfunction
+
+    // the cause sets the flag again, or wins the clear's edge
+    function bit sets_after(flag_event_t cause, flag_event_t clear);
+      if (cause.quadrant == clear.quadrant) begin
+        return cause.port > clear.port;
+      end
+      return clear.last >= 0 && cause.first >= clear.last;
+    endfunction
+
+    // the flag sampled at edge sample shows what acted at earlier edges
+    function bit acted(flag_event_t item, longint sample);
+      return item.last >= 0 && item.last < sample;
+    endfunction
+
+    function bit may_act(flag_event_t item, longint sample);
+      return item.first < sample;
+    endfunction
+
+    // a cause has acted, and every clear that may have acted has a cause after it that has acted too
+    function bit must_be_set(longint sample);
+      bit found;
+      bit covered;
+      found = 0;
+      foreach (causes[i]) begin
+        if (acted(causes[i], sample)) begin
+          found = 1;
+        end
+      end
+      if (!found) begin
+        return 0;
+      end
+      foreach (clears[j]) begin
+        if (may_act(clears[j], sample)) begin
+          covered = 0;
+          foreach (causes[i]) begin
+            if (acted(causes[i], sample) && sets_after(causes[i], clears[j])) begin
+              covered = 1;
+            end
+          end
+          if (!covered) begin
+            return 0;
+          end
+        end
+      end
+      return 1;
+    endfunction
+
+    // some cause may have acted that no clear has surely removed
+    function bit may_be_set(longint sample);
+      bit removed;
+      foreach (causes[i]) begin
+        if (may_act(causes[i], sample)) begin
+          removed = 0;
+          foreach (clears[j]) begin
+            if (acted(clears[j], sample) && cleared_by(causes[i], clears[j])) begin
+              removed = 1;
+            end
+          end
+          if (!removed) begin
+            return 1;
+          end
+        end
+      end
+      return 0;
+    endfunction
+
+    // the flag may change at edge sample - 1
+    function bit may_rise(longint sample);
+      foreach (causes[i]) begin
+        if (causes[i].first < sample && (causes[i].last < 0 || causes[i].last >= sample - 1)) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    function bit may_fall(longint sample);
+      foreach (clears[i]) begin
+        if (clears[i].first < sample && (clears[i].last < 0 || clears[i].last >= sample - 1)) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+  endclass
 
 endpackage
diff -ruN a/tb/fbc_tb.sv b/tb/fbc_tb.sv
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -18,6 +18,13 @@
   // how long a status output may take to follow its cause, in cycles
   localparam int STATUS_LATENCY = 8;
 
+  // edges from a clear's beat at an idle quadrant port to the edge at which it acts, as the first register
+  localparam int CLEAR_LATENCY = 12;
+
+  // edges within which an idle lane passes on a beat, and then each further beat
+  localparam int LANE_DRAIN = 16;
+  localparam int BEAT_DRAIN = 3;
+
   real period_ns = 1.0;
   string test_name = "workload";
   longint watchdog_cycles = 20000;
@@ -197,7 +204,10 @@
   longint writes_checked = 0;
   longint stray_b_cycle = -1;
   longint response_error_cycle = -1;
-  longint response_causes [$];
+  error_flag_model error_flag;
+  longint lane_empty_edge [4];
+  bit start_held [4];
+  int held_beats [4];
   bit previous_aw_stuck = 0;
   bit previous_w_stuck = 0;
   logic [39:0] previous_awaddr;
@@ -229,7 +239,12 @@
     aw_accepted = 0;
     w_bursts_started = 0;
     b_matched = 0;
-    response_causes.delete();
+    error_flag.reset();
+    for (int k = 0; k < 4; k++) begin
+      lane_empty_edge[k] = 0;
+      start_held[k] = 0;
+      held_beats[k] = 0;
+    end
     previous_aw_stuck = 0;
     previous_w_stuck = 0;
     previous_error = 0;
@@ -380,13 +395,13 @@
     if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
       id = int'(axi_bid);
       if (outstanding_frames[id].size() == 0) begin
-        response_causes.push_back(cycle);
+        error_flag.add_cause(-1, cycle, cycle, cycle + STATUS_LATENCY - 1);
         stray_b_cycle = cycle;
       end else begin
         frame = outstanding_frames[id].pop();
         b_matched++;
         if (axi_bresp !== 2'b00) begin
-          response_causes.push_back(cycle);
+          error_flag.add_cause(-1, cycle, cycle, cycle + STATUS_LATENCY - 1);
           response_error_cycle = cycle;
         end
         if (frame >= 0) begin
@@ -485,39 +500,75 @@
     end
   endfunction
 
-  function longint first_error_cause();
-    longint first;
-    first = -1;
-    for (int k = 0; k < 4; k++) begin
-      if (model[k].errors.size() != 0 && (first < 0 || model[k].errors[0].cycle < first)) begin
-        first = model[k].errors[0].cycle;
-      end
-    end
-    if (response_causes.size() != 0 && (first < 0 || response_causes[0] < first)) begin
-      first = response_causes[0];
-    end
-    return first;
-  endfunction
-
   function void check_error();
-    longint cause;
     if (sts_error !== 1'b0 && sts_error !== 1'b1) begin
       fail($sformatf("sts_error is %b after reset", sts_error));
       return;
     end
-    cause = first_error_cause();
-    if (sts_error === 1'b1 && (cause < 0 || cause >= cycle)) begin
-      fail("sts_error set with no cause");
+    if (sts_error === 1'b1 && !error_flag.may_be_set(cycle)) begin
+      fail("sts_error set with no cause, or every cause cleared");
+    end
+    if (sts_error === 1'b0 && error_flag.must_be_set(cycle)) begin
+      fail("sts_error still low after a cause that no clear removes");
     end
-    if (sts_error === 1'b0 && response_causes.size() != 0 && response_causes[0] <= cycle - STATUS_LATENCY) begin
-      fail($sformatf("sts_error still low %0d cycles after a bad write response", cycle - response_causes[0]));
+    if (previous_error && sts_error === 1'b0 && !error_flag.may_fall(cycle)) begin
+      fail("sts_error fell without reset or a clear");
     end
-    if (previous_error && sts_error === 1'b0) begin
-      fail("sts_error fell without reset");
+    if (!previous_error && sts_error === 1'b1 && !error_flag.may_rise(cycle)) begin
+      fail("sts_error rose with no cause at that edge");
     end
     previous_error = (sts_error === 1'b1);
   endfunction
 
+  // nothing of the quadrant is left in its lane or in the top, and no frame start waits for responses
+  function bit quadrant_idle(int k);
+    return cycle >= lane_empty_edge[k] && !start_held[k] && model[k].tiles.size() == 0 && !model[k].segments_pending() &&
+           outstanding_frames[k].size() == 0;
+  endfunction
+
+  // a beat taken at the port: its causes and clear, and how long the lane may take to pass it on
+  function void take_beat(int k);
+    int causes;
+    int clears;
+    bit idle;
+    bit waits;
+    idle = quadrant_idle(k);
+    waits = q_tag[k][1:0] == 2'd0 && q_tag[k][TAG_SOF] && (model[k].segments_pending() || outstanding_frames[k].size() != 0);
+    causes = model[k].errors.size();
+    clears = model[k].clears;
+    model[k].accept(q_data[k], q_tag[k], cycle);
+    for (int i = causes; i < model[k].errors.size(); i++) begin
+      error_flag.add_cause(k, cycle, cycle, -1);
+    end
+    if (model[k].clears != clears) begin
+      error_flag.add_clear(k, cycle, cycle + CLEAR_LATENCY + model[k].clear_second,
+                           idle ? cycle + CLEAR_LATENCY + model[k].clear_second : -1);
+    end
+    if (waits) begin
+      start_held[k] = 1;
+    end
+    if (start_held[k]) begin
+      held_beats[k]++;
+    end
+    if (lane_empty_edge[k] < cycle + LANE_DRAIN) begin
+      lane_empty_edge[k] = cycle + LANE_DRAIN;
+    end
+    lane_empty_edge[k] += BEAT_DRAIN;
+  endfunction
+
+  // a held frame start goes on once its lane has nothing left in the top, and the beats behind it follow
+  function void release_starts();
+    for (int k = 0; k < 4; k++) begin
+      if (start_held[k] && !model[k].segments_pending() && outstanding_frames[k].size() == 0) begin
+        if (lane_empty_edge[k] < cycle + LANE_DRAIN + BEAT_DRAIN * held_beats[k]) begin
+          lane_empty_edge[k] = cycle + LANE_DRAIN + BEAT_DRAIN * held_beats[k];
+        end
+        start_held[k] = 0;
+        held_beats[k] = 0;
+      end
+    end
+  endfunction
+
   // everything is sampled at the rising edge
 
   always @(posedge vclk) begin
@@ -596,13 +647,14 @@
           if (first_accept_after_reset[k] < 0) begin
             first_accept_after_reset[k] = cycle;
           end
-          model[k].accept(q_data[k], q_tag[k], cycle);
+          take_beat(k);
           if (record_accepts && q_tag[k][1:0] != KIND_CONFIG) begin
             accept_cycles[k].push(cycle);
           end
           source_active[k] = 0;
         end
       end
+      release_starts();
     end
 
     if (judging && !valid_window && rst_now) begin
@@ -677,6 +729,18 @@
     push(k, pair_beat(address, value, next_value), CONFIG_TAG, gap);
   endfunction
 
+  // an error clear as the first register (A = 0x01), or as the second of a pair from A = 0x00
+  function logic [95:0] clear_beat(bit second);
+    if (second) begin
+      return pair_beat(REG_LANE_CTRL, 32'd0, {31'($urandom), 1'b1});
+    end
+    return register_beat(REG_ERROR_CLEAR, {31'($urandom), 1'b1});
+  endfunction
+
+  function void push_clear(int k, bit second, int gap = 0);
+    push(k, clear_beat(second), CONFIG_TAG, gap);
+  endfunction
+
   function logic [39:0] plane_base(int k, int c, int variant);
     return 40'h10_0000_0000 * (k + 1) + 40'h0_0100_0000 * c + 40'h0_0010_0000 * variant;
   endfunction
@@ -775,6 +839,7 @@
       wait_cycles(1);
     end
     wait_cycles(3 * STATUS_LATENCY);
+    error_flag.settle(cycle);
   endtask
 
   task automatic wait_sources_empty();
@@ -807,8 +872,7 @@
 
   // end of a run: nothing left over, the sticky error as caused
   task automatic finish_run();
-    longint cause;
-    cause = first_error_cause();
+    error_flag.settle(cycle);
     if (aw_pending.size() != 0 || w_bursts.size() != 0 || w_beat != 0) begin
       fail($sformatf("unpaired AXI traffic at the end: %0d AW, %0d W bursts, %0d W beats", aw_pending.size(), w_bursts.size(), w_beat));
     end
@@ -826,10 +890,10 @@
         fail($sformatf("q%0d: model coder and decoder disagree on %0d tiles", k, model[k].consistency_failures));
       end
     end
-    if (cause >= 0 && sts_error !== 1'b1) begin
-      fail("sts_error not set at the end although an error was caused");
-    end else if (cause < 0 && sts_error !== 1'b0) begin
-      fail("sts_error set at the end with no cause");
+    if (error_flag.must_be_set(cycle + 1) && sts_error !== 1'b1) begin
+      fail("sts_error not set at the end although an error was caused and not cleared");
+    end else if (!error_flag.may_be_set(cycle + 1) && sts_error !== 1'b0) begin
+      fail("sts_error set at the end with no cause, or every cause cleared");
     end else begin
       pass();
     end
@@ -1157,6 +1221,37 @@
       push_picture_frame(k, 2, 16, 24 + k);
     end
     wait_settled();
+    clear_after_reset();
+  endtask
+
+  // a clear and a stray response in the first cycle after a reset ends. The response sets the flag and the clear then
+  // removes it.
+  task automatic clear_after_reset();
+    flag_event_t clear;
+    watchdog_cycles += 1000;
+    for (int k = 0; k < 4; k += 3) begin
+      rst_n = 1'b0;
+      wait_cycles(1);
+      push_clear(k, k == 3);
+      for (int j = 0; j < 4; j++) begin
+        if (j != k) begin
+          push_register(j, REG_FRAME_SEGMENTS, 32'd0);
+        end
+      end
+      axi.stray_response_id = k;
+      wait_cycles(3);
+      rst_n = 1'b1;
+      wait_cycles(2);
+      clear = error_flag.clears[0];
+      expect_true(error_flag.clears.size() == 1 && clear.port == reset_high_edge + 1 && stray_b_cycle == reset_high_edge + 1,
+                  $sformatf("q%0d clear at edge R + %0d and response at R + %0d, both expected at R + 1", k,
+                            clear.port - reset_high_edge, stray_b_cycle - reset_high_edge));
+      while (sts_error !== 1'b1 && cycle < clear.port + CLEAR_LATENCY - 1) begin
+        wait_cycles(1);
+      end
+      expect_true(sts_error === 1'b1, "a stray response at R + 1 did not set sts_error before the clear acts");
+      expect_after_clear(clear, 1'b0, $sformatf("a clear from q%0d at R + 1", k));
+    end
   endtask
 
   // configuration between frames, twice before one frame start, just after a frame start, while the lane is backed up,
@@ -1375,6 +1470,49 @@
     end
   endfunction
 
+  task automatic wait_idle(int k);
+    while (!quadrant_idle(k)) begin
+      wait_cycles(1);
+    end
+  endtask
+
+  // a clear sent on quadrant k, returned once the port has taken it
+  task automatic send_clear(int k, bit second, output flag_event_t clear);
+    longint start;
+    bit taken;
+    start = cycle;
+    push_clear(k, second);
+    taken = 0;
+    while (!taken) begin
+      wait_cycles(1);
+      foreach (error_flag.clears[i]) begin
+        if (error_flag.clears[i].quadrant == k && error_flag.clears[i].port > start) begin
+          clear = error_flag.clears[i];
+          taken = 1;
+        end
+      end
+    end
+  endtask
+
+  // the flag at every sample from edge C + 14 on, C being the edge at which the idle port took the clear
+  task automatic expect_after_clear(flag_event_t clear, bit expected, string what);
+    expect_true(clear.last >= 0, $sformatf("%s: q%0d was not idle at its clear", what, clear.quadrant));
+    wait_for_cycle(clear.port + CLEAR_LATENCY + 1);
+    for (int i = 0; i < 2 * STATUS_LATENCY; i++) begin
+      expect_true(sts_error === expected, $sformatf("%s: sts_error %b at edge C + %0d", what, sts_error, cycle + 1 - clear.port));
+      wait_cycles(1);
+    end
+  endtask
+
+  // a response with nothing outstanding on its ID, taken at the given edge
+  task automatic stray_response_at(int id, longint edge_number);
+    wait_for_cycle(edge_number - 1);
+    stray_b_cycle = -1;
+    axi.stray_response_id = id;
+    wait_cycles(1);
+    expect_true(stray_b_cycle == edge_number, $sformatf("stray response taken at edge %0d, %0d intended", stray_b_cycle, edge_number));
+  endtask
+
   // one error cause alone: once everything has settled the sticky error must be set, and a reset clears it
   task automatic expect_error_phase(string cause);
     wait_settled();
@@ -1434,6 +1572,30 @@
       end
     end
     expect_error_phase("components in random order on every lane");
+    clear_around_rotation();
+  endtask
+
+  // a broken rotation right before a clear of its quadrant is cleared, and one right after it sets the flag again
+  task automatic clear_around_rotation();
+    watchdog_cycles += 2000;
+    for (int k = 1; k < 4; k += 2) begin
+      push_frame_setup(k, 0, 32'h0000_1000, 0);
+      push_components(k, 0, 12, 1);
+      push_components(k, 2, 1);
+      push_clear(k, k == 3);
+      push_components(k, 0, 6);
+      wait_settled();
+      expect_true(sts_error === 1'b0, $sformatf("a broken rotation on q%0d right before its clear is not cleared", k));
+
+      push_components(k, 1, 1);
+      push_clear(k, k == 3);
+      push_components(k, 1, 1);
+      push_components(k, 0, 6);
+      wait_settled();
+      expect_true(sts_error === 1'b1, $sformatf("a broken rotation on q%0d right after its clear did not set sts_error", k));
+      reset_block(3);
+      wait_cycles(2);
+    end
   endtask
 
   // frame starts that cut open segments, each alone
@@ -1493,6 +1655,36 @@
       push_picture_frame(k, 1, 16, 84 + k);
       expect_error_phase($sformatf("a frame start that drops one tile of component 0 on q%0d", k));
     end
+    clear_around_drop();
+  endtask
+
+  // a frame start that drops an open segment right before a clear of its quadrant is cleared, and one right after it
+  // sets the flag again
+  task automatic clear_around_drop();
+    watchdog_cycles += 3000;
+    for (int k = 0; k < 4; k += 2) begin
+      push_frame_setup(k, 0, 32'h0000_1000, 1);
+      push_picture_frame(k, 1, 16, 90 + k);
+      push_components(k, 0, 5);
+      stage_picture_frame(1, 16, 91 + k);
+      stage_insert(1, clear_beat(k == 2), CONFIG_TAG);
+      stage_push(k);
+      wait_settled();
+      expect_true(sts_error === 1'b0, $sformatf("a dropped segment on q%0d right before its clear is not cleared", k));
+
+      push_components(k, 0, 4);
+      stage_picture_frame(1, 16, 92 + k);
+      stage_insert(1, clear_beat(k == 2), CONFIG_TAG);
+      stage_push(k);
+      push_components(k, 0, 2);
+      stage_picture_frame(1, 16, 93 + k);
+      stage_insert(0, clear_beat(k == 2), CONFIG_TAG);
+      stage_push(k);
+      wait_settled();
+      expect_true(sts_error === 1'b1, $sformatf("a dropped segment on q%0d right after its clear did not set sts_error", k));
+      reset_block(3);
+      wait_cycles(2);
+    end
   endtask
 
   // write responses: each response code other than OKAY, and a response on an ID with nothing outstanding, each alone
@@ -1532,6 +1724,102 @@
     push_picture_frame(3, 1, 16, 86);
     wait_settled();
     expect_true(stray_b_cycle > 0 && sts_error === 1'b1, "a response with nothing outstanding did not set sts_error");
+    clear_after_responses();
+  endtask
+
+  // clears of write response errors: idle lanes, the clear's bound, a cause on its edge, and traffic beside it
+  task automatic clear_after_responses();
+    flag_event_t clear;
+    logic [95:0] ignored [8];
+    int delay;
+    watchdog_cycles += 4000;
+
+    // bit 0 low, a single write at 0x00, and other addresses clear nothing
+    ignored[0] = register_beat(REG_ERROR_CLEAR, 32'hffff_fffe);
+    ignored[1] = pair_beat(REG_LANE_CTRL, 32'd0, 32'hffff_fffe);
+    ignored[2] = config_beat(REG_LANE_CTRL, 32'd0, 1'b0, 32'd1, 23'($urandom));
+    ignored[3] = register_beat(8'h81, 32'd1);
+    ignored[4] = register_beat(8'h41, 32'd1);
+    ignored[5] = register_beat(8'h11, 32'd1);
+    ignored[6] = pair_beat(8'h10, 32'd1, 32'd1);
+    ignored[7] = pair_beat(8'hff, 32'd1, 32'd1);
+    for (int i = 0; i < 8; i++) begin
+      push(i % 4, ignored[i], CONFIG_TAG);
+    end
+    wait_settled();
+    expect_true(sts_error === 1'b1, "a configuration beat that is no clear cleared sts_error");
+
+    // a bad response on each quadrant, cleared from that quadrant with its lane idle
+    for (int k = 0; k < 4; k++) begin
+      axi.error_response = 2'b10;
+      axi.error_response_write = axi.write_number + 1;
+      push_frame_setup(k, 4, 32'h0000_1000, 1);
+      push_picture_frame(k, 1, 16, 100 + k);
+      wait_settled();
+      expect_true(response_error_cycle > 0 && sts_error === 1'b1, $sformatf("SLVERR on q%0d did not set sts_error", k));
+      response_error_cycle = -1;
+      wait_idle(k);
+      send_clear(k, k % 2 == 1, clear);
+      expect_after_clear(clear, 1'b0, $sformatf("a clear from idle q%0d", k));
+    end
+
+    // the response path's delay to the flag, then a response that reaches the flag at the clear's own edge
+    stray_b_cycle = -1;
+    axi.stray_response_id = 0;
+    while (stray_b_cycle < 0) begin
+      wait_cycles(1);
+    end
+    while (sts_error !== 1'b1 && cycle < stray_b_cycle + STATUS_LATENCY) begin
+      wait_cycles(1);
+    end
+    delay = int'(cycle - stray_b_cycle);
+    expect_true(sts_error === 1'b1 && delay > 0 && delay < STATUS_LATENCY, $sformatf("a stray response took %0d edges to the flag", delay));
+    for (int i = 0; i < 4; i++) begin
+      wait_idle(i);
+      send_clear(i, i % 2 == 1, clear);
+      if (i % 2 == 0) begin
+        stray_response_at(i, clear.port + CLEAR_LATENCY - delay);
+        expect_after_clear(clear, 1'b1, $sformatf("a cause on the edge of a clear from q%0d, flag set before", i));
+      end else begin
+        expect_after_clear(clear, 1'b0, $sformatf("a clear from idle q%0d", i));
+        wait_idle(i);
+        send_clear(i, 1'b1, clear);
+        stray_response_at(i, clear.port + CLEAR_LATENCY + 1 - delay);
+        expect_after_clear(clear, 1'b1, $sformatf("a cause on the edge of a clear from q%0d, flag clear before", i));
+      end
+    end
+
+    // a clear with a pitch as its second write in the middle of a frame, the pitch waiting for the next frame start
+    push_frame_setup(1, 6, 32'h0000_1000, 2);
+    stage_picture_frame(2, 16, 110);
+    stage_insert(48, pair_beat(REG_ERROR_CLEAR, {31'($urandom), 1'b1}, 32'h0000_3000), CONFIG_TAG);
+    stage_push(1);
+    push_picture_frame(1, 2, 16, 111);
+    wait_settled();
+    expect_true(sts_error === 1'b0, "a clear with a pitch in the middle of a frame did not clear sts_error");
+
+    // a clear from an idle quadrant while the others write, then a bad response of another quadrant after it
+    axi.aw_ready_percent = 60;
+    axi.w_ready_percent = 60;
+    axi.error_response_write = axi.write_number + 2;
+    for (int k = 1; k < 4; k++) begin
+      push_frame_setup(k, 8, 32'h0000_1000, 4);
+      push_picture_frame(k, 4, 16, 112 + k);
+    end
+    while (response_error_cycle < 0) begin
+      wait_cycles(1);
+    end
+    wait_cycles(STATUS_LATENCY);
+    expect_true(sts_error === 1'b1, "SLVERR during traffic did not set sts_error");
+    response_error_cycle = -1;
+    wait_idle(0);
+    send_clear(0, 1'b0, clear);
+    expect_after_clear(clear, 1'b0, "a clear from idle q0 beside traffic");
+    axi.error_response_write = axi.write_number + 3;
+    push_frame_setup(2, 10, 32'h0000_1000, 1);
+    push_picture_frame(2, 1, 16, 116);
+    wait_settled();
+    expect_true(response_error_cycle > clear.last && sts_error === 1'b1, "SLVERR after a clear did not set sts_error again");
   endtask
 
   function int pick_width(int rows);
@@ -1705,6 +1993,7 @@
 
   initial begin
     int seed;
+    error_flag = new();
     for (int k = 0; k < 4; k++) begin
       model[k] = new(k);
       source_queue[k] = new();
