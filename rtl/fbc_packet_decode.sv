module fbc_packet_decode
  import fbc_pkg::*;
(
  input  logic                                                       clk,
  input  logic [LANES-1:0]                                           rst_n,
  input  logic [LANES-1:0]                                           ready_rst_n,
  input  logic                                                       scan_en,

  input  logic [LANES-1:0]                                           cw_valid,
  output logic [LANES-1:0]                                           cw_ready,
  input  logic [LANES-1:0][WORD_BITS-1:0]                            cw_data,
  input  logic [LANES-1:0][TAG_BITS-1:0]                             cw_tag,

  input  logic [LANES-1:0]                                           lane_idle,

  output logic [LANES-1:0]                                           tile_valid,
  input  logic [LANES-1:0]                                           tile_ready,
  output logic [LANES-1:0][WORD_BITS-1:0]                            tile_word,
  output logic [LANES-1:0][TAG_BITS-1:0]                             tile_tag,
  output logic [LANES-1:0]                                           frame_start,

  output logic [LANES-1:0][COMPONENTS-1:0][SEGMENT_ADDRESS_BITS-1:0] frame_base,
  output logic [LANES-1:0][LINE_PITCH_BITS-1:0]                      line_pitch,
  output logic [LANES-1:0][FRAME_SEGMENT_COUNT_BITS-1:0]             frame_segments,
  output logic [LANES-1:0]                                           rotation_error
);

  localparam int BASE_LOW_BITS = WORD_BITS - 6;
  localparam int BASE_HIGH_BITS = SEGMENT_ADDRESS_BITS - BASE_LOW_BITS;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic                                reset_n;
    logic                                start_tag;
    logic                                intake_ready;
    logic                                accept;
    logic                                accept_tile;
    logic                                head_valid;
    logic                                head_ready;
    logic [WORD_BITS-1:0]                head_word;
    logic [TAG_BITS-1:0]                 head_tag;
    logic                                head_config;
    logic                                head_start;
    logic                                head_open;
    logic                                drained;
    logic                                config_take;
    logic                                start_take;
    logic [1:0]                          expected;
    logic [1:0]                          word_index;
    logic [7:0]                          register_address;
    logic                                second_write;
    logic [7:0]                          write_address;
    logic                                write_valid;
    logic [LINE_PITCH_BITS-1:0]          staged_pitch;
    logic [FRAME_SEGMENT_COUNT_BITS-1:0] staged_segments;

    assign reset_n = rst_n[k];

    // cw_ready comes from two flops, so it has no path from the lane's outputs
    assign cw_ready[k] = ready_rst_n[k] & intake_ready;
    assign accept = cw_valid[k] & cw_ready[k];
    assign start_tag = cw_tag[k][1:0] == 2'd0 && cw_tag[k][TAG_SOF];
    assign accept_tile = accept && cw_tag[k][1:0] != KIND_CONFIG;

    fbc_register_slice #(
      .WIDTH(TAG_BITS + WORD_BITS)
    ) u_intake (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .in_valid(accept),
      .in_ready(intake_ready),
      .in_data({cw_tag[k], cw_data[k]}),
      .out_valid(head_valid),
      .out_ready(head_ready),
      .out_data({head_tag, head_word})
    );

    // rotation check
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        expected <= 2'd0;
        rotation_error[k] <= 1'b0;
      end else begin
        rotation_error[k] <= accept_tile && cw_tag[k][1:0] != expected && !start_tag;
        if (accept_tile) begin
          expected <= cw_tag[k][1:0] == 2'd2 ? 2'd0 : cw_tag[k][1:0] + 2'd1;
        end
      end
    end

    // a frame start waits at the head of the intake, and the lane's words queue up behind it
    assign head_config = head_tag[1:0] == KIND_CONFIG;
    assign head_start = head_tag[1:0] == 2'd0 && head_tag[TAG_SOF];
    assign head_open = ~head_start | drained;
    assign tile_valid[k] = head_valid & ~head_config & head_open;
    assign tile_word[k] = head_word;
    assign tile_tag[k] = head_tag;
    assign head_ready = head_config | (tile_ready[k] & head_open);
    assign config_take = head_valid & head_config;
    assign start_take = tile_valid[k] & tile_ready[k] & head_start;

    // Quarter writes, completions and their count all follow a taken tile, so a lane that was idle
    // with no tile taken is still idle a cycle later, and the registered condition is exact.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        drained <= 1'b0;
      end else begin
        drained <= lane_idle[k] & ~(tile_valid[k] & tile_ready[k]);
      end
    end

    // the frame start takes effect a cycle after its tile, before any later word can be staged
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        frame_start[k] <= 1'b0;
      end else begin
        frame_start[k] <= start_take;
      end
    end

    // configuration words: address, value for A, value for A + 1
    assign write_address = word_index == 2'd1 ? register_address : register_address + 8'd1;
    assign write_valid = config_take && (word_index == 2'd1 || (word_index == 2'd2 && second_write && register_address != 8'hFF));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        word_index <= 2'd0;
      end else if (config_take) begin
        word_index <= word_index == 2'd2 ? 2'd0 : word_index + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (config_take && word_index == 2'd0) begin
        register_address <= head_word[7:0];
        second_write <= head_word[8];
      end
    end

    // staged registers, reset through the gated clock
    fbc_stage_register #(
      .WIDTH(LINE_PITCH_BITS)
    ) u_staged_pitch (
      .clk(clk),
      .scan_en(scan_en),
      .enable(!reset_n || (write_valid && write_address == REG_LINE_PITCH)),
      .d(head_word[WORD_BITS-1:6] & {LINE_PITCH_BITS{reset_n}}),
      .q(staged_pitch)
    );

    fbc_stage_register #(
      .WIDTH(FRAME_SEGMENT_COUNT_BITS)
    ) u_staged_segments (
      .clk(clk),
      .scan_en(scan_en),
      .enable(!reset_n || (write_valid && write_address == REG_FRAME_SEGMENTS)),
      .d(head_word[FRAME_SEGMENT_COUNT_BITS-1:0] & {FRAME_SEGMENT_COUNT_BITS{reset_n}}),
      .q(staged_segments)
    );

    for (genvar c = 0; c < COMPONENTS; c++) begin : g_base
      fbc_stage_register #(
        .WIDTH(BASE_LOW_BITS)
      ) u_low (
        .clk(clk),
        .scan_en(scan_en),
        .enable(!reset_n || (write_valid && write_address == REG_BASE0_LO + 8'(2 * c))),
        .d(head_word[WORD_BITS-1:6] & {BASE_LOW_BITS{reset_n}}),
        .q(frame_base[k][c][BASE_LOW_BITS-1:0])
      );

      fbc_stage_register #(
        .WIDTH(BASE_HIGH_BITS)
      ) u_high (
        .clk(clk),
        .scan_en(scan_en),
        .enable(!reset_n || (write_valid && write_address == REG_BASE0_HI + 8'(2 * c))),
        .d(head_word[BASE_HIGH_BITS-1:0] & {BASE_HIGH_BITS{reset_n}}),
        .q(frame_base[k][c][SEGMENT_ADDRESS_BITS-1:BASE_LOW_BITS])
      );
    end

    // active registers, committed as the frame start is taken
    fbc_stage_register #(
      .WIDTH(LINE_PITCH_BITS)
    ) u_active_pitch (
      .clk(clk),
      .scan_en(scan_en),
      .enable(!reset_n || frame_start[k]),
      .d(staged_pitch & {LINE_PITCH_BITS{reset_n}}),
      .q(line_pitch[k])
    );

    fbc_stage_register #(
      .WIDTH(FRAME_SEGMENT_COUNT_BITS)
    ) u_active_segments (
      .clk(clk),
      .scan_en(scan_en),
      .enable(!reset_n || frame_start[k]),
      .d(staged_segments & {FRAME_SEGMENT_COUNT_BITS{reset_n}}),
      .q(frame_segments[k])
    );
  end

endmodule
