module fbc_write_buffer
  import fbc_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(SLOTS_PER_LANE),
  parameter int QUARTER_BITS = 4 * WORD_BITS,
  parameter int ENTRY_BITS = 2 * AXI_ID_BITS + SLOT_BITS + 1
) (
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,

  input  logic [LANES-1:0][COMPONENTS-1:0]                   quarter_request,
  input  logic [LANES-1:0][COMPONENTS-1:0][1:0]              quarter_index,
  input  logic [LANES-1:0][COMPONENTS-1:0][SLOT_BITS-1:0]    quarter_slot,
  input  logic [LANES-1:0][COMPONENTS-1:0]                   quarter_line_start,
  input  logic [LANES-1:0][COMPONENTS-1:0][1:0][QUARTER_BITS-1:0] quarter_data,
  output logic [LANES-1:0][COMPONENTS-1:0]                   quarter_grant,

  output logic                                               completed_valid,
  output logic [ENTRY_BITS-1:0]                              completed_entry,

  input  logic                                               read_request,
  input  logic [AXI_ID_BITS-1:0]                             read_lane,
  input  logic [SLOT_BITS-1:0]                               read_slot,
  input  logic                                               read_beat,
  output logic                                               read_grant,

  output logic                                               read_data_valid,
  input  logic                                               read_data_ready,
  output logic [2*QUARTER_BITS-1:0]                          read_data,
  output logic                                               read_data_last,

  output logic [LANES-1:0]                                   buffer_busy
);

  localparam int SOURCES = LANES * COMPONENTS;
  localparam int ADDRESS_BITS = AXI_ID_BITS + SLOT_BITS + 1;

  // a quarter write can wait 16 cycles before it holds its lane back, so a read yields to writes for at most 6
  localparam int READ_PATIENCE = 6;
  localparam int READ_WAIT_BITS = $clog2(READ_PATIENCE + 1);

  logic [SOURCES-1:0]                   source_request;
  logic [SOURCES-1:0][1:0]              source_index;
  logic [SOURCES-1:0][SLOT_BITS-1:0]    source_slot;
  logic [SOURCES-1:0]                   source_line_start;
  logic [SOURCES-1:0][1:0][QUARTER_BITS-1:0] source_data;

  logic [1:0][SOURCES-1:0]              bank_request;
  logic [1:0][SOURCES-1:0]              bank_pick;
  logic [1:0][SOURCES-1:0]              priority_mask;
  logic [1:0]                           bank_write;
  logic [1:0][ADDRESS_BITS-1:0]         pick_address;
  logic [ENTRY_BITS-1:0]                pick_entry;
  logic                                 pick_closes;
  logic                                 read_win;
  logic [READ_WAIT_BITS-1:0]            read_wait;

  logic [1:0]                           command_enable;
  logic [1:0]                           command_write;
  logic [1:0][ADDRESS_BITS-1:0]         command_address;
  logic [1:0][SOURCES-1:0]              command_select;
  logic [1:0][QUARTER_BITS-1:0]         write_data;
  logic [1:0][QUARTER_BITS-1:0]         ram_data;
  logic                                 command_read;
  logic                                 command_last;
  logic                                 ram_valid;
  logic                                 ram_last;

  assign source_request = quarter_request;
  assign source_index = quarter_index;
  assign source_slot = quarter_slot;
  assign source_line_start = quarter_line_start;
  assign source_data = quarter_data;

  // a read takes both banks
  assign read_win = read_request && (read_wait == READ_WAIT_BITS'(READ_PATIENCE) || !(|bank_request[0] || |bank_request[1]));
  assign read_grant = read_win;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else if (read_win || !read_request) begin
      read_wait <= '0;
    end else begin
      read_wait <= read_wait + 1'b1;
    end
  end

  // quarters 0 and 2 in bank 0, quarters 1 and 3 in bank 1, round robin over the accumulators
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [SOURCES-1:0] masked;
    logic [SOURCES-1:0] candidates;

    for (genvar i = 0; i < SOURCES; i++) begin : g_source
      assign bank_request[b][i] = source_request[i] && source_index[i][0] == 1'(b);
    end

    assign masked = bank_request[b] & priority_mask[b];
    assign candidates = |masked ? masked : bank_request[b];
    assign bank_pick[b] = candidates & (~candidates + 1'b1);
    assign bank_write[b] = |bank_request[b] & ~read_win;

    always_comb begin
      pick_address[b] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        pick_address[b] |= bank_pick[b][i] ? {AXI_ID_BITS'(i / COMPONENTS), source_slot[i], source_index[i][1]} : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask[b] <= '1;
      end else if (bank_write[b]) begin
        priority_mask[b] <= ~(bank_pick[b] | (bank_pick[b] - 1'b1));
      end
    end

    // command register at the macro pins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_enable[b] <= 1'b0;
        command_write[b] <= 1'b0;
      end else begin
        command_enable[b] <= bank_write[b] | read_win;
        command_write[b] <= bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      command_address[b] <= read_win ? {read_lane, read_slot, read_beat} : pick_address[b];
      command_select[b] <= bank_write[b] ? bank_pick[b] : '0;
    end

    always_comb begin
      write_data[b] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        write_data[b] |= command_select[b][i] ? source_data[i][b] : '0;
      end
    end
  end

  assign quarter_grant = (bank_write[0] ? bank_pick[0] : '0) | (bank_write[1] ? bank_pick[1] : '0);

  fbc_ram_256x128 u_ram0 (
    .clk(clk),
    .enable(command_enable[0]),
    .write_enable(command_write[0]),
    .address(command_address[0]),
    .write_data(write_data[0]),
    .read_data(ram_data[0])
  );

  fbc_ram_256x128 u_ram1 (
    .clk(clk),
    .enable(command_enable[1]),
    .write_enable(command_write[1]),
    .address(command_address[1]),
    .write_data(write_data[1]),
    .read_data(ram_data[1])
  );

  for (genvar k = 0; k < LANES; k++) begin : g_busy
    assign buffer_busy[k] = (command_write[0] && command_address[0][ADDRESS_BITS-1 -: AXI_ID_BITS] == AXI_ID_BITS'(k))
                          || (command_write[1] && command_address[1][ADDRESS_BITS-1 -: AXI_ID_BITS] == AXI_ID_BITS'(k));
  end

  // a segment is complete once its quarter 3 is written in bank 1
  always_comb begin
    pick_entry = '0;
    pick_closes = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      pick_entry |= bank_pick[1][i] ? {AXI_ID_BITS'(i / COMPONENTS), 2'(i % COMPONENTS), source_slot[i], source_line_start[i]} : '0;
      pick_closes |= bank_pick[1][i] && source_index[i] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed_valid <= 1'b0;
    end else begin
      completed_valid <= bank_write[1] & pick_closes;
    end
  end

  always_ff @(posedge clk) begin
    completed_entry <= pick_entry;
  end

  // beat read: command, macro, then the register at the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_read <= 1'b0;
      ram_valid <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      command_read <= read_win;
      ram_valid <= command_read;
      if (ram_valid) begin
        read_data_valid <= 1'b1;
      end else if (read_data_ready) begin
        read_data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    command_last <= read_beat;
    ram_last <= command_last;
    if (ram_valid) begin
      read_data_last <= ram_last;
    end
  end

  fbc_stage_register #(
    .WIDTH(2 * QUARTER_BITS)
  ) u_read_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_valid),
    .d({ram_data[1], ram_data[0]}),
    .q(read_data)
  );

endmodule
