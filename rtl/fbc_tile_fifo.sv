module fbc_tile_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [95:0] write_data,
  input  logic [3:0]  write_tag,

  input  logic        take,
  output logic        empty,
  output logic        head_valid,
  output logic [95:0] head_data,
  output logic [3:0]  head_tag
);

  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [6:0]  stored;
  logic [6:0]  stored_after_read;
  logic        stored_any;
  logic        memory_write;
  logic        read;
  logic        fetched_valid;
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;
  logic        head_bypass;
  logic        head_from_memory;
  logic        head_load;
  logic        head_clock;

  // A beat reaches S0 through the memory's read register and the head
  // register beside the memory pins, which keeps the slow read out of the
  // stats in front of S0. Each refills at the edge after it empties, which is
  // enough for a beat every two cycles.
  assign stored_any = stored != '0;
  assign read = stored_any & ~fetched_valid;
  assign empty = ~head_valid & ~fetched_valid & ~stored_any;

  assign head_bypass = write & empty;
  assign head_from_memory = fetched_valid & ~head_valid;
  assign head_load = head_bypass | head_from_memory;
  assign memory_write = write & ~head_bypass;

  // write arrives late, so it only selects between the two counts
  assign stored_after_read = read ? stored - 7'd1 : stored;

  // A write comes from the input register, which counts against the same 64
  // waiting beats, so fewer than 64 are stored and a read never meets the
  // address written at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      fetched_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (memory_write) begin
        write_address <= write_address + 6'd1;
        stored <= stored_after_read + 7'd1;
      end else begin
        stored <= stored_after_read;
      end

      if (read) begin
        read_address <= read_address + 6'd1;
      end

      if (read) begin
        fetched_valid <= 1'b1;
      end else if (head_from_memory) begin
        fetched_valid <= 1'b0;
      end

      if (head_load) begin
        head_valid <= 1'b1;
      end else if (take) begin
        head_valid <= 1'b0;
      end
    end
  end

  // data and tag side by side in two memories
  fbc_ram_64x64_1r1w u_low_ram (
    .clk(clk),
    .write_enable(memory_write),
    .write_address(write_address),
    .write_data(write_data[63:0]),
    .read_enable(read),
    .read_address(read_address),
    .read_data(low_read_data)
  );

  fbc_ram_64x64_1r1w u_high_ram (
    .clk(clk),
    .write_enable(memory_write),
    .write_address(write_address),
    .write_data({28'd0, write_tag, write_data[95:64]}),
    .read_enable(read),
    .read_address(read_address),
    .read_data(high_read_data)
  );

  // head register
  fbc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (fetched_valid) begin
      head_data <= {high_read_data[31:0], low_read_data};
      head_tag <= high_read_data[35:32];
    end else begin
      head_data <= write_data;
      head_tag <= write_tag;
    end
  end

endmodule
