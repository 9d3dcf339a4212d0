module fbc_coder_tb;
  import fbc_pkg::*;

  typedef struct {
    logic [3:0]  tag;
    logic [95:0] data;
    logic        segment_start;
    logic        two_level_enable;
    logic [31:0] word;
    logic [95:0] recon;
  } beat_t;

  typedef struct {
    beat_t beat;
    int    index;
    int    due;
  } expect_t;

  logic        clk;
  logic        rst_n;
  logic        issue;
  logic [95:0] issue_data;
  logic [3:0]  issue_tag;
  logic [14:0] issue_sum;
  logic [11:0] issue_minimum;
  logic [11:0] issue_maximum;
  logic        issue_segment_start;
  logic        issue_two_level_enable;
  logic        s6_valid;
  logic        s6_tile;
  logic        s6_config;
  logic [3:0]  s6_tag;
  logic [31:0] s6_word;
  logic [95:0] s6_data;

  beat_t   vectors[$];
  expect_t expected[$];
  int      cycle;
  int      passed;
  int      failed;
  int      stats_failed;
  int      configs_sent;
  int      last_issue;
  int      last_component_issue[3];
  int      next_vector;
  int      stall_percent;
  int      config_percent;
  int      resets;
  int      reset_cycles;
  int      lost;
  int      lost_configs;
  int      lost_tiles;
  bit      pending_config;
  beat_t   config_beat;
  bit      issuing;

  fbc_tile_stats u_tile_stats (
    .data(issue_data),
    .sum(issue_sum),
    .minimum(issue_minimum),
    .maximum(issue_maximum)
  );

  fbc_coder u_coder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .issue(issue),
    .issue_data(issue_data),
    .issue_tag(issue_tag),
    .issue_sum(issue_sum),
    .issue_minimum(issue_minimum),
    .issue_maximum(issue_maximum),
    .issue_segment_start(issue_segment_start),
    .issue_two_level_enable(issue_two_level_enable),
    .s6_valid(s6_valid),
    .s6_tile(s6_tile),
    .s6_config(s6_config),
    .s6_tag(s6_tag),
    .s6_word(s6_word),
    .s6_data(s6_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vector file: tag data segment_start two_level_enable word recon
  task automatic read_vectors(string path);
    int    file;
    int    count;
    string line;
    beat_t beat;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      count = $sscanf(line, "%h %h %h %h %h %h", beat.tag, beat.data, beat.segment_start, beat.two_level_enable, beat.word, beat.recon);
      if (count == 6) begin
        vectors.push_back(beat);
      end
    end
    $fclose(file);
    $display("%0d tiles from %s", vectors.size(), path);
  endtask

  function automatic logic [14:0] reference_sum(logic [95:0] data);
    logic [14:0] sum;
    sum = '0;
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      sum = sum + 15'(data[12*i +: 12]);
    end
    return sum;
  endfunction

  function automatic logic [11:0] reference_extreme(logic [95:0] data, bit greatest);
    logic [11:0] result;
    result = data[11:0];
    for (int i = 1; i < TILE_SAMPLES; i++) begin
      if (greatest ? data[12*i +: 12] > result : data[12*i +: 12] < result) begin
        result = data[12*i +: 12];
      end
    end
    return result;
  endfunction

  // staging rules for the next edge: two edges between beats, six between tiles of one component
  function automatic bit may_issue(beat_t beat);
    if (cycle + 1 - last_issue < 2) begin
      return 1'b0;
    end
    if (beat.tag[1:0] != KIND_CONFIG && cycle + 1 - last_component_issue[beat.tag[1:0]] < 6) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive(beat_t beat, int index);
    expect_t entry;
    issue = 1'b1;
    issue_data = beat.data;
    issue_tag = beat.tag;
    issue_segment_start = beat.segment_start;
    issue_two_level_enable = beat.two_level_enable;
    last_issue = cycle + 1;
    if (beat.tag[1:0] != KIND_CONFIG) begin
      last_component_issue[beat.tag[1:0]] = cycle + 1;
    end
    entry.beat = beat;
    entry.index = index;
    entry.due = cycle + 6;
    expected.push_back(entry);
  endtask

  // a reset from the next edge loses every beat not yet out. The tile that reaches S6 at
  // that edge still writes its left column, so only the tiles behind it are issued again.
  task automatic start_reset();
    expect_t entry;
    rst_n = 1'b0;
    reset_cycles = $urandom_range(1, 4);
    while (expected.size() > 0 && expected[$].due > cycle) begin
      entry = expected.pop_back();
      lost++;
      if (entry.index < 0) begin
        lost_configs++;
      end else if (entry.due == cycle + 1) begin
        lost_tiles++;
      end else begin
        next_vector = entry.index;
      end
    end
    last_issue = -100;
    last_component_issue = '{-100, -100, -100};
  endtask

  task automatic check_output();
    expect_t entry;
    bit      good;
    if (!s6_valid) begin
      if ($isunknown(s6_valid) || s6_tile !== 1'b0) begin
        $display("cycle %0d: s6_valid unknown or tile valid without a beat", cycle);
        failed++;
      end
      return;
    end
    if (expected.size() == 0) begin
      $display("cycle %0d: beat out with none expected", cycle);
      failed++;
      return;
    end
    entry = expected.pop_front();
    good = entry.due == cycle;
    good = good && s6_tag === entry.beat.tag;
    if (entry.beat.tag[1:0] == KIND_CONFIG) begin
      good = good && s6_config === 1'b1 && s6_tile === 1'b0 && s6_data === entry.beat.data;
    end else begin
      good = good && s6_config === 1'b0 && s6_tile === 1'b1 && s6_data === entry.beat.recon && s6_word === entry.beat.word;
    end
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("cycle %0d (due %0d): tag %h data %h seg %0d two-level %0d", cycle, entry.due, entry.beat.tag, entry.beat.data, entry.beat.segment_start, entry.beat.two_level_enable);
        $display("  expected word %h recon %h", entry.beat.word, entry.beat.recon);
        $display("  got      word %h recon %h tag %h config %b", s6_word, s6_data, s6_tag, s6_config);
      end
    end
  endtask

  initial begin
    string cases;
    string path;
    string revision;
    int    seed;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    revision = "base";
    if (TWO_LEVEL) begin
      revision = "twolevel";
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("%s/coder_c%0d_%s.txt", cases, CANDIDATES, revision);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 10;
    end
    if (!$value$plusargs("config=%d", config_percent)) begin
      config_percent = 5;
    end
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 3;
    end
    void'($urandom(seed));
    read_vectors(path);

    rst_n = 1'b0;
    issue = 1'b0;
    issue_data = '0;
    issue_tag = '0;
    issue_segment_start = 1'b0;
    issue_two_level_enable = 1'b0;
    cycle = 0;
    passed = 0;
    failed = 0;
    stats_failed = 0;
    configs_sent = 0;
    last_issue = -100;
    last_component_issue = '{-100, -100, -100};
    next_vector = 0;
    pending_config = 1'b0;
    lost = 0;
    lost_configs = 0;
    lost_tiles = 0;
    reset_cycles = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // inputs change and outputs are read at the falling edge, and cycle counts rising edges
    while (next_vector < vectors.size() || pending_config || expected.size() > 0) begin
      @(negedge clk);
      cycle++;
      if (issue && (issue_sum !== reference_sum(issue_data) || issue_minimum !== reference_extreme(issue_data, 1'b0) || issue_maximum !== reference_extreme(issue_data, 1'b1))) begin
        stats_failed++;
        $display("cycle %0d: tile stats wrong for %h", cycle, issue_data);
      end
      check_output();
      issue = 1'b0;
      if (reset_cycles > 0) begin
        reset_cycles--;
        if (reset_cycles > 0) begin
          continue;
        end
        rst_n = 1'b1;
      end else if (resets > 0 && next_vector > 0 && $urandom_range(999) < 5) begin
        resets--;
        start_reset();
        continue;
      end
      if (cycle > 2000 + 10 * vectors.size()) begin
        $display("timeout with %0d beats outstanding", expected.size());
        failed += expected.size();
        break;
      end
      if (!pending_config && next_vector < vectors.size() && $urandom_range(99) < config_percent) begin
        pending_config = 1'b1;
        config_beat.tag = {2'($urandom_range(3)), KIND_CONFIG};
        config_beat.data = {$urandom, $urandom, $urandom};
        config_beat.segment_start = 1'($urandom_range(1));
        config_beat.two_level_enable = 1'($urandom_range(1));
        config_beat.word = '0;
        config_beat.recon = '0;
      end
      if ($urandom_range(99) < stall_percent) begin
        continue;
      end
      if (pending_config) begin
        if (may_issue(config_beat)) begin
          drive(config_beat, -1);
          pending_config = 1'b0;
          configs_sent++;
        end
      end else if (next_vector < vectors.size()) begin
        if (may_issue(vectors[next_vector])) begin
          drive(vectors[next_vector], next_vector);
          next_vector++;
        end
      end
    end

    $display("%0d configuration beats among them, %0d beats lost to resets, %0d tile stats errors", configs_sent, lost, stats_failed);
    failed += stats_failed;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == vectors.size() + configs_sent - lost_configs - lost_tiles) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
