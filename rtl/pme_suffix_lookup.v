// Suffix table lookup and access port

module pme_suffix_lookup (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   shift,
  input  wire         lookup_start,
  input  wire         lookup_lane,
  input  wire [5:0]   lookup_prefix,
  input  wire [1:0]   lookup_align,
  input  wire [63:0]  lookup_bytes,
  input  wire [7:0]   lookup_valid,
  input  wire         access_start,
  input  wire         access_write,
  input  wire [8:0]   access_entry,
  input  wire [255:0] access_data,
  output reg          access_done,
  output wire         access_capture,
  output wire [255:0] access_rdata,
  output wire [253:0] pair0_entry,
  output wire [253:0] pair1_entry,
  output wire         read_direct,
  output wire         read_pair,
  output reg          capture,
  output reg          capture_pair
);

  wire [255:0] pair0_data;
  wire [255:0] pair1_data;

  // Hash of the two bytes after the prefix
  wire [15:0] hash_bytes = lookup_bytes[55-8*lookup_align -: 16];
  wire [1:0]  hash_valid = lookup_valid[6-lookup_align -: 2];
  wire [15:0] x = {hash_bytes[15:8] & {8{hash_valid[1]}}, hash_bytes[7:0] & {8{hash_valid[0]}}};
  wire [2:0]  hash = x[15:13] ^ x[12:10] ^ x[9:7] ^ x[6:4] ^ x[3:1] ^ {2'b00, x[0]};

  wire [7:0] lookup_addr = {lookup_prefix[4:0], hash};
  wire [1:0] lookup_pair;
  assign lookup_pair[0] = lookup_start & ~lookup_prefix[5];
  assign lookup_pair[1] = lookup_start & lookup_prefix[5];

  // Pending register access
  reg       access_pending;
  reg       pending_write;
  reg [8:0] pending_entry;

  wire [1:0] access_issue;
  assign access_issue[0] = access_pending & ~pending_entry[8] & ~lookup_pair[0];
  assign access_issue[1] = access_pending & pending_entry[8] & ~lookup_pair[1];

  always @(posedge clk) begin
    if (!rst_n)
      access_pending <= 1'b0;
    else if (access_start)
      access_pending <= 1'b1;
    else if (|access_issue)
      access_pending <= 1'b0;
    if (access_start) begin
      pending_write <= access_write;
      pending_entry <= access_entry;
    end
  end

  // Macro pins, a lookup first
  reg [1:0] sram_enable;
  reg [1:0] sram_write;
  reg [7:0] sram_addr0;
  reg [7:0] sram_addr1;

  always @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 2'd0;
      sram_write <= 2'd0;
    end else begin
      sram_enable <= lookup_pair | access_issue;
      sram_write <= access_issue & {2{pending_write}};
    end
    if (lookup_pair[0])
      sram_addr0 <= lookup_addr;
    else if (access_issue[0])
      sram_addr0 <= pending_entry[7:0];
    if (lookup_pair[1])
      sram_addr1 <= lookup_addr;
    else if (access_issue[1])
      sram_addr1 <= pending_entry[7:0];
  end

  // Track the word being read
  reg read_valid;
  reg read_lane;
  reg read_at_seven;
  reg read_pair_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture <= 1'b0;
    end else begin
      read_valid <= lookup_start;
      capture <= read_valid & ~(read_at_seven & shift[read_lane]);
    end
    read_lane <= lookup_lane;
    read_at_seven <= shift[lookup_lane];
    read_pair_q <= lookup_prefix[5];
    capture_pair <= read_pair_q;
  end

  // The word read now is compared now if it leaves depth 7 on this edge
  assign read_direct = read_valid & read_at_seven;
  assign read_pair = read_pair_q;

  // Track the register access
  reg issued;
  reg issued_read;
  reg issued_pair;
  reg done_read;
  reg done_pair;

  always @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      access_done <= 1'b0;
    end else begin
      issued <= |access_issue;
      access_done <= issued;
    end
    issued_read <= ~pending_write;
    issued_pair <= pending_entry[8];
    done_read <= issued_read;
    done_pair <= issued_pair;
  end

  assign access_capture = access_done & done_read;
  assign access_rdata = done_pair ? pair1_data : pair0_data;

  // Entries for the compare, without the spare bits
  assign pair0_entry = {pair0_data[255], pair0_data[252:0]};
  assign pair1_entry = {pair1_data[255], pair1_data[252:0]};

  // Suffix table, two macros a pair
  pme_sram_256x128 u_sram0 (
    .clk   (clk),
    .enable(sram_enable[0]),
    .write (sram_write[0]),
    .addr  (sram_addr0),
    .wdata (access_data[127:0]),
    .rdata (pair0_data[127:0])
  );

  pme_sram_256x128 u_sram1 (
    .clk   (clk),
    .enable(sram_enable[0]),
    .write (sram_write[0]),
    .addr  (sram_addr0),
    .wdata (access_data[255:128]),
    .rdata (pair0_data[255:128])
  );

  pme_sram_256x128 u_sram2 (
    .clk   (clk),
    .enable(sram_enable[1]),
    .write (sram_write[1]),
    .addr  (sram_addr1),
    .wdata (access_data[127:0]),
    .rdata (pair1_data[127:0])
  );

  pme_sram_256x128 u_sram3 (
    .clk   (clk),
    .enable(sram_enable[1]),
    .write (sram_write[1]),
    .addr  (sram_addr1),
    .wdata (access_data[255:128]),
    .rdata (pair1_data[255:128])
  );

endmodule
