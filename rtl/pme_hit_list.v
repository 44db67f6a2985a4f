// Hit list and verdict assembly

module pme_hit_list (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   hit_pass,
  input  wire [15:0]  hit_action,
  input  wire [63:0]  hit_rule,
  input  wire [63:0]  hit_offset,
  input  wire [5:0]   hit_before,
  input  wire         close,
  input  wire [15:0]  close_seq,
  input  wire [11:0]  close_class,
  input  wire         snapshot_write,
  input  wire [3:0]   snapshot_index,
  output wire [31:0]  snapshot_status,
  output wire [31:0]  snapshot_hit,
  output wire [1:0]   snapshot_bank,
  output reg          verdict_valid,
  output wire [127:0] verdict_data
);

  // Packet being collected
  reg        active;
  reg  [4:0] count;
  reg        overflow;
  reg  [3:0] action;

  // Latest verdict assembled
  reg  [4:0]  last_count;
  reg         last_overflow;
  reg  [15:0] last_seq;
  reg  [3:0]  last_action;
  reg  [11:0] last_class;

  // Frozen copy
  reg  [4:0]  snap_count;
  reg         snap_overflow;
  reg  [15:0] snap_seq;

  // Entries as {bank, offset, rule_id}
  wire [33:0] entry0 = {2'd0, hit_offset[15:0], hit_rule[15:0]};
  wire [33:0] entry1 = {2'd1, hit_offset[31:16], hit_rule[31:16]};
  wire [33:0] entry2 = {2'd2, hit_offset[47:32], hit_rule[47:32]};
  wire [33:0] entry3 = {2'd3, hit_offset[63:48], hit_rule[63:48]};

  // Count the passing hits ahead of each one
  wire [1:0] rank0 = {1'b0, hit_pass[1] & ~hit_before[0]}
                   + {1'b0, hit_pass[2] & ~hit_before[1]}
                   + {1'b0, hit_pass[3] & ~hit_before[2]};
  wire [1:0] rank1 = {1'b0, hit_pass[0] & hit_before[0]}
                   + {1'b0, hit_pass[2] & ~hit_before[3]}
                   + {1'b0, hit_pass[3] & ~hit_before[4]};
  wire [1:0] rank2 = {1'b0, hit_pass[0] & hit_before[1]}
                   + {1'b0, hit_pass[1] & hit_before[3]}
                   + {1'b0, hit_pass[3] & ~hit_before[5]};
  wire [1:0] rank3 = {1'b0, hit_pass[0] & hit_before[2]}
                   + {1'b0, hit_pass[1] & hit_before[4]}
                   + {1'b0, hit_pass[2] & hit_before[5]};

  // List position of each hit
  wire [4:0] position0 = count + {3'd0, rank0};
  wire [4:0] position1 = count + {3'd0, rank1};
  wire [4:0] position2 = count + {3'd0, rank2};
  wire [4:0] position3 = count + {3'd0, rank3};

  // Count and overflow after this cycle
  wire [2:0] passed = {2'd0, hit_pass[0]}
                    + {2'd0, hit_pass[1]}
                    + {2'd0, hit_pass[2]}
                    + {2'd0, hit_pass[3]};
  wire [4:0] total = count + {2'd0, passed};
  wire       beyond = total > 5'd16;
  wire [4:0] count_next = beyond ? 5'd16 : total;
  wire       overflow_next = overflow | beyond;

  // Compare actions as thermometer codes, so the maximum is an OR
  wire [14:0] level_next;

  genvar j;
  generate
    for (j = 0; j < 15; j = j + 1) begin : g_level
      localparam [3:0] VALUE = j + 1;

      assign level_next[j] = (action >= VALUE)
                           | (hit_pass[0] & (hit_action[3:0] >= VALUE))
                           | (hit_pass[1] & (hit_action[7:4] >= VALUE))
                           | (hit_pass[2] & (hit_action[11:8] >= VALUE))
                           | (hit_pass[3] & (hit_action[15:12] >= VALUE));
    end
  endgenerate

  // Encode the highest level
  wire [3:0] action_next = {level_next[7],
                            level_next[11] | (level_next[3] & ~level_next[7]),
                            level_next[13] | (level_next[9] & ~level_next[11])
                                           | (level_next[5] & ~level_next[7])
                                           | (level_next[1] & ~level_next[3]),
                            level_next[14] | (level_next[12] & ~level_next[13])
                                           | (level_next[10] & ~level_next[11])
                                           | (level_next[8] & ~level_next[9])
                                           | (level_next[6] & ~level_next[7])
                                           | (level_next[4] & ~level_next[5])
                                           | (level_next[2] & ~level_next[3])
                                           | (level_next[0] & ~level_next[1])};

  // Two lists take turns, so the latest one stays intact while the next fills
  wire [543:0] last_list;
  wire [543:0] snap_list;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      localparam [4:0] INDEX = i;

      reg  [33:0] even;
      reg  [33:0] odd;
      reg  [33:0] snapshot;

      wire        take0 = hit_pass[0] & (position0 == INDEX);
      wire        take1 = hit_pass[1] & (position1 == INDEX);
      wire        take2 = hit_pass[2] & (position2 == INDEX);
      wire        take3 = hit_pass[3] & (position3 == INDEX);
      wire        load = take0 | take1 | take2 | take3;
      wire [33:0] incoming = ({34{take0}} & entry0)
                           | ({34{take1}} & entry1)
                           | ({34{take2}} & entry2)
                           | ({34{take3}} & entry3);

      always @(posedge clk) begin
        if (load & ~active)
          even <= incoming;
        if (load & active)
          odd <= incoming;
        if (snapshot_write)
          snapshot <= last_list[34 * i +: 34];
      end

      assign last_list[34 * i +: 34] = active ? even : odd;
      assign snap_list[34 * i +: 34] = snapshot;
    end
  endgenerate

  // Collect hits and close the packet
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 5'd0;
      overflow <= 1'b0;
      action <= 4'd0;
      verdict_valid <= 1'b0;
      last_count <= 5'd0;
      last_overflow <= 1'b0;
      last_seq <= 16'd0;
    end else begin
      verdict_valid <= close;
      if (close) begin
        active <= ~active;
        count <= 5'd0;
        overflow <= 1'b0;
        action <= 4'd0;
        last_count <= count_next;
        last_overflow <= overflow_next;
        last_seq <= close_seq;
      end else begin
        count <= count_next;
        overflow <= overflow_next;
        action <= action_next;
      end
    end
  end

  always @(posedge clk) begin
    if (close) begin
      last_action <= action_next;
      last_class <= close_class;
    end
  end

  // Take the hit fields from list entries 0 to 4
  wire [89:0] verdict_hits;

  generate
    for (i = 0; i < 5; i = i + 1) begin : g_field
      localparam [4:0] INDEX = i;

      wire [1:0]  bank = last_list[34 * i + 32 +: 2];
      wire [15:0] rule_id = last_list[34 * i +: 16];
      wire        used = INDEX < last_count;

      assign verdict_hits[89 - 18 * i -: 18] = used ? {bank, rule_id} : 18'd0;
    end
  endgenerate

  assign verdict_data = {last_seq, last_class, last_action, last_overflow, last_count, verdict_hits};

  // Freeze the latest list on request
  always @(posedge clk) begin
    if (!rst_n) begin
      snap_count <= 5'd0;
      snap_overflow <= 1'b0;
      snap_seq <= 16'd0;
    end else if (snapshot_write) begin
      snap_count <= last_count;
      snap_overflow <= last_overflow;
      snap_seq <= last_seq;
    end
  end

  // Read the frozen copy
  wire [33:0] snap_entry = snap_list[34 * snapshot_index +: 34];
  wire        snap_used = {1'b0, snapshot_index} < snap_count;

  assign snapshot_status = {snap_seq, 10'd0, snap_overflow, snap_count};
  assign snapshot_hit = snap_used ? snap_entry[31:0] : 32'd0;
  assign snapshot_bank = snap_used ? snap_entry[33:32] : 2'd0;

endmodule
