module fbc_tb_axi_slave
  import fbc_model_pkg::*;
(
  input  logic       vclk,
  input  logic       rst_n,

  input  logic       awvalid,
  output logic       awready,
  input  logic [1:0] awid,
  input  logic       wvalid,
  output logic       wready,
  input  logic       wlast,
  output logic       bvalid,
  input  logic       bready,
  output logic [1:0] bid,
  output logic [1:0] bresp
);

  // knobs set by the test
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  bit stall = 0;
  bit hold_burst = 0;
  int response_delay_min = 4;
  int response_delay_max = 12;
  bit shuffle_ids = 1;
  int error_response_write = -1;
  logic [1:0] error_response = 2'b10;
  int stray_response_id = -1;

  // state
  longint cycle = 0;
  int aw_queue [$];
  int aw_count = 0;
  int bursts_done = 0;
  bit mid_burst = 0;
  int pairs = 0;
  int write_number = 0;
  typedef struct {
    longint     due;
    logic [1:0] response;
  } reply_t;

  fifo #(reply_t) replies [4];
  bit presenting = 0;
  bit rst_sampled = 0;

  initial begin
    for (int id = 0; id < 4; id++) begin
      replies[id] = new();
    end
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
  end

  function void clear();
    aw_queue.delete();
    aw_count = 0;
    bursts_done = 0;
    mid_burst = 0;
    pairs = 0;
    for (int id = 0; id < 4; id++) begin
      replies[id].clear();
    end
    presenting = 0;
  endfunction

  function bit open_burst();
    return mid_burst && aw_count > bursts_done;
  endfunction

  function bit idle();
    bit empty;
    empty = !presenting && aw_queue.size() == 0 && !mid_burst;
    for (int id = 0; id < 4; id++) begin
      if (replies[id].size() != 0) begin
        empty = 0;
      end
    end
    return empty;
  endfunction

  // sample at the rising edge
  always @(posedge vclk) begin
    cycle++;
    rst_sampled = rst_n;
    if (rst_n !== 1'b1) begin
      clear();
    end else begin
      if (awvalid === 1'b1 && awready) begin
        aw_queue.push_back(int'(awid));
        aw_count++;
      end
      if (wvalid === 1'b1 && wready) begin
        if (wlast === 1'b1) begin
          bursts_done++;
          mid_burst = 0;
        end else begin
          mid_burst = 1;
        end
      end
      while (aw_queue.size() != 0 && bursts_done > pairs) begin
        pair_write();
      end
      if (bvalid && bready === 1'b1) begin
        presenting = 0;
      end
    end
  end

  function void pair_write();
    int id;
    reply_t reply;
    id = aw_queue.pop_front();
    reply.due = cycle + longint'($urandom_range(response_delay_min, response_delay_max));
    reply.response = (write_number == error_response_write) ? error_response : 2'b00;
    replies[id].push(reply);
    write_number++;
    pairs++;
  endfunction

  // drive at the falling edge
  always @(negedge vclk) begin
    int eligible [$];
    int pick;
    if (rst_sampled !== 1'b1) begin
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
    end else begin
      awready <= !stall && ($urandom_range(1, 100) <= aw_ready_percent);
      wready <= !stall && !(hold_burst && mid_burst) && ($urandom_range(1, 100) <= w_ready_percent);
      if (!presenting) begin
        if (stray_response_id >= 0) begin
          bid <= 2'(stray_response_id);
          bresp <= 2'b00;
          presenting = 1;
          stray_response_id = -1;
        end else begin
          eligible.delete();
          for (int id = 0; id < 4; id++) begin
            if (replies[id].size() != 0 && replies[id].items[0].due <= cycle) begin
              eligible.push_back(id);
            end
          end
          if (eligible.size() != 0) begin
            pick = shuffle_ids ? eligible[$urandom_range(0, eligible.size() - 1)] : eligible[0];
            bid <= 2'(pick);
            bresp <= replies[pick].pop().response;
            presenting = 1;
          end
        end
      end
      bvalid <= presenting;
    end
  end

endmodule
