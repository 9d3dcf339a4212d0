module fbc_lane_staging
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_data,
  input  logic [3:0]  in_tag,

  input  logic        word_taken,

  output logic        issue,
  output logic [95:0] issue_data,
  output logic [3:0]  issue_tag,
  output logic [14:0] issue_sum,
  output logic [11:0] issue_minimum,
  output logic [11:0] issue_maximum,
  output logic        issue_segment_start,
  output logic        issue_two_level_enable
);

  logic        accept;
  logic        input_clock;
  logic        input_valid;
  logic [95:0] input_data;
  logic [3:0]  input_tag;

  logic        fifo_write;
  logic        fifo_take;
  logic        fifo_empty;
  logic        head_valid;
  logic [95:0] head_data;
  logic [3:0]  head_tag;

  logic        s0_free;
  logic        bypass;
  logic        s0_load;
  logic        s0_clock;
  logic [95:0] next_data;
  logic [3:0]  next_tag;
  logic [14:0] next_sum;
  logic        next_segment_start;
  logic [11:0] next_minimum;
  logic [11:0] next_maximum;
  logic        s0_valid;
  logic [95:0] s0_data;
  logic [3:0]  s0_tag;
  logic [14:0] s0_sum;
  logic [11:0] s0_minimum;
  logic [11:0] s0_maximum;
  logic        s0_segment_start;

  logic [6:0]  waiting;
  logic [6:0]  next_waiting;
  logic        space;

  logic [COMPONENTS-1:0][3:0] tile_count;
  logic [COMPONENTS-1:0][3:0] next_tile_count;
  logic        frame_start;
  logic        next_frame_start;
  logic        count_zero;

  // input register
  assign accept = in_valid & in_ready;

  fbc_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= in_data;
    input_tag <= in_tag;
  end

  // the input register empties at every edge, into S0 or the fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // fifo, bypassed when empty
  assign s0_free = ~s0_valid | issue;
  assign fifo_take = s0_free & head_valid;
  assign bypass = s0_free & fifo_empty & input_valid;
  assign fifo_write = input_valid & ~bypass;

  fbc_tile_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(fifo_write),
    .write_data(input_data),
    .write_tag(input_tag),
    .take(fifo_take),
    .empty(fifo_empty),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_tag(head_tag)
  );

  // S0 register with tile stats
  assign s0_load = fifo_take | bypass;
  assign next_data = head_valid ? head_data : input_data;
  assign next_tag = head_valid ? head_tag : input_tag;

  fbc_tile_stats u_stats (
    .data(next_data),
    .sum(next_sum),
    .minimum(next_minimum),
    .maximum(next_maximum)
  );

  fbc_clock_gate u_s0_gate (
    .clk(clk),
    .enable(s0_load),
    .test_enable(scan_en),
    .gated_clk(s0_clock)
  );

  always_ff @(posedge s0_clock) begin
    s0_data <= next_data;
    s0_tag <= next_tag;
    s0_sum <= next_sum;
    s0_minimum <= next_minimum;
    s0_maximum <= next_maximum;
    s0_segment_start <= next_segment_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (s0_free) begin
      s0_valid <= s0_load;
    end
  end

  fbc_issue_control u_issue_control (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(s0_valid),
    .beat_kind(s0_tag[1:0]),
    .word_taken(word_taken),
    .issue(issue)
  );

  assign issue_data = s0_data;
  assign issue_tag = s0_tag;
  assign issue_sum = s0_sum;
  assign issue_minimum = s0_minimum;
  assign issue_maximum = s0_maximum;

  // beats waiting for S1
  always_comb begin
    next_waiting = waiting;
    if (accept & ~issue) begin
      next_waiting = waiting + 7'd1;
    end else if (issue & ~accept) begin
      next_waiting = waiting - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      space <= 1'b1;
    end else begin
      waiting <= next_waiting;
      space <= next_waiting < 7'(FIFO_DEPTH);
    end
  end

  assign in_ready = rst_n & space;

  // segment tile counts. Counts change only when S0 issues, so the beat
  // entering S0 finds its segment start in the counts after this edge.
  assign frame_start = (s0_tag[1:0] == 2'd0) & s0_tag[TAG_SOF];
  assign next_frame_start = (next_tag[1:0] == 2'd0) & next_tag[TAG_SOF];

  always_comb begin
    next_tile_count = tile_count;
    if (issue & frame_start) begin
      next_tile_count = '0;
      next_tile_count[0] = 4'd1;
    end else if (issue) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        if (s0_tag[1:0] == 2'(c)) begin
          next_tile_count[c] = tile_count[c] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    case (next_tag[1:0])
      2'd0: count_zero = next_tile_count[0] == '0;
      2'd1: count_zero = next_tile_count[1] == '0;
      2'd2: count_zero = next_tile_count[2] == '0;
      default: count_zero = 1'b0;
    endcase
  end

  assign next_segment_start = next_frame_start | count_zero;
  assign issue_segment_start = s0_segment_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count <= '0;
    end else begin
      tile_count <= next_tile_count;
    end
  end

  // lane control register
  if (TWO_LEVEL) begin : g_lane_control
    logic two_level_enable;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        two_level_enable <= 1'b0;
      end else if (issue & (s0_tag[1:0] == KIND_CONFIG) & (s0_data[7:0] == REG_LANE_CTRL)) begin
        two_level_enable <= s0_data[32];
      end
    end

    assign issue_two_level_enable = two_level_enable;
  end else begin : g_no_lane_control
    assign issue_two_level_enable = 1'b0;
  end

endmodule
