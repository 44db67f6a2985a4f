// Verdict FIFO

module pme_verdict_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         packet_valid,
  input  wire         push,
  input  wire [127:0] push_data,
  input  wire         vd_ready,
  output reg          vd_valid,
  output reg  [127:0] vd_data,
  output reg          rs_hold
);

  // The head register drives the port and seven entries queue behind it
  wire [895:0] store;
  reg  [2:0]   stored;
  reg  [2:0]   read_pointer;
  reg  [2:0]   write_pointer;
  reg  [3:0]   claimed;

  wire         pop = vd_valid & vd_ready;
  wire         head_free = ~vd_valid | vd_ready;
  wire         store_empty = stored == 3'd0;
  wire         store_full = stored == 3'd7;
  wire         from_store = head_free & ~store_empty;
  wire         bypass = head_free & store_empty & push;
  wire         to_store = push & ~bypass & ~store_full;
  wire         valid_next = from_store | bypass | (vd_valid & ~pop);
  wire [2:0]   stored_next = stored + {2'd0, to_store} - {2'd0, from_store};

  // Packets received and not yet taken, which is entries in use plus open packets
  wire [3:0]   claimed_held = claimed + {3'd0, packet_valid};

  always @(posedge clk) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
      stored <= 3'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      claimed <= 4'd0;
      rs_hold <= 1'b0;
    end else begin
      vd_valid <= valid_next;
      stored <= stored_next;
      claimed <= claimed_held - {3'd0, pop};
      rs_hold <= pop ? (claimed_held >= 4'd7) : (claimed_held >= 4'd6);
      if (from_store)
        read_pointer <= (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
      if (to_store)
        write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
    end
  end

  // Pick the oldest queued entry
  reg [127:0] oldest;

  always @(*) begin
    case (read_pointer)
      3'd0: oldest = store[127:0];
      3'd1: oldest = store[255:128];
      3'd2: oldest = store[383:256];
      3'd3: oldest = store[511:384];
      3'd4: oldest = store[639:512];
      3'd5: oldest = store[767:640];
      default: oldest = store[895:768];
    endcase
  end

  // Fill the head, with vd_ready in the last gate before the load
  wire head_source = ~store_empty | push;
  wire head_load = head_free & head_source;

  always @(posedge clk) begin
    if (head_load)
      vd_data <= store_empty ? push_data : oldest;
  end

  // Queue behind the head
  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : g_entry
      localparam [2:0] INDEX = i;

      reg [127:0] entry;

      // Write even when the head takes the verdict, to keep vd_ready off the enables
      always @(posedge clk) begin
        if (push & ~store_full & (write_pointer == INDEX))
          entry <= push_data;
      end

      assign store[128 * i +: 128] = entry;
    end
  endgenerate

endmodule
