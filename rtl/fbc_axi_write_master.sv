module fbc_axi_write_master
  import fbc_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(SLOTS_PER_LANE)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                segment_valid,
  output logic                                segment_ready,
  input  logic [AXI_ID_BITS-1:0]              segment_lane,
  input  logic [SLOT_BITS-1:0]                segment_slot,
  output logic                                segment_start,

  input  logic                                address_valid,
  input  logic [SEGMENT_ADDRESS_BITS-1:0]     address,
  input  logic [AXI_ID_BITS-1:0]              address_lane,

  output logic                                read_request,
  output logic [AXI_ID_BITS-1:0]              read_lane,
  output logic [SLOT_BITS-1:0]                read_slot,
  output logic                                read_beat,
  input  logic                                read_grant,

  input  logic                                read_data_valid,
  output logic                                read_data_ready,
  input  logic [AXI_DATA_BITS-1:0]            read_data,
  input  logic                                read_data_last,

  output logic                                release_valid,
  output logic [AXI_ID_BITS-1:0]              release_lane,
  output logic [SLOT_BITS-1:0]                release_slot,

  output logic [LANES-1:0]                    segment_answered,
  output logic                                response_error,
  output logic                                unmatched_error,

  output logic                                axi_awvalid,
  input  logic                                axi_awready,
  output logic [AXI_ID_BITS-1:0]              axi_awid,
  output logic [AXI_ADDR_BITS-1:0]            axi_awaddr,
  output logic [7:0]                          axi_awlen,
  output logic [2:0]                          axi_awsize,
  output logic [1:0]                          axi_awburst,
  output logic [3:0]                          axi_awcache,
  output logic [2:0]                          axi_awprot,
  output logic                                axi_wvalid,
  input  logic                                axi_wready,
  output logic [AXI_DATA_BITS-1:0]            axi_wdata,
  output logic [AXI_DATA_BITS/8-1:0]          axi_wstrb,
  output logic                                axi_wlast,
  input  logic                                axi_bvalid,
  output logic                                axi_bready,
  input  logic [AXI_ID_BITS-1:0]              axi_bid,
  input  logic [1:0]                          axi_bresp
);

  localparam int OUTSTANDING_BITS = $clog2(MAX_OUTSTANDING + 1);

  // beats that the W path can hold: the read data register and both W slice entries
  localparam int W_CREDITS = 3;

  logic                                           reader_valid;
  logic [1:0]                                     aw_in_flight;
  logic [1:0]                                     w_in_flight;
  logic [OUTSTANDING_BITS-1:0]                    outstanding;
  logic [LANES-1:0][OUTSTANDING_BITS-1:0]         lane_outstanding;
  logic                                           aw_fire;
  logic                                           aw_sent;
  logic [AXI_ID_BITS-1:0]                         aw_sent_lane;
  logic                                           w_fire;
  logic                                           w_last;
  logic                                           b_valid;
  logic [AXI_ID_BITS-1:0]                         b_id;
  logic [1:0]                                     b_response;
  logic                                           b_matched;
  logic [SEGMENT_ADDRESS_BITS-1:0]                aw_segment;

  // one segment at a time from the write queue
  assign segment_ready = ~reader_valid && aw_in_flight < 2'd2 && outstanding < OUTSTANDING_BITS'(MAX_OUTSTANDING);
  assign segment_start = segment_valid & segment_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_valid <= 1'b0;
      read_beat <= 1'b0;
    end else if (segment_start) begin
      reader_valid <= 1'b1;
      read_beat <= 1'b0;
    end else if (read_grant) begin
      reader_valid <= ~read_beat;
      read_beat <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_start) begin
      read_lane <= segment_lane;
      read_slot <= segment_slot;
    end
  end

  assign read_request = reader_valid && w_in_flight < 2'(W_CREDITS);

  // the slot is free once its second beat is read; the next segment loads the reader a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= read_grant & read_beat;
    end
  end

  assign release_lane = read_lane;
  assign release_slot = read_slot;

  // AW
  assign aw_fire = axi_awvalid & axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_in_flight <= 2'd0;
    end else begin
      aw_in_flight <= aw_in_flight + 2'(segment_start) - 2'(aw_fire);
    end
  end

  // the AW slice never refuses, because at most two segments are between the queue and AWVALID
  fbc_register_slice #(
    .WIDTH(AXI_ID_BITS + SEGMENT_ADDRESS_BITS)
  ) u_aw_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(address_valid),
    .in_ready(),
    .in_data({address_lane, address}),
    .out_valid(axi_awvalid),
    .out_ready(axi_awready),
    .out_data({axi_awid, aw_segment})
  );

  // segments are 64-byte aligned
  assign axi_awaddr = {aw_segment, 6'd0};

  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  // W
  assign w_fire = axi_wvalid & axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_in_flight <= 2'd0;
    end else begin
      w_in_flight <= w_in_flight + 2'(read_grant) - 2'(w_fire);
    end
  end

  fbc_register_slice #(
    .WIDTH(1 + AXI_DATA_BITS)
  ) u_w_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(read_data_valid),
    .in_ready(read_data_ready),
    .in_data({read_data_last, read_data}),
    .out_valid(axi_wvalid),
    .out_ready(axi_wready),
    .out_data({w_last, axi_wdata})
  );

  // the slice's data flops take no reset, so wlast is qualified to stay known
  assign axi_wlast = w_last & axi_wvalid;

  assign axi_wstrb = '1;

  // B, always ready out of reset
  assign axi_bready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= axi_bid;
    b_response <= axi_bresp;
  end

  assign b_matched = b_valid && lane_outstanding[b_id] != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_BITS'(segment_start) - OUTSTANDING_BITS'(b_matched);
    end
  end

  // an address handshake is counted a cycle later, still ahead of any response to it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_sent <= 1'b0;
    end else begin
      aw_sent <= aw_fire;
    end
  end

  always_ff @(posedge clk) begin
    aw_sent_lane <= axi_awid;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic sent;

    assign sent = aw_sent && aw_sent_lane == AXI_ID_BITS'(k);
    assign segment_answered[k] = b_matched && b_id == AXI_ID_BITS'(k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_outstanding[k] <= '0;
      end else begin
        lane_outstanding[k] <= lane_outstanding[k] + OUTSTANDING_BITS'(sent) - OUTSTANDING_BITS'(segment_answered[k]);
      end
    end
  end

  assign response_error = b_valid && b_response != 2'b00;
  assign unmatched_error = b_valid & ~b_matched;

endmodule
