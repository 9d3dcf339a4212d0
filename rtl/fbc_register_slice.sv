module fbc_register_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_open;
  logic             out_load;
  logic             skid_load;

  assign in_ready = ~skid_valid;
  assign in_fire = in_valid & ~skid_valid;
  assign out_open = ~out_valid | out_ready;
  assign out_load = out_open & (skid_valid | in_fire);
  assign skid_load = in_fire & ~out_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_open) begin
      out_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  fbc_stage_register #(
    .WIDTH(WIDTH)
  ) u_out (
    .clk(clk),
    .scan_en(scan_en),
    .enable(out_load),
    .d(skid_valid ? skid_data : in_data),
    .q(out_data)
  );

  fbc_stage_register #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .scan_en(scan_en),
    .enable(skid_load),
    .d(in_data),
    .q(skid_data)
  );

endmodule
