// Prefix compare array

module pme_prefix_array #(
  parameter NUM_PREFIXES = 48
) (
  input  wire                       clk,
  input  wire [55:0]                win_bytes,
  input  wire [6:0]                 win_valid,
  input  wire [NUM_PREFIXES*32-1:0] prefix_value,
  input  wire [NUM_PREFIXES*32-1:0] prefix_mask,
  input  wire [NUM_PREFIXES-1:0]    prefix_live,
  output reg  [NUM_PREFIXES*4-1:0]  hit
);

  wire [NUM_PREFIXES*4-1:0] hit_next;

  genvar a;
  genvar p;
  generate
    for (a = 0; a < 4; a = a + 1) begin : align
      wire [31:0] window = win_bytes[55-8*a -: 32];
      wire        full = &win_valid[6-a -: 4];

      for (p = 0; p < NUM_PREFIXES; p = p + 1) begin : prefix
        wire [31:0] differ = (window ^ prefix_value[32*p +: 32]) & prefix_mask[32*p +: 32];

        assign hit_next[NUM_PREFIXES*a + p] = full & prefix_live[p] & ~|differ;
      end
    end
  endgenerate

  // Register the hit lines
  always @(posedge clk)
    hit <= hit_next;

endmodule
