module fbc_address_generation
  import fbc_pkg::*;
(
  input  logic                                                       clk,
  input  logic                                                       rst_n,
  input  logic                                                       scan_en,

  input  logic [LANES-1:0]                                           frame_start,
  input  logic [LANES-1:0][COMPONENTS-1:0][SEGMENT_ADDRESS_BITS-1:0] frame_base,
  input  logic [LANES-1:0][LINE_PITCH_BITS-1:0]                      line_pitch,

  input  logic                                                       start,
  input  logic [AXI_ID_BITS-1:0]                                     start_lane,
  input  logic [1:0]                                                 start_component,
  input  logic                                                       start_line_start,

  output logic                                                       address_valid,
  output logic [SEGMENT_ADDRESS_BITS-1:0]                            address,
  output logic [AXI_ID_BITS-1:0]                                     address_lane
);

  logic [LANES-1:0][COMPONENTS-1:0][SEGMENT_ADDRESS_BITS-1:0] row_start;
  logic [LANES-1:0][COMPONENTS-1:0][SEGMENT_ADDRESS_BITS-1:0] next_segment;
  logic [SEGMENT_ADDRESS_BITS-1:0]                            row_now;
  logic [SEGMENT_ADDRESS_BITS-1:0]                            next_now;
  logic [LINE_PITCH_BITS-1:0]                                 pitch_now;
  logic [1:0]                                                 issue_component;
  logic                                                       issue_line_start;
  logic [SEGMENT_ADDRESS_BITS-1:0]                            following_address;

  // plane lookup for the segment leaving the queue
  always_comb begin
    row_now = '0;
    next_now = '0;
    pitch_now = '0;
    for (int k = 0; k < LANES; k++) begin
      if (start_lane == AXI_ID_BITS'(k)) begin
        pitch_now = line_pitch[k];
        for (int c = 0; c < COMPONENTS; c++) begin
          if (start_component == 2'(c)) begin
            row_now = row_start[k][c];
            next_now = next_segment[k][c];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address_lane <= start_lane;
      issue_component <= start_component;
      issue_line_start <= start_line_start;
    end
  end

  // a segment after a line start goes one pitch below the row before
  fbc_stage_register #(
    .WIDTH(SEGMENT_ADDRESS_BITS)
  ) u_address (
    .clk(clk),
    .scan_en(scan_en),
    .enable(start),
    .d(start_line_start ? row_now + SEGMENT_ADDRESS_BITS'(pitch_now) : next_now),
    .q(address)
  );

  assign following_address = address + 1'b1;

  // plane registers, stepped as the address leaves
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
      logic step;

      assign step = address_valid && address_lane == AXI_ID_BITS'(k) && issue_component == 2'(c);

      fbc_stage_register #(
        .WIDTH(SEGMENT_ADDRESS_BITS)
      ) u_next (
        .clk(clk),
        .scan_en(scan_en),
        .enable(frame_start[k] | step),
        .d(frame_start[k] ? frame_base[k][c] : following_address),
        .q(next_segment[k][c])
      );

      fbc_stage_register #(
        .WIDTH(SEGMENT_ADDRESS_BITS)
      ) u_row (
        .clk(clk),
        .scan_en(scan_en),
        .enable(frame_start[k] | (step & issue_line_start)),
        .d(frame_start[k] ? frame_base[k][c] : address),
        .q(row_start[k][c])
      );
    end
  end

endmodule
