module fbc_free_list #(
  parameter int SLOTS = 32,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 take,
  input  logic [SLOTS-1:0]     release_mask,
  output logic                 spare_valid,
  output logic [SLOT_BITS-1:0] spare_slot
);

  logic [SLOTS-1:0]     free_mask;
  logic [SLOTS-1:0]     lowest_free;
  logic [SLOTS-1:0]     claimed;
  logic [SLOT_BITS-1:0] lowest_slot;
  logic                 refill;

  // lowest free slot, searched a cycle ahead of its use
  assign lowest_free = free_mask & (~free_mask + 1'b1);
  assign refill = ~spare_valid | take;
  assign claimed = refill ? lowest_free : '0;

  always_comb begin
    lowest_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      lowest_slot |= lowest_free[i] ? SLOT_BITS'(i) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask <= '1;
      spare_valid <= 1'b0;
    end else begin
      free_mask <= (free_mask & ~claimed) | release_mask;
      if (refill) begin
        spare_valid <= |free_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      spare_slot <= lowest_slot;
    end
  end

endmodule
