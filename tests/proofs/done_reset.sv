// Done reset mutant of the rule lookup, behind banks that finish in lockstep

module done_reset_proof (
  input wire         clk,
  input wire         rst_n,
  input wire [3:0]   event_valid,
  input wire [31:0]  event_pattern,
  input wire [63:0]  event_offset,
  input wire [3:0]   event_done,
  input wire [7:0]   event_tag,
  input wire         packet_valid,
  input wire [15:0]  packet_seq,
  input wire [11:0]  packet_class,
  input wire         access_request,
  input wire         access_write,
  input wire [1:0]   access_bank,
  input wire [7:0]   access_pattern,
  input wire [127:0] access_wdata,
  input wire [511:0] table_data
);

  // Rule lookup outputs of both copies
  wire         grant [0:1];
  wire         done [0:1];
  wire [127:0] rdata [0:1];
  wire [3:0]   pass [0:1];
  wire [15:0]  action [0:1];
  wire [63:0]  rule [0:1];
  wire [63:0]  offset [0:1];
  wire [5:0]   before [0:1];
  wire         close [0:1];
  wire [15:0]  seq [0:1];
  wire [11:0]  close_class [0:1];
  wire         error [0:1];

  // Pins of the four rule tables, which the proof takes out of both copies
  wire [3:0]   enable [0:1];
  wire [3:0]   write [0:1];
  wire [31:0]  address [0:1];
  wire [511:0] wdata [0:1];

  // A table's output follows from its pins alone, and the pins are asserted alike below,
  // so both copies read one free value. It covers the macro model's x and a held read.
  pme_rule_lookup original (
    .clk(clk), .rst_n(rst_n), .event_valid(event_valid), .event_pattern(event_pattern),
    .event_offset(event_offset), .event_done(event_done), .event_tag(event_tag), .packet_valid(packet_valid),
    .packet_seq(packet_seq), .packet_class(packet_class), .access_request(access_request),
    .access_write(access_write), .access_bank(access_bank), .access_pattern(access_pattern),
    .access_wdata(access_wdata), .access_grant(grant[0]), .access_done(done[0]), .access_rdata(rdata[0]),
    .hit_pass(pass[0]), .hit_action(action[0]), .hit_rule(rule[0]), .hit_offset(offset[0]),
    .hit_before(before[0]), .close(close[0]), .close_seq(seq[0]), .close_class(close_class[0]),
    .tag_error(error[0]),
    .\g_bank[0].u_rule.enable (enable[0][0]), .\g_bank[0].u_rule.write (write[0][0]),
    .\g_bank[0].u_rule.addr (address[0][7:0]), .\g_bank[0].u_rule.wdata (wdata[0][127:0]),
    .\g_bank[0].u_rule.rdata (table_data[127:0]),
    .\g_bank[1].u_rule.enable (enable[0][1]), .\g_bank[1].u_rule.write (write[0][1]),
    .\g_bank[1].u_rule.addr (address[0][15:8]), .\g_bank[1].u_rule.wdata (wdata[0][255:128]),
    .\g_bank[1].u_rule.rdata (table_data[255:128]),
    .\g_bank[2].u_rule.enable (enable[0][2]), .\g_bank[2].u_rule.write (write[0][2]),
    .\g_bank[2].u_rule.addr (address[0][23:16]), .\g_bank[2].u_rule.wdata (wdata[0][383:256]),
    .\g_bank[2].u_rule.rdata (table_data[383:256]),
    .\g_bank[3].u_rule.enable (enable[0][3]), .\g_bank[3].u_rule.write (write[0][3]),
    .\g_bank[3].u_rule.addr (address[0][31:24]), .\g_bank[3].u_rule.wdata (wdata[0][511:384]),
    .\g_bank[3].u_rule.rdata (table_data[511:384])
  );

  pme_rule_lookup_mutant mutant (
    .clk(clk), .rst_n(rst_n), .event_valid(event_valid), .event_pattern(event_pattern),
    .event_offset(event_offset), .event_done(event_done), .event_tag(event_tag), .packet_valid(packet_valid),
    .packet_seq(packet_seq), .packet_class(packet_class), .access_request(access_request),
    .access_write(access_write), .access_bank(access_bank), .access_pattern(access_pattern),
    .access_wdata(access_wdata), .access_grant(grant[1]), .access_done(done[1]), .access_rdata(rdata[1]),
    .hit_pass(pass[1]), .hit_action(action[1]), .hit_rule(rule[1]), .hit_offset(offset[1]),
    .hit_before(before[1]), .close(close[1]), .close_seq(seq[1]), .close_class(close_class[1]),
    .tag_error(error[1]),
    .\g_bank[0].u_rule.enable (enable[1][0]), .\g_bank[0].u_rule.write (write[1][0]),
    .\g_bank[0].u_rule.addr (address[1][7:0]), .\g_bank[0].u_rule.wdata (wdata[1][127:0]),
    .\g_bank[0].u_rule.rdata (table_data[127:0]),
    .\g_bank[1].u_rule.enable (enable[1][1]), .\g_bank[1].u_rule.write (write[1][1]),
    .\g_bank[1].u_rule.addr (address[1][15:8]), .\g_bank[1].u_rule.wdata (wdata[1][255:128]),
    .\g_bank[1].u_rule.rdata (table_data[255:128]),
    .\g_bank[2].u_rule.enable (enable[1][2]), .\g_bank[2].u_rule.write (write[1][2]),
    .\g_bank[2].u_rule.addr (address[1][23:16]), .\g_bank[2].u_rule.wdata (wdata[1][383:256]),
    .\g_bank[2].u_rule.rdata (table_data[383:256]),
    .\g_bank[3].u_rule.enable (enable[1][3]), .\g_bank[3].u_rule.write (write[1][3]),
    .\g_bank[3].u_rule.addr (address[1][31:24]), .\g_bank[3].u_rule.wdata (wdata[1][511:384]),
    .\g_bank[3].u_rule.rdata (table_data[511:384])
  );

  // Banks in lockstep: done alike in every cycle, and the tags alike with it
  always @* begin
    assume (event_done == {4{event_done[0]}});
`ifndef SELF_TEST
    if (event_done[0])
      assume (event_tag == {4{event_tag[1:0]}});
`endif
  end

  // Table pins and every lookup output alike
  always @* begin
    assert (enable[0] == enable[1] && write[0] == write[1]);
    assert (address[0] == address[1] && wdata[0] == wdata[1]);
    assert (grant[0] == grant[1] && done[0] == done[1] && rdata[0] == rdata[1]);
    assert (pass[0] == pass[1] && action[0] == action[1] && rule[0] == rule[1]);
    assert (offset[0] == offset[1] && before[0] == before[1]);
    assert (close[0] == close[1] && seq[0] == seq[1] && close_class[0] == close_class[1]);
    assert (error[0] == error[1]);
  end

endmodule
