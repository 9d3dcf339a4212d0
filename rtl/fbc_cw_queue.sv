module fbc_cw_queue
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s6_valid,
  input  logic        s6_config,
  input  logic [3:0]  s6_tag,
  input  logic [31:0] s6_word,
  input  logic [95:0] s6_data,

  output logic        word_taken,

  output logic        cw_valid,
  input  logic        cw_ready,
  output logic [31:0] cw_data,
  output logic [3:0]  cw_tag
);

  // Seven places stand behind the head register. While the head is empty at
  // most one beat (three words) waits, and while it is full the issue rule
  // leaves at most seven.
  localparam int PLACES = CW_QUEUE_DEPTH - 1;
  localparam int ENTRY_BITS = TAG_BITS + WORD_BITS;

  logic [2:0][ENTRY_BITS-1:0]        incoming;
  logic [2:0][PLACES-1:0]            place;
  logic [PLACES-1:0]                 written;
  logic [PLACES-1:0][ENTRY_BITS-1:0] entry;
  logic [PLACES-1:0]                 write_position;
  logic [PLACES-1:0]                 read_position;
  logic [2:0]                        stored;
  logic [2:0]                        arriving;
  logic                              stored_any;
  logic                              head_free;
  logic                              advance;
  logic                              head_clock;
  logic [ENTRY_BITS-1:0]             oldest;
  logic                              head_valid;
  logic [ENTRY_BITS-1:0]             head;

  // words of the S6 beat, in output order
  assign incoming[0] = {s6_tag, s6_config ? s6_data[31:0] : s6_word};
  assign incoming[1] = {s6_tag, s6_data[63:32]};
  assign incoming[2] = {s6_tag, s6_data[95:64]};

  // places are written without regard to the head, so cw_ready, which
  // arrives late, drives only the head and the read side
  assign place[0] = s6_valid ? write_position : '0;
  assign place[1] = (s6_valid & s6_config) ? {write_position[PLACES-2:0], write_position[PLACES-1]} : '0;
  assign place[2] = (s6_valid & s6_config) ? {write_position[PLACES-3:0], write_position[PLACES-1:PLACES-2]} : '0;
  assign written = place[0] | place[1] | place[2];

  always_comb begin
    arriving = '0;
    if (s6_valid) begin
      arriving = s6_config ? 3'd3 : 3'd1;
    end
  end

  // the issue rule leaves room for every word, so no place is overwritten
  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] value;

    fbc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(written[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (place[0][i]) begin
        value <= incoming[0];
      end else if (place[1][i]) begin
        value <= incoming[1];
      end else begin
        value <= incoming[2];
      end
    end

    assign entry[i] = value;
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < PLACES; i++) begin
      oldest = oldest | ({ENTRY_BITS{read_position[i]}} & entry[i]);
    end
  end

  // head
  assign word_taken = head_valid & cw_ready;
  assign stored_any = stored != '0;
  assign head_free = ~head_valid | cw_ready;
  assign advance = head_free & stored_any;

  fbc_clock_gate u_head_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= oldest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_position <= PLACES'(1);
      read_position <= PLACES'(1);
      stored <= '0;
    end else begin
      if (head_free) begin
        head_valid <= stored_any;
      end

      if (s6_valid & s6_config) begin
        write_position <= {write_position[PLACES-4:0], write_position[PLACES-1:PLACES-3]};
      end else if (s6_valid) begin
        write_position <= {write_position[PLACES-2:0], write_position[PLACES-1]};
      end

      if (advance) begin
        read_position <= {read_position[PLACES-2:0], read_position[PLACES-1]};
        stored <= stored + arriving - 3'd1;
      end else begin
        stored <= stored + arriving;
      end
    end
  end

  assign cw_valid = head_valid;
  assign cw_data = head[WORD_BITS-1:0];
  assign cw_tag = head[ENTRY_BITS-1:WORD_BITS];

endmodule
