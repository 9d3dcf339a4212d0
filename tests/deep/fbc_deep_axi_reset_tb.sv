module fbc_deep_axi_reset_tb;

  import fbc_pkg::*;
  import fbc_model_pkg::*;
  import fbc_stimulus_pkg::*;

  localparam int WIDTH = 32;
  localparam int ROWS = 4;
  localparam logic [31:0] LINE_PITCH = 32'h0000_8000;
  localparam int LANE_OFFSET = 3;

  localparam int WRITES_AFTER_RESET = 8;
  localparam int STALL_CYCLES = 600;
  localparam int STEP_CYCLES = 2000;
  localparam int FRAME_CYCLES = 6000;
  localparam int WATCHDOG_CYCLES = 80000;
  localparam int STATUS_LATENCY = 8;

  typedef enum int {
    HOLD_AW,
    HOLD_W0,
    HOLD_W1,
    LIVE
  } hold_t;

  // Each hold begins just after the transfer that precedes it and lasts the given edges up to
  // A - 1. The table is three arrays, since an array of structures as a parameter stops Verilator
  // 5.046 with an internal fault.
  localparam int DIRECTED = 9;
  localparam hold_t DIRECTED_KIND [DIRECTED] = '{HOLD_AW, HOLD_AW, HOLD_AW, HOLD_W0, HOLD_W0, HOLD_W0, HOLD_W1, HOLD_W1, HOLD_W1};
  localparam int DIRECTED_HELD [DIRECTED] = '{1, 2, 9, 1, 3, 7, 1, 2, 6};
  localparam int DIRECTED_LOW [DIRECTED] = '{3, 6, 12, 4, 3, 5, 5, 3, 16};

  // sweep points: edges after the first write compared since the previous reset
  localparam int SWEEP = 24;
  localparam int SWEEP_OFFSETS [SWEEP] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 17, 23, 29, 37, 47, 59, 73, 89, 107, 127, 151};

  real period_ns = 0.909;
  string test = "all";
  int seed = 1;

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

  // sources, memory system and reference model; the frame order checks need the top's internal
  // frame start and stay off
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

  int failures = 0;
  longint edge_number = 0;

  function void fail(string what);
    failures++;
    if (failures <= 40) begin
      $display("CHECK FAILED edge %0d: %s", edge_number, what);
    end
  endfunction

  function string level(logic value);
    return value === 1'b1 ? "high" : $sformatf("%b", value);
  endfunction

  function string hold_name(hold_t kind);
    case (kind)
      HOLD_AW: return "AW held";
      HOLD_W0: return "W beat 0 held";
      HOLD_W1: return "W beat 1 held";
      default: return "live traffic";
    endcase
  endfunction

  // transfers and holds at the ports, sampled at every edge

  int aw_transfers = 0;
  int w0_transfers = 0;
  int w1_transfers = 0;
  bit held [3];
  logic [2:0] valids_before;

  function void sample_axi();
    valids_before = {axi_wlast, axi_wvalid, axi_awvalid};
    held[HOLD_AW] = axi_awvalid === 1'b1 && axi_awready === 1'b0;
    held[HOLD_W0] = axi_wvalid === 1'b1 && axi_wlast === 1'b0 && axi_wready === 1'b0;
    held[HOLD_W1] = axi_wvalid === 1'b1 && axi_wlast === 1'b1 && axi_wready === 1'b0;
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      aw_transfers++;
    end
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      if (axi_wlast === 1'b1) begin
        w1_transfers++;
      end else begin
        w0_transfers++;
      end
    end
  endfunction

  // reset edges: A, the first edge that samples rst_n low, and R, the first that samples it high
  // again; reset 0 is the one at power-up, which is not judged

  int reset_number = 0;
  hold_t reset_kind = LIVE;
  int reset_low_cycles = 0;
  bit low_before = 0;
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;
  logic [2:0] valids_at_reset [3];
  int valid_at_a [3];

  function void check_valid(string name, logic value, int offset);
    if (value !== 1'b0) begin
      fail($sformatf("%s %s at A + %0d of reset %0d (%s)", name, level(value), offset, reset_number, hold_name(reset_kind)));
    end
  endfunction

  function void check_reset_edge(bit low);
    int offset;
    if (low && !low_before) begin
      reset_low_edge = edge_number;
      reset_high_edge = -1;
      valids_at_reset[0] = valids_before;
      valids_at_reset[1] = {axi_wlast, axi_wvalid, axi_awvalid};
      if (reset_number > 0 && reset_kind != LIVE && !held[reset_kind]) begin
        fail($sformatf("reset %0d: nothing %s at A - 1", reset_number, hold_name(reset_kind)));
      end
      if (reset_kind == LIVE) begin
        valid_at_a[0] += int'(axi_awvalid === 1'b1);
        valid_at_a[1] += int'(axi_wvalid === 1'b1 && axi_wlast !== 1'b1);
        valid_at_a[2] += int'(axi_wvalid === 1'b1 && axi_wlast === 1'b1);
      end
    end
    if (!low && low_before) begin
      reset_high_edge = edge_number;
    end
    if (reset_number <= 0 || reset_low_edge < 0 || edge_number <= reset_low_edge) begin
      return;
    end
    offset = int'(edge_number - reset_low_edge);

    // low through the reset, and at R, which still shows the registers' reset values
    if (low || edge_number == reset_high_edge) begin
      check_valid("axi_awvalid", axi_awvalid, offset);
      check_valid("axi_wvalid", axi_wvalid, offset);
      check_valid("axi_wlast", axi_wlast, offset);
    end
    if (offset == 1) begin
      valids_at_reset[2] = {axi_wlast, axi_wvalid, axi_awvalid};
      $display("RESET %0d %s, %0d edges low: awvalid wvalid wlast %b %b %b at A - 1, %b %b %b at A, %b %b %b at A + 1",
               reset_number, hold_name(reset_kind), reset_low_cycles, valids_at_reset[0][0], valids_at_reset[0][1],
               valids_at_reset[0][2], valids_at_reset[1][0], valids_at_reset[1][1], valids_at_reset[1][2],
               valids_at_reset[2][0], valids_at_reset[2][1], valids_at_reset[2][2]);
    end

    // the first beat after the reset, offered since before R, is taken at R + 1
    if (reset_high_edge >= 0 && edge_number == reset_high_edge + 1) begin
      if (q_valid[0] !== 1'b1 || q_ready[0] !== 1'b1) begin
        fail($sformatf("q0 beat not taken at R + 1 of reset %0d: valid %b ready %b", reset_number, q_valid[0], q_ready[0]));
      end
    end
  endfunction

  always @(posedge vclk) begin
    bit low;
    edge_number++;
    low = rst_n !== 1'b1;
    check_reset_edge(low);
    sample_axi();
    low_before = low;
  end

  // stimulus: configuration, with the two-level mode on odd quadrants, and a frame at one tile every
  // two cycles
  function logic [39:0] plane_base(int k, int c, int variant);
    return 40'h10_0000_0000 * (k + 1) + 40'h0_0100_0000 * c + 40'h0_0010_0000 * (variant % 16);
  endfunction

  function void push_frame(int k, int variant);
    logic [39:0] base;
    env.push(k, config_beat(REG_LANE_CTRL, 32'(k % 2), 1'b0, 32'd0, 23'd0), CONFIG_TAG, k * LANE_OFFSET);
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
    if (count > 0) begin
      repeat (count) @(posedge vclk);
      #(period_ns * 0.25ns);
    end
  endtask

  // Reset with rst_n changed a quarter period after an edge, so that A is the next edge. The trial
  // that the reset cuts is dropped, and a new one starts with the next frame's first beat offered
  // before R.
  task automatic reset_block(hold_t kind, int low_cycles);
    reset_number++;
    reset_kind = kind;
    reset_low_cycles = low_cycles;
    rst_n = 1'b0;
    wait_cycles(1);
    env.in_trial = 0;
    env.start_trial();
    env.stall_cycles = 0;
    wait_cycles(low_cycles - 1);
    env.in_trial = 1;
    for (int k = 0; k < 4; k++) begin
      push_frame(k, reset_number);
    end
    rst_n = 1'b1;
  endtask

  // writes compared with the model after a reset, before the next reset is set up
  task automatic wait_writes(int writes, output bit resumed);
    longint limit;
    limit = edge_number + STEP_CYCLES;
    while (env.writes_checked < writes && edge_number < limit) begin
      wait_cycles(1);
    end
    resumed = env.writes_checked >= writes;
    if (!resumed) begin
      fail($sformatf("writes did not resume after reset %0d: %0d compared in %0d edges", reset_number, env.writes_checked,
                     STEP_CYCLES));
    end
  endtask

  // wait for a transfer of the kind that precedes the hold, stall the memory system from the next
  // edge and wait for the hold; false if it never came
  task automatic arrange_hold(hold_t kind, output bit found);
    int count;
    longint limit;
    limit = edge_number + STEP_CYCLES;
    count = kind == HOLD_AW ? aw_transfers : kind == HOLD_W0 ? w1_transfers : w0_transfers;
    while ((kind == HOLD_AW ? aw_transfers : kind == HOLD_W0 ? w1_transfers : w0_transfers) == count && edge_number < limit) begin
      wait_cycles(1);
    end
    env.stall_cycles = STALL_CYCLES;
    env.stall_start = env.cycle + 1;
    while (!held[kind] && edge_number < limit) begin
      wait_cycles(1);
    end
    found = held[kind];
  endtask

  task automatic run_directed();
    bit found;
    for (int i = 0; i < DIRECTED; i++) begin
      wait_writes(WRITES_AFTER_RESET, found);
      if (!found) begin
        return;
      end
      arrange_hold(DIRECTED_KIND[i], found);
      if (!found) begin
        fail($sformatf("no %s for reset %0d in %0d edges", hold_name(DIRECTED_KIND[i]), reset_number + 1, STEP_CYCLES));
        return;
      end
      wait_cycles(DIRECTED_HELD[i] - 1);
      reset_block(DIRECTED_KIND[i], DIRECTED_LOW[i]);
    end
  endtask

  task automatic run_sweep();
    bit resumed;
    valid_at_a = '{0, 0, 0};
    for (int i = 0; i < SWEEP; i++) begin
      wait_writes(1, resumed);
      if (!resumed) begin
        return;
      end
      wait_cycles(SWEEP_OFFSETS[i]);
      reset_block(LIVE, 3 + i % 4);
    end
    wait_cycles(2);
    $display("SWEEP %0d resets: AW valid at A in %0d, W beat 0 in %0d, W beat 1 in %0d", SWEEP, valid_at_a[0], valid_at_a[1],
             valid_at_a[2]);
    for (int c = 0; c < 3; c++) begin
      if (valid_at_a[c] == 0) begin
        fail($sformatf("no reset of the sweep found %s at A", c == 0 ? "AW valid" : c == 1 ? "W beat 0 valid" : "W beat 1 valid"));
      end
    end
  endtask

  // the frame after the last reset, written and answered in full
  task automatic finish_frame();
    longint limit;
    limit = edge_number + FRAME_CYCLES;
    while (!env.settled() && edge_number < limit) begin
      wait_cycles(1);
    end
    wait_cycles(2 * STATUS_LATENCY);
    if (edge_number >= limit) begin
      fail($sformatf("frame after reset %0d still running after %0d edges", reset_number, FRAME_CYCLES));
      env.report_state();
    end
    env.check_trial();
    env.end_trial();
    $display("%0d writes compared in the frame after reset %0d", env.writes_checked, reset_number);
  endtask

  task automatic finish(string verdict);
    failures += env.failures;
    if (failures != 0) begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $fatal(1, "%s", verdict);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    env.seed = seed;
    $display("test %s: resets with writes held and in live traffic, period %0.3f ns", test, period_ns);
    fork
      forever begin
        #(period_ns * 0.5ns);
        vclk = ~vclk;
      end
      begin
        wait (edge_number >= WATCHDOG_CYCLES);
        fail($sformatf("watchdog: test %s still running after %0d edges", test, WATCHDOG_CYCLES));
        finish("watchdog");
      end
    join_none

    // power-up reset, numbered 0
    reset_number = -1;
    env.start_trial();
    wait_cycles(5);
    reset_block(LIVE, 1);

    if (test == "all" || test == "directed") begin
      run_directed();
    end
    if (test == "all" || test == "sweep") begin
      run_sweep();
    end
    if (test != "all" && test != "directed" && test != "sweep") begin
      fail($sformatf("no test named %s", test));
    end
    if (failures == 0) begin
      finish_frame();
    end
    finish("AXI valids during reset");
  end

endmodule
