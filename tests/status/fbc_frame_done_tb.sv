module fbc_frame_done_tb;

  import fbc_pkg::*;
  import fbc_model_pkg::*;

  typedef struct {
    int     id;
    longint due;
  } reply_t;

  // the status unit counts answered writes in threes, so bit 16 of its count is set only in a frame
  // of more than 65,535 segments a plane: here 1,093 rows of 960 tiles, 65,580 segments a plane
  localparam int QUADRANT = 1;
  localparam int ROW_TILES = 960;
  localparam int DEFAULT_SEGMENTS = 1093 * ROW_TILES / TILES_PER_SEGMENT;
  localparam logic [31:0] LINE_PITCH = 32'(ROW_TILES / TILES_PER_SEGMENT * 64);
  localparam int CONFIG_BEATS = 5;

  // edges from the frame's last B handshake to the first that samples sts_frame_done high
  localparam int STATUS_LATENCY = 3;

  // one 16 MB region a plane
  localparam logic [39:0] REGION_BASE = 40'h20_0000_0000;
  localparam logic [39:0] REGION_SIZE = 40'h00_0100_0000;

  real period_ns = 0.909;
  int frame_segments = DEFAULT_SEGMENTS;
  longint tiles;
  longint beats;
  longint writes_expected;
  longint cycle_limit;

  logic vclk = 1'b0;
  logic rst_n = 1'b0;

  logic          q_valid [4];
  logic          q_ready [4];
  logic [95:0]   q_data [4];
  logic [3:0]    q_tag [4];

  logic          axi_awvalid;
  logic          axi_awready;
  logic [1:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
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
    .rt0_valid(),
    .rt0_data(),
    .rt0_tag(),
    .rt1_valid(),
    .rt1_data(),
    .rt1_tag(),
    .rt2_valid(),
    .rt2_data(),
    .rt2_tag(),
    .rt3_valid(),
    .rt3_data(),
    .rt3_tag(),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awcache(),
    .axi_awprot(),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .sts_frame_done(sts_frame_done),
    .sts_error(sts_error)
  );

  longint cycle = 0;
  int failures = 0;

  function void fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("CHECK FAILED cycle %0d: %s", cycle, what);
    end
  endfunction

  // configuration beats, then the frame

  longint next_beat = 0;
  bit streaming = 0;
  longint first_tile_edge = -1;
  longint last_tile_edge = -1;

  function logic [39:0] plane_base(int c);
    return REGION_BASE + REGION_SIZE * c;
  endfunction

  function void beat(longint index, output logic [95:0] data, output logic [3:0] tag);
    longint number;
    int c;
    logic [39:0] base;
    tag = CONFIG_TAG;
    if (index == 0) begin
      data = config_beat(REG_LANE_CTRL, 32'd1, 1'b1, LINE_PITCH, 23'd0);
    end else if (index == 1) begin
      data = config_beat(REG_FRAME_SEGMENTS, 32'(frame_segments), 1'b0, 32'd0, 23'd0);
    end else if (index < CONFIG_BEATS) begin
      base = plane_base(int'(index) - 2);
      data = config_beat(8'(REG_BASE0_LO + 2 * (index - 2)), {base[31:6], 6'd0}, 1'b1, {24'd0, base[39:32]}, 23'd0);
    end else begin
      number = (index - CONFIG_BEATS) / COMPONENTS;
      c = int'((index - CONFIG_BEATS) % COMPONENTS);
      data = {8{12'(number + 1365 * c)}};
      tag = tile_tag(c, number == 0 && c == 0, number % ROW_TILES == 0 && c == 0);
    end
  endfunction

  always @(negedge vclk) begin
    logic [95:0] data;
    logic [3:0] tag;
    if (streaming && next_beat < beats) begin
      beat(next_beat, data, tag);
      q_data[QUADRANT] <= data;
      q_tag[QUADRANT] <= tag;
      q_valid[QUADRANT] <= 1'b1;
    end else begin
      q_valid[QUADRANT] <= 1'b0;
    end
  end

  // memory system, answering each write right after its last W beat

  int aw_ids [$];
  int bursts = 0;
  reply_t replies [$];
  bit presenting = 0;
  longint writes_by_plane [3];
  longint answered = 0;
  longint last_answer_edge = -1;
  longint rise_edge = -1;
  int outstanding = 0;
  bit error_seen = 0;

  always @(negedge vclk) begin
    reply_t reply;
    if (rst_n !== 1'b1) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_awready <= 1'b1;
      axi_wready <= 1'b1;
      if (!presenting && replies.size() != 0 && replies[0].due <= cycle) begin
        reply = replies.pop_front();
        axi_bid <= 2'(reply.id);
        axi_bresp <= 2'b00;
        presenting = 1;
      end
      axi_bvalid <= presenting;
    end
  end

  function void monitor_address();
    int plane;
    if (axi_awid !== 2'(QUADRANT)) begin
      fail($sformatf("write at %h on ID %0d, only quadrant %0d has a stream", axi_awaddr, axi_awid, QUADRANT));
    end
    plane = -1;
    for (int c = 0; c < COMPONENTS; c++) begin
      if (axi_awaddr >= plane_base(c) && axi_awaddr < plane_base(c) + REGION_SIZE) begin
        plane = c;
      end
    end
    if (plane < 0) begin
      fail($sformatf("write at %h outside the planes of quadrant %0d", axi_awaddr, QUADRANT));
    end else begin
      writes_by_plane[plane]++;
    end
    aw_ids.push_back(int'(axi_awid));
    outstanding++;
  endfunction

  // called before this edge's response is counted, which the flag can't show yet
  function void monitor_status();
    if (sts_frame_done[QUADRANT] !== 1'b0 && sts_frame_done[QUADRANT] !== 1'b1) begin
      fail($sformatf("sts_frame_done[%0d] is %b", QUADRANT, sts_frame_done[QUADRANT]));
    end else if (sts_frame_done[QUADRANT] === 1'b1 && rise_edge < 0) begin
      rise_edge = cycle;
      if (last_answer_edge < 0) begin
        fail($sformatf("sts_frame_done[%0d] rose after %0d answered writes, %0d expected (3 x FRAME_SEGMENTS)",
                       QUADRANT, answered, writes_expected));
      end else if (cycle - last_answer_edge != STATUS_LATENCY) begin
        fail($sformatf("sts_frame_done[%0d] rose %0d edges after the last answered write, %0d expected", QUADRANT,
                       cycle - last_answer_edge, STATUS_LATENCY));
      end
    end else if (sts_frame_done[QUADRANT] === 1'b0 && rise_edge >= 0) begin
      fail($sformatf("sts_frame_done[%0d] fell %0d edges after it rose", QUADRANT, cycle - rise_edge));
      rise_edge = -1;
    end
    if (last_answer_edge >= 0 && cycle == last_answer_edge + STATUS_LATENCY && rise_edge < 0) begin
      fail($sformatf("sts_frame_done[%0d] still low %0d edges after answered write %0d (3 x FRAME_SEGMENTS)", QUADRANT,
                     STATUS_LATENCY, writes_expected));
    end
    if (sts_frame_done[3:0] & ~(4'd1 << QUADRANT)) begin
      fail($sformatf("sts_frame_done is %b, the other quadrants have no frame", sts_frame_done));
    end
    if (sts_error !== 1'b0 && !error_seen) begin
      fail($sformatf("sts_error is %b", sts_error));
      error_seen = 1;
    end
  endfunction

  always @(posedge vclk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      monitor_status();
      if (q_valid[QUADRANT] === 1'b1 && q_ready[QUADRANT] === 1'b1) begin
        if (next_beat == CONFIG_BEATS) begin
          first_tile_edge = cycle;
        end
        if (next_beat == beats - 1) begin
          last_tile_edge = cycle;
        end
        next_beat++;
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        monitor_address();
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1 && axi_wlast === 1'b1) begin
        bursts++;
      end
      while (aw_ids.size() != 0 && bursts != 0) begin
        replies.push_back('{id: aw_ids.pop_front(), due: cycle});
        bursts--;
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        presenting = 0;
        outstanding--;
        if (axi_bid === 2'(QUADRANT)) begin
          answered++;
          if (answered == writes_expected) begin
            last_answer_edge = cycle;
          end else if (answered > writes_expected) begin
            fail($sformatf("answered write %0d of quadrant %0d, %0d in the frame", answered, QUADRANT, writes_expected));
          end
        end
      end
    end
  end

  task automatic finish();
    longint frame_cycles;
    frame_cycles = last_tile_edge - first_tile_edge + 1;
    $display("%0d tiles taken in %0d cycles (%0.3f cycles a tile)", tiles, frame_cycles, real'(frame_cycles) / real'(tiles));
    $display("writes by plane %0d %0d %0d, %0d answered of %0d, %0d outstanding", writes_by_plane[0], writes_by_plane[1],
             writes_by_plane[2], answered, writes_expected, outstanding);
    if (rise_edge >= 0 && last_answer_edge >= 0) begin
      $display("sts_frame_done[%0d] rose %0d edges after answered write %0d, at cycle %0d", QUADRANT,
               rise_edge - last_answer_edge, writes_expected, rise_edge);
    end else if (rise_edge >= 0) begin
      $display("sts_frame_done[%0d] rose at cycle %0d, before answered write %0d", QUADRANT, rise_edge, writes_expected);
    end else begin
      $display("sts_frame_done[%0d] did not rise", QUADRANT);
    end
    $display("%0d cycles simulated", cycle);
    if (failures != 0) begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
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
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("frame_segments=%d", frame_segments));
    tiles = longint'(frame_segments) * TILES_PER_SEGMENT * COMPONENTS;
    beats = CONFIG_BEATS + tiles;
    writes_expected = longint'(frame_segments) * COMPONENTS;

    // a tenth over full rate
    cycle_limit = 2 * tiles + tiles / 5 + 10000;
    $display("quadrant %0d alone, FRAME_SEGMENTS %0d (%0d tiles, %0d writes), period %0.3f ns, watchdog at %0d cycles",
             QUADRANT, frame_segments, tiles, writes_expected, period_ns, cycle_limit);
    fork
      forever begin
        #(period_ns * 0.5ns);
        vclk = ~vclk;
      end
    join_none

    repeat (6) @(posedge vclk);
    #(period_ns * 0.25ns);
    rst_n = 1'b1;
    repeat (2) @(posedge vclk);
    streaming = 1;

    // the frame, and a margin in which the flag must stay high
    while (!(rise_edge >= 0 && cycle >= rise_edge + 64) && !(last_answer_edge >= 0 && cycle >= last_answer_edge + 64)) begin
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: %0d of %0d beats taken, %0d of %0d writes answered after %0d cycles", next_beat, beats,
                       answered, writes_expected, cycle));
        finish();
      end
      @(posedge vclk);
    end
    if (next_beat != beats) begin
      fail($sformatf("%0d of %0d beats taken", next_beat, beats));
    end
    for (int c = 0; c < COMPONENTS; c++) begin
      if (writes_by_plane[c] != frame_segments) begin
        fail($sformatf("%0d writes to plane %0d, FRAME_SEGMENTS is %0d", writes_by_plane[c], c, frame_segments));
      end
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d writes outstanding at the end", outstanding));
    end
    finish();
  end

endmodule
