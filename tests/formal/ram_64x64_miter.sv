module ram_64x64_miter (
  input logic        clk,
  input logic        scan_en,
  input logic        write_enable,
  input logic [5:0]  write_address,
  input logic [63:0] write_data,
  input logic        read_enable,
  input logic [5:0]  read_address
);

  logic [63:0] released_read_data;
  logic [63:0] gated_read_data;
  logic        contents_equal;
  logic        first = 1'b1;

  fbc_ram_64x64_1r1w_released u_released (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(released_read_data)
  );

  fbc_ram_64x64_1r1w u_gated (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(gated_read_data)
  );

  always_comb begin
    contents_equal = 1'b1;
    for (int word = 0; word < 64; word++) begin
      if (u_released.u_ram.memory[word] != u_gated.u_ram.memory[word]) begin
        contents_equal = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // both memories power up with the same unknown contents and read word
  always_comb begin
    if (first) begin
      assume (contents_equal);
      assume (released_read_data == gated_read_data);
    end
  end

  always_comb begin
    assert (contents_equal);
    assert (released_read_data == gated_read_data);
  end

endmodule
