// Suffix tail compare

module pme_suffix_compare (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         compare_go,
  input  wire         compare_done,
  input  wire [1:0]   compare_tag,
  input  wire [15:0]  compare_offset,
  input  wire [1:0]   compare_align,
  input  wire [263:0] compare_bytes,
  input  wire [32:0]  compare_valid,
  input  wire [253:0] pair0_entry,
  input  wire [253:0] pair1_entry,
  input  wire         read_direct,
  input  wire         read_pair,
  input  wire         capture,
  input  wire         capture_pair,
  output reg          ev_valid,
  output reg  [7:0]   ev_pattern,
  output reg  [15:0]  ev_offset,
  output reg          ev_done,
  output reg  [1:0]   ev_tag
);

  // Park entries read ahead of their compare
  // Two slots are enough, because only the words at depths 6 and 7 can hold one.
  reg [253:0] slot0;
  reg [253:0] slot1;
  reg         slot_write;
  reg         slot_read;

  always @(posedge clk) begin
    if (capture && !slot_write)
      slot0 <= capture_pair ? pair1_entry : pair0_entry;
    if (capture && slot_write)
      slot1 <= capture_pair ? pair1_entry : pair0_entry;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      if (capture)
        slot_write <= ~slot_write;
      if (compare_go && !read_direct)
        slot_read <= ~slot_read;
    end
  end

  // Realign the packet bytes after the prefix
  reg [239:0] tail;
  reg [29:0]  tail_valid;

  always @(posedge clk) begin
    case (compare_align)
      2'd0: begin
        tail <= compare_bytes[263:24];
        tail_valid <= compare_valid[32:3];
      end
      2'd1: begin
        tail <= compare_bytes[255:16];
        tail_valid <= compare_valid[31:2];
      end
      2'd2: begin
        tail <= compare_bytes[247:8];
        tail_valid <= compare_valid[30:1];
      end
      default: begin
        tail <= compare_bytes[239:0];
        tail_valid <= compare_valid[29:0];
      end
    endcase
  end

  // Compare stage controls
  reg        go;
  reg        done;
  reg [1:0]  tag;
  reg [15:0] offset;
  reg [3:0]  source;

  always @(posedge clk) begin
    if (!rst_n) begin
      go <= 1'b0;
      done <= 1'b0;
      source <= 4'd0;
    end else begin
      go <= compare_go;
      done <= compare_done;
      source[0] <= compare_go & read_direct & ~read_pair;
      source[1] <= compare_go & read_direct & read_pair;
      source[2] <= compare_go & ~read_direct & ~slot_read;
      source[3] <= compare_go & ~read_direct & slot_read;
    end
    tag <= compare_tag;
    offset <= compare_offset;
  end

  // Select the entry
  wire [253:0] entry = ({254{source[0]}} & pair0_entry) |
                       ({254{source[1]}} & pair1_entry) |
                       ({254{source[2]}} & slot0) |
                       ({254{source[3]}} & slot1);

  wire         entry_valid = entry[253];
  wire [4:0]   entry_length = entry[252:248];
  wire [7:0]   entry_pattern = entry[247:240];
  wire [239:0] entry_tail = entry[239:0];

  // Check each byte against the length
  reg [29:0] byte_ok;
  always @* begin : byte_check
    integer i;
    for (i = 0; i < 30; i = i + 1)
      byte_ok[i] = (entry_length <= i[4:0]) |
                   (tail_valid[29-i] & (tail[239-8*i -: 8] == entry_tail[239-8*i -: 8]));
  end

  // Reduce in groups of four bytes
  reg        hit_go;
  reg [7:0]  group_ok;
  reg [7:0]  pattern;
  reg        done_late;
  reg [1:0]  tag_late;
  reg [15:0] offset_late;

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_go <= 1'b0;
      done_late <= 1'b0;
    end else begin
      hit_go <= go & entry_valid;
      done_late <= done;
    end
    group_ok[0] <= &byte_ok[3:0];
    group_ok[1] <= &byte_ok[7:4];
    group_ok[2] <= &byte_ok[11:8];
    group_ok[3] <= &byte_ok[15:12];
    group_ok[4] <= &byte_ok[19:16];
    group_ok[5] <= &byte_ok[23:20];
    group_ok[6] <= &byte_ok[27:24];
    group_ok[7] <= &byte_ok[29:28];
    pattern <= entry_pattern;
    tag_late <= tag;
    offset_late <= offset;
  end

  // Register the event
  wire hit = hit_go & (&group_ok);

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_done <= 1'b0;
    end else begin
      ev_valid <= hit;
      ev_done <= done_late;
    end
    ev_pattern <= {8{hit}} & pattern;
    ev_offset <= {16{hit}} & offset_late;
    ev_tag <= {2{hit | done_late}} & tag_late;
  end

endmodule
