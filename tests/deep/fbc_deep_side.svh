// signals named as the top's ports, so that an instance connects by .*, and their environment;
// the including scope sets SIDE_NAME

wire          scan_en = 1'b0;
wire  [23:0]  scan_in = '0;
wire  [23:0]  scan_out;

logic [3:0]         q_valid;
logic [3:0][95:0]   q_data;
logic [3:0][3:0]    q_tag;
wire                q0_valid = q_valid[0];
wire                q1_valid = q_valid[1];
wire                q2_valid = q_valid[2];
wire                q3_valid = q_valid[3];
wire  [95:0]        q0_data = q_data[0];
wire  [95:0]        q1_data = q_data[1];
wire  [95:0]        q2_data = q_data[2];
wire  [95:0]        q3_data = q_data[3];
wire  [3:0]         q0_tag = q_tag[0];
wire  [3:0]         q1_tag = q_tag[1];
wire  [3:0]         q2_tag = q_tag[2];
wire  [3:0]         q3_tag = q_tag[3];
logic               q0_ready;
logic               q1_ready;
logic               q2_ready;
logic               q3_ready;

logic               rt0_valid;
logic               rt1_valid;
logic               rt2_valid;
logic               rt3_valid;
logic [95:0]        rt0_data;
logic [95:0]        rt1_data;
logic [95:0]        rt2_data;
logic [95:0]        rt3_data;
logic [3:0]         rt0_tag;
logic [3:0]         rt1_tag;
logic [3:0]         rt2_tag;
logic [3:0]         rt3_tag;

logic               axi_awvalid;
logic               axi_awready;
logic [1:0]         axi_awid;
logic [39:0]        axi_awaddr;
logic [7:0]         axi_awlen;
logic [2:0]         axi_awsize;
logic [1:0]         axi_awburst;
logic [3:0]         axi_awcache;
logic [2:0]         axi_awprot;
logic               axi_wvalid;
logic               axi_wready;
logic [255:0]       axi_wdata;
logic [31:0]        axi_wstrb;
logic               axi_wlast;
logic               axi_bvalid;
logic               axi_bready;
logic [1:0]         axi_bid;
logic [1:0]         axi_bresp;
logic [3:0]         sts_frame_done;
logic               sts_error;

fbc_deep_env #(
  .NAME(SIDE_NAME)
) env (
  .vclk(vclk),
  .rst_n(rst_n),
  .q_valid(q_valid),
  .q_ready({q3_ready, q2_ready, q1_ready, q0_ready}),
  .q_data(q_data),
  .q_tag(q_tag),
  .rt_valid({rt3_valid, rt2_valid, rt1_valid, rt0_valid}),
  .rt_data({rt3_data, rt2_data, rt1_data, rt0_data}),
  .rt_tag({rt3_tag, rt2_tag, rt1_tag, rt0_tag}),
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
  .axi_bresp(axi_bresp),
  .sts_frame_done(sts_frame_done),
  .sts_error(sts_error),
  .frame_start(dut.frame_start)
);
