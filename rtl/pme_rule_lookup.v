// Rule lookup and filter

module pme_rule_lookup (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   event_valid,
  input  wire [31:0]  event_pattern,
  input  wire [63:0]  event_offset,
  input  wire [3:0]   event_done,
  input  wire [7:0]   event_tag,
  input  wire         packet_valid,
  input  wire [15:0]  packet_seq,
  input  wire [11:0]  packet_class,
  input  wire         access_request,
  input  wire         access_write,
  input  wire [1:0]   access_bank,
  input  wire [7:0]   access_pattern,
  input  wire [127:0] access_wdata,
  output wire         access_grant,
  output wire         access_done,
  output wire [127:0] access_rdata,
  output reg  [3:0]   hit_pass,
  output reg  [15:0]  hit_action,
  output reg  [63:0]  hit_rule,
  output reg  [63:0]  hit_offset,
  output reg  [5:0]   hit_before,
  output reg          close,
  output reg  [15:0]  close_seq,
  output reg  [11:0]  close_class,
  output reg          tag_error
);

  // Queue open packet descriptors
  reg  [111:0] descriptors;
  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;

  wire [27:0]  head = descriptors[28 * read_pointer[1:0] +: 28];
  wire         open = read_pointer != write_pointer;

  // Per-bank lookup and filter
  wire [3:0]   pass;
  wire [3:0]   done;
  wire [3:0]   mismatch;
  wire [63:0]  offsets;
  wire [15:0]  actions;
  wire [63:0]  rule_ids;
  wire [511:0] rules;

  // The access waits for a cycle in which its bank has no lookup
  assign access_grant = access_request & ~event_valid[access_bank];

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      localparam [1:0] BANK = k;

      wire         grant = access_request & ~event_valid[k] & (access_bank == BANK);
      wire [127:0] rule;

      reg          rule_enable;
      reg          rule_write;
      reg  [7:0]   rule_address;
      reg          lookup_valid;
      reg          lookup_done;
      reg  [1:0]   lookup_tag;
      reg  [15:0]  lookup_offset;
      reg          check_valid;
      reg          check_done;
      reg  [1:0]   check_tag;
      reg  [15:0]  check_offset;

      // Register the event and the table request
      always @(posedge clk) begin
        if (!rst_n) begin
          rule_enable <= 1'b0;
          rule_write <= 1'b0;
          lookup_valid <= 1'b0;
          lookup_done <= 1'b0;
          check_valid <= 1'b0;
          check_done <= 1'b0;
        end else begin
          rule_enable <= event_valid[k] | grant;
          rule_write <= grant & access_write;
          lookup_valid <= event_valid[k];
          lookup_done <= event_done[k];
          check_valid <= lookup_valid;
          check_done <= lookup_done;
        end
      end

      always @(posedge clk) begin
        rule_address <= event_valid[k] ? event_pattern[8 * k +: 8] : access_pattern;
        lookup_tag <= event_tag[2 * k +: 2];
        lookup_offset <= event_offset[16 * k +: 16];
        check_tag <= lookup_tag;
        check_offset <= lookup_offset;
      end

      // Rule table
      pme_sram_256x128 u_rule (
        .clk    (clk),
        .enable (rule_enable),
        .write  (rule_write),
        .addr   (rule_address),
        .wdata  (access_wdata),
        .rdata  (rule)
      );

      // Filter by class and offset
      wire        rule_valid = rule[127];
      wire [11:0] rule_class = rule[91:80];
      wire [11:0] class_mask = rule[75:64];
      wire [15:0] offset_min = rule[63:48];
      wire [15:0] offset_max = rule[47:32];
      wire        class_match = ((head[11:0] ^ rule_class) & class_mask) == 12'd0;
      wire        offset_match = (check_offset >= offset_min) & (check_offset <= offset_max);

      assign pass[k] = check_valid & rule_valid & class_match & offset_match;
      assign done[k] = check_done;
      assign mismatch[k] = (check_valid | check_done) & (check_tag != read_pointer[1:0]);
      assign offsets[16 * k +: 16] = check_offset;
      assign actions[4 * k +: 4] = rule[115:112];
      assign rule_ids[16 * k +: 16] = rule[111:96];
      assign rules[128 * k +: 128] = rule;
    end
  endgenerate

  // Track the table access
  reg lookup_access;
  reg check_access;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_access <= 1'b0;
      check_access <= 1'b0;
    end else begin
      lookup_access <= access_grant;
      check_access <= lookup_access;
    end
  end

  assign access_done = check_access;
  assign access_rdata = rules[128 * access_bank +: 128];

  // Order equal offsets by bank
  wire [5:0] order;

  assign order[0] = offsets[15:0] <= offsets[31:16];
  assign order[1] = offsets[15:0] <= offsets[47:32];
  assign order[2] = offsets[15:0] <= offsets[63:48];
  assign order[3] = offsets[31:16] <= offsets[47:32];
  assign order[4] = offsets[31:16] <= offsets[63:48];
  assign order[5] = offsets[47:32] <= offsets[63:48];

  // Close the oldest packet on done
  wire closing = (|done) & open;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      hit_pass <= 4'd0;
      close <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      if (packet_valid)
        write_pointer <= write_pointer + 3'd1;
      if (closing)
        read_pointer <= read_pointer + 3'd1;
      hit_pass <= pass;
      close <= closing;
      tag_error <= |mismatch;
    end
  end

  // Write one descriptor slot by decoded enable
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      always @(posedge clk) begin
        if (packet_valid & (write_pointer[1:0] == slot))
          descriptors[28 * slot +: 28] <= {packet_seq, packet_class};
      end
    end
  endgenerate

  always @(posedge clk) begin
    hit_action <= actions;
    hit_rule <= rule_ids;
    hit_offset <= offsets;
    hit_before <= order;
    close_seq <= head[27:12];
    close_class <= head[11:0];
  end

endmodule
