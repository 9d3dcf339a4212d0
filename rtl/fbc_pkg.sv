package fbc_pkg;

  // candidate coders per lane, set from trial synthesis
  parameter int CANDIDATES = 3;

  // tiles and beats
  localparam int SAMPLE_BITS = 12;
  localparam int TILE_SAMPLES = 8;
  localparam int TILE_BITS = SAMPLE_BITS * TILE_SAMPLES;
  localparam int TAG_BITS = 4;
  localparam int WORD_BITS = 32;
  localparam int COMPONENTS = 3;
  localparam int TILES_PER_SEGMENT = 16;

  // tag fields
  localparam int TAG_SOF = 2;
  localparam int TAG_SOL = 3;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  // pattern codebooks, groups A, B and C
  localparam logic [3:0] CODEBOOKS [3][8] = '{
    '{4'b0000, 4'b1111, 4'b1110, 4'b0111, 4'b0011, 4'b1100, 4'b0001, 4'b1000},
    '{4'b0000, 4'b1111, 4'b1110, 4'b0111, 4'b1010, 4'b1001, 4'b0110, 4'b0101},
    '{4'b0000, 4'b1111, 4'b1110, 4'b0111, 4'b1101, 4'b1011, 4'b0010, 4'b0100}
  };

  // coded word modes
  localparam logic [1:0] MODE_PREDICT = 2'd0;
  localparam logic [1:0] MODE_WINDOW = 2'd1;
  localparam logic [1:0] MODE_DIRECT = 2'd2;
  localparam logic [1:0] MODE_TWO_LEVEL = 2'd3;

  // configuration registers
  localparam logic [7:0] REG_LANE_CTRL = 8'h00;
  localparam logic [7:0] REG_LINE_PITCH = 8'h02;
  localparam logic [7:0] REG_FRAME_SEGMENTS = 8'h03;
  localparam logic [7:0] REG_BASE0_LO = 8'h04;
  localparam logic [7:0] REG_BASE0_HI = 8'h05;
  localparam logic [7:0] REG_BASE1_LO = 8'h06;
  localparam logic [7:0] REG_BASE1_HI = 8'h07;
  localparam logic [7:0] REG_BASE2_LO = 8'h08;
  localparam logic [7:0] REG_BASE2_HI = 8'h09;

  // lane buffering
  localparam int FIFO_DEPTH = 64;
  localparam int CW_QUEUE_DEPTH = 8;

  // top buffering and AXI
  localparam int LANES = 4;
  localparam int SLOTS_PER_LANE = 32;
  localparam int MAX_OUTSTANDING = 16;
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_ID_BITS = 2;

  // plane addresses and counts, in 64-byte segments
  localparam int SEGMENT_ADDRESS_BITS = AXI_ADDR_BITS - 6;
  localparam int LINE_PITCH_BITS = WORD_BITS - 6;
  localparam int FRAME_SEGMENT_COUNT_BITS = 20;

`ifdef FBC_TWO_LEVEL
  localparam bit TWO_LEVEL = 1'b1;
`else
  localparam bit TWO_LEVEL = 1'b0;
`endif

endpackage
