module fbc_top
  import fbc_pkg::*;
(
  input  logic         vclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic         q0_valid,
  output logic         q0_ready,
  input  logic [95:0]  q0_data,
  input  logic [3:0]   q0_tag,
  input  logic         q1_valid,
  output logic         q1_ready,
  input  logic [95:0]  q1_data,
  input  logic [3:0]   q1_tag,
  input  logic         q2_valid,
  output logic         q2_ready,
  input  logic [95:0]  q2_data,
  input  logic [3:0]   q2_tag,
  input  logic         q3_valid,
  output logic         q3_ready,
  input  logic [95:0]  q3_data,
  input  logic [3:0]   q3_tag,

  output logic         rt0_valid,
  output logic [95:0]  rt0_data,
  output logic [3:0]   rt0_tag,
  output logic         rt1_valid,
  output logic [95:0]  rt1_data,
  output logic [3:0]   rt1_tag,
  output logic         rt2_valid,
  output logic [95:0]  rt2_data,
  output logic [3:0]   rt2_tag,
  output logic         rt3_valid,
  output logic [95:0]  rt3_data,
  output logic [3:0]   rt3_tag,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [1:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  output logic [3:0]   sts_frame_done,
  output logic         sts_error
);

  localparam int SLOT_BITS = $clog2(SLOTS_PER_LANE);
  localparam int QUARTER_BITS = 4 * WORD_BITS;
  localparam int ENTRY_BITS = 2 * AXI_ID_BITS + SLOT_BITS + 1;

  logic [LANES-1:0]                                   ready_rst_n;
  logic [LANES-1:0]                                   decode_rst_n;
  logic                                               assembly_rst_n;
  logic                                               buffer_rst_n;
  logic                                               axi_rst_n;
  logic                                               status_rst_n;

  logic [LANES-1:0]                                   cw_valid;
  logic [LANES-1:0]                                   cw_ready;
  logic [LANES-1:0][WORD_BITS-1:0]                    cw_data;
  logic [LANES-1:0][TAG_BITS-1:0]                     cw_tag;

  logic [LANES-1:0]                                   tile_valid;
  logic [LANES-1:0]                                   tile_ready;
  logic [LANES-1:0][WORD_BITS-1:0]                    tile_word;
  logic [LANES-1:0][TAG_BITS-1:0]                     tile_tag;
  logic [LANES-1:0]                                   frame_start;
  logic [LANES-1:0][COMPONENTS-1:0][SEGMENT_ADDRESS_BITS-1:0] frame_base;
  logic [LANES-1:0][LINE_PITCH_BITS-1:0]              line_pitch;
  logic [LANES-1:0][FRAME_SEGMENT_COUNT_BITS-1:0]     frame_segments;
  logic [LANES-1:0]                                   lane_idle;
  logic [LANES-1:0]                                   rotation_error;
  logic [LANES-1:0]                                   drop_error;

  logic [LANES-1:0][COMPONENTS-1:0]                   quarter_request;
  logic [LANES-1:0][COMPONENTS-1:0][1:0]              quarter_index;
  logic [LANES-1:0][COMPONENTS-1:0][SLOT_BITS-1:0]    quarter_slot;
  logic [LANES-1:0][COMPONENTS-1:0]                   quarter_line_start;
  logic [LANES-1:0][COMPONENTS-1:0][1:0][QUARTER_BITS-1:0] quarter_data;
  logic [LANES-1:0][COMPONENTS-1:0]                   quarter_grant;
  logic                                               completed_valid;
  logic [ENTRY_BITS-1:0]                              completed_entry;
  logic [LANES-1:0]                                   buffer_busy;

  logic                                               segment_valid;
  logic                                               segment_ready;
  logic [ENTRY_BITS-1:0]                              segment_entry;
  logic                                               segment_start;
  logic [AXI_ID_BITS-1:0]                             segment_lane;
  logic [1:0]                                         segment_component;
  logic [SLOT_BITS-1:0]                               segment_slot;
  logic                                               segment_line_start;

  logic                                               address_valid;
  logic [SEGMENT_ADDRESS_BITS-1:0]                    address;
  logic [AXI_ID_BITS-1:0]                             address_lane;

  logic                                               read_request;
  logic [AXI_ID_BITS-1:0]                             read_lane;
  logic [SLOT_BITS-1:0]                               read_slot;
  logic                                               read_beat;
  logic                                               read_grant;
  logic                                               read_data_valid;
  logic                                               read_data_ready;
  logic [AXI_DATA_BITS-1:0]                           read_data;
  logic                                               read_data_last;

  logic                                               release_valid;
  logic [AXI_ID_BITS-1:0]                             release_lane;
  logic [SLOT_BITS-1:0]                               release_slot;
  logic [LANES-1:0]                                   segment_answered;
  logic                                               response_error;
  logic                                               unmatched_error;

  // Reset registers, one for each unit and one for each cw_ready, so that no reset net spans the
  // top and the lanes' ready pins have a register of their own. All of them sample rst_n, so every
  // unit enters and leaves reset at the same edges. Each lane registers rst_n itself.
  always_ff @(posedge vclk) begin
    ready_rst_n <= {LANES{rst_n}};
    decode_rst_n <= {LANES{rst_n}};
    assembly_rst_n <= rst_n;
    buffer_rst_n <= rst_n;
    axi_rst_n <= rst_n;
    status_rst_n <= rst_n;
  end

  // lanes
  fbc_lane u_lane0 (
    .vclk(vclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .in_valid(q0_valid),
    .in_ready(q0_ready),
    .in_data(q0_data),
    .in_tag(q0_tag),
    .rt_valid(rt0_valid),
    .rt_data(rt0_data),
    .rt_tag(rt0_tag),
    .cw_valid(cw_valid[0]),
    .cw_ready(cw_ready[0]),
    .cw_data(cw_data[0]),
    .cw_tag(cw_tag[0])
  );

  fbc_lane u_lane1 (
    .vclk(vclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .in_valid(q1_valid),
    .in_ready(q1_ready),
    .in_data(q1_data),
    .in_tag(q1_tag),
    .rt_valid(rt1_valid),
    .rt_data(rt1_data),
    .rt_tag(rt1_tag),
    .cw_valid(cw_valid[1]),
    .cw_ready(cw_ready[1]),
    .cw_data(cw_data[1]),
    .cw_tag(cw_tag[1])
  );

  fbc_lane u_lane2 (
    .vclk(vclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .in_valid(q2_valid),
    .in_ready(q2_ready),
    .in_data(q2_data),
    .in_tag(q2_tag),
    .rt_valid(rt2_valid),
    .rt_data(rt2_data),
    .rt_tag(rt2_tag),
    .cw_valid(cw_valid[2]),
    .cw_ready(cw_ready[2]),
    .cw_data(cw_data[2]),
    .cw_tag(cw_tag[2])
  );

  fbc_lane u_lane3 (
    .vclk(vclk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .in_valid(q3_valid),
    .in_ready(q3_ready),
    .in_data(q3_data),
    .in_tag(q3_tag),
    .rt_valid(rt3_valid),
    .rt_data(rt3_data),
    .rt_tag(rt3_tag),
    .cw_valid(cw_valid[3]),
    .cw_ready(cw_ready[3]),
    .cw_data(cw_data[3]),
    .cw_tag(cw_tag[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[23:16] = 8'd0;

  fbc_packet_decode u_packet_decode (
    .clk(vclk),
    .rst_n(decode_rst_n),
    .ready_rst_n(ready_rst_n),
    .scan_en(scan_en),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_data(cw_data),
    .cw_tag(cw_tag),
    .lane_idle(lane_idle),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_word(tile_word),
    .tile_tag(tile_tag),
    .frame_start(frame_start),
    .frame_base(frame_base),
    .line_pitch(line_pitch),
    .frame_segments(frame_segments),
    .rotation_error(rotation_error)
  );

  fbc_segment_assembly u_segment_assembly (
    .clk(vclk),
    .rst_n(assembly_rst_n),
    .scan_en(scan_en),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_word(tile_word),
    .tile_tag(tile_tag),
    .quarter_request(quarter_request),
    .quarter_index(quarter_index),
    .quarter_slot(quarter_slot),
    .quarter_line_start(quarter_line_start),
    .quarter_data(quarter_data),
    .quarter_grant(quarter_grant),
    .completed_valid(completed_valid),
    .completed_entry(completed_entry),
    .segment_valid(segment_valid),
    .segment_ready(segment_ready),
    .segment_entry(segment_entry),
    .release_valid(release_valid),
    .release_lane(release_lane),
    .release_slot(release_slot),
    .segment_answered(segment_answered),
    .buffer_busy(buffer_busy),
    .lane_idle(lane_idle),
    .drop_error(drop_error)
  );

  fbc_write_buffer u_write_buffer (
    .clk(vclk),
    .rst_n(buffer_rst_n),
    .scan_en(scan_en),
    .quarter_request(quarter_request),
    .quarter_index(quarter_index),
    .quarter_slot(quarter_slot),
    .quarter_line_start(quarter_line_start),
    .quarter_data(quarter_data),
    .quarter_grant(quarter_grant),
    .completed_valid(completed_valid),
    .completed_entry(completed_entry),
    .read_request(read_request),
    .read_lane(read_lane),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_grant(read_grant),
    .read_data_valid(read_data_valid),
    .read_data_ready(read_data_ready),
    .read_data(read_data),
    .read_data_last(read_data_last),
    .buffer_busy(buffer_busy)
  );

  // write queue entry: lane, component, slot, start of line
  assign {segment_lane, segment_component, segment_slot, segment_line_start} = segment_entry;

  fbc_address_generation u_address_generation (
    .clk(vclk),
    .rst_n(axi_rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_base(frame_base),
    .line_pitch(line_pitch),
    .start(segment_start),
    .start_lane(segment_lane),
    .start_component(segment_component),
    .start_line_start(segment_line_start),
    .address_valid(address_valid),
    .address(address),
    .address_lane(address_lane)
  );

  fbc_axi_write_master u_axi_write_master (
    .clk(vclk),
    .rst_n(axi_rst_n),
    .scan_en(scan_en),
    .segment_valid(segment_valid),
    .segment_ready(segment_ready),
    .segment_lane(segment_lane),
    .segment_slot(segment_slot),
    .segment_start(segment_start),
    .address_valid(address_valid),
    .address(address),
    .address_lane(address_lane),
    .read_request(read_request),
    .read_lane(read_lane),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_grant(read_grant),
    .read_data_valid(read_data_valid),
    .read_data_ready(read_data_ready),
    .read_data(read_data),
    .read_data_last(read_data_last),
    .release_valid(release_valid),
    .release_lane(release_lane),
    .release_slot(release_slot),
    .segment_answered(segment_answered),
    .response_error(response_error),
    .unmatched_error(unmatched_error),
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
    .axi_bresp(axi_bresp)
  );

  fbc_status u_status (
    .clk(vclk),
    .rst_n(status_rst_n),
    .frame_start(frame_start),
    .segment_answered(segment_answered),
    .frame_segments(frame_segments),
    .rotation_error(rotation_error),
    .drop_error(drop_error),
    .response_error(response_error),
    .unmatched_error(unmatched_error),
    .sts_frame_done(sts_frame_done),
    .sts_error(sts_error)
  );

endmodule
