module fbc_write_queue #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 128,
  parameter int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic                        stored;
  logic                        head_open;
  logic                        bypass;
  logic                        from_storage;
  logic                        store;

  // the head register is filled first, so the storage never holds all DEPTH entries
  assign stored = write_pointer != read_pointer;
  assign head_open = ~out_valid | out_ready;
  assign bypass = head_open & ~stored & push_valid;
  assign from_storage = head_open & stored;
  assign store = push_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      out_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (head_open) begin
        out_valid <= stored | push_valid;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fbc_stage_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(store && write_pointer == POINTER_BITS'(i)),
      .d(push_data),
      .q(entries[i])
    );
  end

  fbc_stage_register #(
    .WIDTH(WIDTH)
  ) u_head (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bypass | from_storage),
    .d(stored ? entries[read_pointer] : push_data),
    .q(out_data)
  );

endmodule
