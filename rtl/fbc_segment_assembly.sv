module fbc_segment_assembly
  import fbc_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(SLOTS_PER_LANE),
  parameter int QUARTER_BITS = 4 * WORD_BITS,
  parameter int ENTRY_BITS = 2 * AXI_ID_BITS + SLOT_BITS + 1
) (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,

  input  logic [LANES-1:0]                                   tile_valid,
  output logic [LANES-1:0]                                   tile_ready,
  input  logic [LANES-1:0][WORD_BITS-1:0]                    tile_word,
  input  logic [LANES-1:0][TAG_BITS-1:0]                     tile_tag,

  output logic [LANES-1:0][COMPONENTS-1:0]                   quarter_request,
  output logic [LANES-1:0][COMPONENTS-1:0][1:0]              quarter_index,
  output logic [LANES-1:0][COMPONENTS-1:0][SLOT_BITS-1:0]    quarter_slot,
  output logic [LANES-1:0][COMPONENTS-1:0]                   quarter_line_start,
  output logic [LANES-1:0][COMPONENTS-1:0][1:0][QUARTER_BITS-1:0] quarter_data,
  input  logic [LANES-1:0][COMPONENTS-1:0]                   quarter_grant,

  input  logic                                               completed_valid,
  input  logic [ENTRY_BITS-1:0]                              completed_entry,

  output logic                                               segment_valid,
  input  logic                                               segment_ready,
  output logic [ENTRY_BITS-1:0]                              segment_entry,

  input  logic                                               release_valid,
  input  logic [AXI_ID_BITS-1:0]                             release_lane,
  input  logic [SLOT_BITS-1:0]                               release_slot,

  input  logic [LANES-1:0]                                   segment_answered,
  input  logic [LANES-1:0]                                   buffer_busy,
  output logic [LANES-1:0]                                   lane_idle,
  output logic [LANES-1:0]                                   drop_error
);

  localparam int FLIGHT_BITS = $clog2(SLOTS_PER_LANE + MAX_OUTSTANDING + 1);

  logic [AXI_ID_BITS-1:0] completed_lane;

  assign completed_lane = completed_entry[ENTRY_BITS-1 -: AXI_ID_BITS];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [1:0]                      component;
    logic                            frame_start;
    logic                            line_start;
    logic                            started;
    logic                            active;
    logic [COMPONENTS-1:0]           selected;
    logic [COMPONENTS-1:0][3:0]      tile_count;
    logic [COMPONENTS-1:0][SLOT_BITS-1:0] segment_slot;
    logic [COMPONENTS-1:0]           segment_line_start;
    logic [COMPONENTS-1:0]           open;
    logic [COMPONENTS-1:0]           line_pending;
    logic [COMPONENTS-1:0]           first_segment;
    logic [3:0]                      count_now;
    logic                            pending_now;
    logic                            need_slot;
    logic                            stall;
    logic                            take;
    logic                            spare_valid;
    logic [SLOT_BITS-1:0]            spare_slot;
    logic [SLOTS_PER_LANE-1:0]       release_mask;
    logic [FLIGHT_BITS-1:0]          in_flight;

    // the start-of-frame tile opens new segments of all three components
    assign component = tile_tag[k][1:0];
    assign frame_start = component == 2'd0 && tile_tag[k][TAG_SOF];
    assign line_start = component == 2'd0 && tile_tag[k][TAG_SOL];
    assign active = started | frame_start;

    always_comb begin
      count_now = '0;
      pending_now = 1'b0;
      for (int c = 0; c < COMPONENTS; c++) begin
        selected[c] = component == 2'(c);
        if (selected[c]) begin
          count_now = tile_count[c];
          pending_now = quarter_request[k][c];
        end
      end
      if (frame_start) begin
        count_now = '0;
      end
    end

    // word 0 has a register per bank, so only word 1 of the next quarter waits for the write
    assign need_slot = count_now == 4'd0;
    assign stall = active & ((need_slot & ~spare_valid) | (count_now[1:0] != 2'd0 & pending_now));
    assign tile_ready[k] = ~stall;
    assign take = tile_valid[k] & ~stall & active;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        started <= 1'b0;
      end else if (take & frame_start) begin
        started <= 1'b1;
      end
    end

    for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
      logic write_tile;
      logic close_quarter;

      assign write_tile = take & selected[c];
      assign close_quarter = write_tile && count_now[1:0] == 2'd3;
      assign open[c] = tile_count[c] != 4'd0;

      // A waiting quarter is the one before the count, because the next quarter's second tile waits
      // for its write and a frame start waits until no quarter of the lane is left.
      assign quarter_index[k][c] = tile_count[c][3:2] - 2'd1;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          tile_count[c] <= 4'd0;
          quarter_request[k][c] <= 1'b0;
          line_pending[c] <= 1'b0;
          first_segment[c] <= 1'b0;
        end else begin
          if (write_tile) begin
            tile_count[c] <= count_now + 4'd1;
          end else if (take & frame_start) begin
            tile_count[c] <= 4'd0;
          end

          if (quarter_grant[k][c]) begin
            quarter_request[k][c] <= 1'b0;
          end else if (close_quarter) begin
            quarter_request[k][c] <= 1'b1;
          end

          if (take & frame_start) begin
            line_pending[c] <= c != 0 && line_start;
          end else if (write_tile & need_slot) begin
            line_pending[c] <= 1'b0;
          end else if (take & line_start) begin
            line_pending[c] <= 1'b1;
          end

          if (take & frame_start) begin
            first_segment[c] <= c != 0;
          end else if (write_tile & need_slot) begin
            first_segment[c] <= 1'b0;
          end
        end
      end

      // the first segment of a frame stays on the frame's first row
      always_ff @(posedge clk) begin
        if (write_tile & need_slot) begin
          segment_slot[c] <= spare_slot;
          segment_line_start[c] <= (line_pending[c] | line_start) & ~first_segment[c] & ~frame_start;
        end
        if (close_quarter) begin
          quarter_slot[k][c] <= segment_slot[c];
          quarter_line_start[k][c] <= segment_line_start[c];
        end
      end

      for (genvar b = 0; b < 2; b++) begin : g_first_word
        fbc_stage_register #(
          .WIDTH(WORD_BITS)
        ) u_word (
          .clk(clk),
          .scan_en(scan_en),
          .enable(write_tile && count_now[1:0] == 2'd0 && count_now[2] == 1'(b)),
          .d(tile_word[k]),
          .q(quarter_data[k][c][b][WORD_BITS-1:0])
        );
      end

      for (genvar p = 1; p < 4; p++) begin : g_word
        fbc_stage_register #(
          .WIDTH(WORD_BITS)
        ) u_word (
          .clk(clk),
          .scan_en(scan_en),
          .enable(write_tile && count_now[1:0] == 2'(p)),
          .d(tile_word[k]),
          .q(quarter_data[k][c][0][p*WORD_BITS +: WORD_BITS])
        );
      end

      assign quarter_data[k][c][1][QUARTER_BITS-1:WORD_BITS] = quarter_data[k][c][0][QUARTER_BITS-1:WORD_BITS];
    end

    // open segments dropped at a frame start give their slots back at once
    assign drop_error[k] = take & frame_start & |open;

    always_comb begin
      release_mask = '0;
      if (release_valid && release_lane == AXI_ID_BITS'(k)) begin
        release_mask[release_slot] = 1'b1;
      end
      for (int c = 0; c < COMPONENTS; c++) begin
        if (take & frame_start & open[c]) begin
          release_mask[segment_slot[c]] = 1'b1;
        end
      end
    end

    fbc_free_list #(
      .SLOTS(SLOTS_PER_LANE)
    ) u_free_list (
      .clk(clk),
      .rst_n(rst_n),
      .take(take & need_slot),
      .release_mask(release_mask),
      .spare_valid(spare_valid),
      .spare_slot(spare_slot)
    );

    // completed segments not yet answered on the B channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight <= '0;
      end else begin
        in_flight <= in_flight + FLIGHT_BITS'(completed_valid && completed_lane == AXI_ID_BITS'(k)) - FLIGHT_BITS'(segment_answered[k]);
      end
    end

    assign lane_idle[k] = ~|quarter_request[k] && in_flight == '0 && !buffer_busy[k];
  end

  fbc_write_queue #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(LANES * SLOTS_PER_LANE)
  ) u_write_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push_valid(completed_valid),
    .push_data(completed_entry),
    .out_valid(segment_valid),
    .out_ready(segment_ready),
    .out_data(segment_entry)
  );

endmodule
