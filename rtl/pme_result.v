// Result partition

module pme_result (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ev0_valid,
  input  wire [7:0]   ev0_pattern,
  input  wire [15:0]  ev0_offset,
  input  wire         ev0_done,
  input  wire [1:0]   ev0_tag,
  input  wire         ev1_valid,
  input  wire [7:0]   ev1_pattern,
  input  wire [15:0]  ev1_offset,
  input  wire         ev1_done,
  input  wire [1:0]   ev1_tag,
  input  wire         ev2_valid,
  input  wire [7:0]   ev2_pattern,
  input  wire [15:0]  ev2_offset,
  input  wire         ev2_done,
  input  wire [1:0]   ev2_tag,
  input  wire         ev3_valid,
  input  wire [7:0]   ev3_pattern,
  input  wire [15:0]  ev3_offset,
  input  wire         ev3_done,
  input  wire [1:0]   ev3_tag,
  input  wire         pk_valid,
  input  wire [15:0]  pk_seq,
  input  wire [11:0]  pk_class,
  output wire         vd_valid,
  input  wire         vd_ready,
  output wire [127:0] vd_data,
  output wire         rs_hold,
  input  wire         rb_req,
  input  wire         rb_write,
  input  wire [15:0]  rb_addr,
  input  wire [31:0]  rb_wdata,
  output wire [31:0]  rb_rdata,
  output wire         rb_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out
);

  // Gather the events of the four banks
  wire [3:0]  event_valid = {ev3_valid, ev2_valid, ev1_valid, ev0_valid};
  wire [31:0] event_pattern = {ev3_pattern, ev2_pattern, ev1_pattern, ev0_pattern};
  wire [63:0] event_offset = {ev3_offset, ev2_offset, ev1_offset, ev0_offset};
  wire [3:0]  event_done = {ev3_done, ev2_done, ev1_done, ev0_done};
  wire [7:0]  event_tag = {ev3_tag, ev2_tag, ev1_tag, ev0_tag};

  wire         rule_request;
  wire         rule_write;
  wire [1:0]   rule_bank;
  wire [7:0]   rule_pattern;
  wire [127:0] rule_data;
  wire         rule_grant;
  wire         rule_done;
  wire [127:0] rule_read_data;
  wire         count_request;
  wire         count_clear;
  wire [1:0]   count_bank;
  wire [7:0]   count_pattern;
  wire         count_grant;
  wire         count_done;
  wire [63:0]  count_value;
  wire [3:0]   hit_pass;
  wire [15:0]  hit_action;
  wire [63:0]  hit_rule;
  wire [63:0]  hit_offset;
  wire [5:0]   hit_before;
  wire         close;
  wire [15:0]  close_seq;
  wire [11:0]  close_class;
  wire         tag_error;
  wire         snapshot_write;
  wire [3:0]   snapshot_index;
  wire [31:0]  snapshot_status;
  wire [31:0]  snapshot_hit;
  wire [1:0]   snapshot_bank;
  wire         verdict_valid;
  wire [127:0] verdict_data;

  pme_rule_lookup u_lookup (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .event_valid    (event_valid),
    .event_pattern  (event_pattern),
    .event_offset   (event_offset),
    .event_done     (event_done),
    .event_tag      (event_tag),
    .packet_valid   (pk_valid),
    .packet_seq     (pk_seq),
    .packet_class   (pk_class),
    .access_request (rule_request),
    .access_write   (rule_write),
    .access_bank    (rule_bank),
    .access_pattern (rule_pattern),
    .access_wdata   (rule_data),
    .access_grant   (rule_grant),
    .access_done    (rule_done),
    .access_rdata   (rule_read_data),
    .hit_pass       (hit_pass),
    .hit_action     (hit_action),
    .hit_rule       (hit_rule),
    .hit_offset     (hit_offset),
    .hit_before     (hit_before),
    .close          (close),
    .close_seq      (close_seq),
    .close_class    (close_class),
    .tag_error      (tag_error)
  );

  pme_counters u_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .event_valid    (event_valid),
    .event_pattern  (event_pattern),
    .access_request (count_request),
    .access_clear   (count_clear),
    .access_bank    (count_bank),
    .access_pattern (count_pattern),
    .access_grant   (count_grant),
    .access_done    (count_done),
    .access_value   (count_value)
  );

  pme_hit_list u_hits (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .hit_pass        (hit_pass),
    .hit_action      (hit_action),
    .hit_rule        (hit_rule),
    .hit_offset      (hit_offset),
    .hit_before      (hit_before),
    .close           (close),
    .close_seq       (close_seq),
    .close_class     (close_class),
    .snapshot_write  (snapshot_write),
    .snapshot_index  (snapshot_index),
    .snapshot_status (snapshot_status),
    .snapshot_hit    (snapshot_hit),
    .snapshot_bank   (snapshot_bank),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data)
  );

  pme_verdict_fifo u_fifo (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .packet_valid (pk_valid),
    .push         (verdict_valid),
    .push_data    (verdict_data),
    .vd_ready     (vd_ready),
    .vd_valid     (vd_valid),
    .vd_data      (vd_data),
    .rs_hold      (rs_hold)
  );

  pme_result_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .rb_req            (rb_req),
    .rb_write          (rb_write),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_rdata          (rb_rdata),
    .rb_ack            (rb_ack),
    .rule_request      (rule_request),
    .rule_write        (rule_write),
    .rule_bank         (rule_bank),
    .rule_pattern      (rule_pattern),
    .rule_data         (rule_data),
    .rule_grant        (rule_grant),
    .rule_done         (rule_done),
    .rule_read_data    (rule_read_data),
    .count_request     (count_request),
    .count_clear       (count_clear),
    .count_bank        (count_bank),
    .count_pattern     (count_pattern),
    .count_grant       (count_grant),
    .count_done        (count_done),
    .count_value       (count_value),
    .snapshot_write    (snapshot_write),
    .snapshot_index    (snapshot_index),
    .snapshot_status   (snapshot_status),
    .snapshot_hit      (snapshot_hit),
    .snapshot_bank     (snapshot_bank),
    .verdict_assembled (verdict_valid),
    .tag_error         (tag_error)
  );

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

endmodule
