// Hit line priority encoder

module pme_prio_enc #(
  parameter NUM_PREFIXES = 48
) (
  input  wire                      clk,
  input  wire [NUM_PREFIXES*4-1:0] hit,
  output reg                       found,
  output reg  [5:0]                prefix,
  output reg  [1:0]                align
);

  // Lowest set line of 256, with its index
  function [8:0] first_line;
    input [255:0] lines;
    reg [255:0]  valid;
    reg [2047:0] index;
    integer level;
    integer node;
    begin
      valid = lines;
      index = 2048'd0;
      for (level = 0; level < 8; level = level + 1) begin
        for (node = 0; node < (128 >> level); node = node + 1) begin
          if (valid[2*node])
            index[8*node +: 8] = index[16*node +: 8];
          else
            index[8*node +: 8] = index[16*node+8 +: 8] | (8'd1 << level);
          valid[node] = valid[2*node] | valid[2*node+1];
        end
      end
      first_line = {valid[0], index[7:0]};
    end
  endfunction

  // Place each alignment in its own 64-line group
  reg [255:0] lines;
  always @* begin : group_lines
    integer a;
    lines = 256'd0;
    for (a = 0; a < 4; a = a + 1)
      lines[64*a +: 64] = {{(64-NUM_PREFIXES){1'b0}}, hit[NUM_PREFIXES*a +: NUM_PREFIXES]};
  end

  wire [8:0] first = first_line(lines);

  // Register index and alignment
  always @(posedge clk) begin
    found <= first[8];
    prefix <= first[5:0];
    align <= first[7:6];
  end

endmodule
