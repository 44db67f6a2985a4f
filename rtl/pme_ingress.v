// Payload ingress

module pme_ingress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_enable,

  input  wire        pl_valid,
  output wire        pl_ready,
  input  wire [31:0] pl_data,
  input  wire        pl_sop,
  input  wire        pl_eop,
  input  wire [1:0]  pl_bytes,
  input  wire [11:0] pl_class,

  input  wire        hold_request,
  input  wire        rs_hold,

  output reg         bc_valid,
  output reg  [31:0] bc_data,
  output reg         bc_sop,
  output reg         bc_eop,
  output reg  [1:0]  bc_bytes,
  output reg         bc_hold,

  output reg         pk_valid,
  output reg  [15:0] pk_seq,
  output reg  [11:0] pk_class,

  output reg  [31:0] packet_count
);

  // A lane drains for 8 cycles after the one that carries its last word, so the count starts at 9
  localparam [3:0] DRAIN_START = 4'd9;

  reg        ready_q;
  reg        hold_gap;
  reg [1:0]  lane_active;
  reg [3:0]  lane_left0;
  reg [3:0]  lane_left1;
  reg        lane_now;

  // Handshake
  assign pl_ready = ready_q & port_enable;

  wire accept = pl_valid & pl_ready;
  wire first_word = accept & pl_sop;
  wire last_word = accept & pl_eop;

  // Take lane 0 if it is free when the word reaches bc_, else lane 1
  wire free0 = ~lane_active[0] & ((lane_left0 == 4'd0) | ((lane_left0 == 4'd1) & ~bc_hold));
  wire lane_pick = ~free0;
  wire lane_word = first_word ? lane_pick : lane_now;

  // Lane state after this edge
  wire [1:0] active_next;
  assign active_next[0] = (first_word & ~pl_eop & ~lane_pick) | (lane_active[0] & ~(last_word & ~lane_word));
  assign active_next[1] = (first_word & ~pl_eop & lane_pick) | (lane_active[1] & ~(last_word & lane_word));

  wire [3:0] left0_next = (last_word & ~lane_word) ? DRAIN_START :
                          ((lane_left0 != 4'd0) & ~bc_hold) ? lane_left0 - 4'd1 : lane_left0;
  wire [3:0] left1_next = (last_word & lane_word) ? DRAIN_START :
                          ((lane_left1 != 4'd0) & ~bc_hold) ? lane_left1 - 4'd1 : lane_left1;

  // Look one cycle further ahead, because pl_ready is a register and the word it takes is broadcast a cycle later
  wire later_free0 = ~active_next[0] & ((left0_next == 4'd0) | ((left0_next == 4'd1) & ~hold_gap));
  wire later_free1 = ~active_next[1] & ((left1_next == 4'd0) | ((left1_next == 4'd1) & ~hold_gap));
  wire in_packet_next = active_next[0] | active_next[1];
  wire ready_next = ~hold_request & (in_packet_next | ((later_free0 | later_free1) & ~rs_hold));

  // Control registers
  // Ready resets high so that a word can be taken in the first cycle after reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      hold_gap <= 1'b0;
      lane_active <= 2'b00;
      lane_left0 <= 4'd0;
      lane_left1 <= 4'd0;
      lane_now <= 1'b0;
    end else begin
      ready_q <= ready_next;
      hold_gap <= hold_request;
      lane_active <= active_next;
      lane_left0 <= left0_next;
      lane_left1 <= left1_next;
      lane_now <= lane_word;
    end
  end

  // Broadcast flags
  always @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_sop <= 1'b0;
      bc_eop <= 1'b0;
      bc_hold <= 1'b0;
      pk_valid <= 1'b0;
    end else begin
      bc_valid <= accept;
      bc_sop <= first_word;
      bc_eop <= last_word;
      bc_hold <= hold_gap;
      pk_valid <= first_word;
    end
  end

  // Broadcast word
  always @(posedge clk) begin
    if (accept) begin
      bc_data <= pl_data;
      bc_bytes <= pl_bytes;
    end
  end

  // Packet descriptor
  always @(posedge clk) begin
    if (first_word) begin
      pk_seq <= packet_count[15:0];
      pk_class <= pl_class;
    end
  end

  // Packet count, also the sequence number
  always @(posedge clk) begin
    if (!rst_n)
      packet_count <= 32'd0;
    else if (first_word)
      packet_count <= packet_count + 32'd1;
  end

endmodule
