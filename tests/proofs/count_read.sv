// Counter file read enable mutant against the counters and the result registers, with the bridge

module count_read_proof (
  input wire         clk,
  input wire         rst_n,
  input wire [3:0]   event_valid,
  input wire [31:0]  event_pattern,
  input wire         xfer_req,
  input wire         xfer_write,
  input wire [19:0]  xfer_addr,
  input wire [31:0]  xfer_wdata,
  input wire [31:0]  packet_count,
  input wire [3:0]   bank_ack,
  input wire [127:0] bank_rdata,
  input wire         rule_grant,
  input wire         rule_done,
  input wire [127:0] rule_rdata,
  input wire [31:0]  snapshot_status,
  input wire [31:0]  snapshot_hit,
  input wire [1:0]   snapshot_bank,
  input wire         verdict_assembled,
  input wire         tag_error,
  input wire [511:0] read_data,
  input wire [511:0] idle_data,
  input wire [511:0] original_idle_data
);

  // One bridge and one set of result registers, which the original counters answer
  wire        rb_req;
  wire        rb_write;
  wire [15:0] rb_addr;
  wire [31:0] rb_wdata;
  wire [31:0] rb_rdata;
  wire        rb_ack;

  pme_reg_bridge u_bridge (
    .clk         (clk),
    .rst_n       (rst_n),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (),
    .xfer_busy   (),
    .xfer_rdata  (),
    .packet_count(packet_count),
    .hold_request(),
    .bank_req    (),
    .bank_ack    (bank_ack),
    .bank_rdata  (bank_rdata),
    .result_req  (rb_req),
    .result_ack  (rb_ack),
    .result_rdata(rb_rdata),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata)
  );

  wire        count_request;
  wire        count_clear;
  wire [1:0]  count_bank;
  wire [7:0]  count_pattern;
  wire        grant [0:1];
  wire        done [0:1];
  wire [63:0] value [0:1];

  pme_result_regs u_regs (
    clk, rst_n, rb_req, rb_write, rb_addr, rb_wdata, rb_rdata, rb_ack, , , , , , rule_grant, rule_done,
    rule_rdata, count_request, count_clear, count_bank, count_pattern, grant[0], done[0], value[0], , ,
    snapshot_status, snapshot_hit, snapshot_bank, verdict_assembled, tag_error);

  // Pins of the eight counter files, which the proof takes out of both copies
  wire [7:0]   read_enable [0:1];
  wire [55:0]  read_address [0:1];
  wire [7:0]   write_enable [0:1];
  wire [55:0]  write_address [0:1];
  wire [511:0] write_data [0:1];
  reg  [511:0] file_out [0:1];

  pme_counters original (
    .clk(clk), .rst_n(rst_n), .event_valid(event_valid), .event_pattern(event_pattern),
    .access_request(count_request), .access_clear(count_clear), .access_bank(count_bank),
    .access_pattern(count_pattern), .access_grant(grant[0]), .access_done(done[0]), .access_value(value[0]),
    .\g_bank[0].u_count_low.rd_enable (read_enable[0][0]), .\g_bank[0].u_count_low.rd_addr (read_address[0][6:0]),
    .\g_bank[0].u_count_low.rd_data (file_out[0][63:0]), .\g_bank[0].u_count_low.wr_enable (write_enable[0][0]),
    .\g_bank[0].u_count_low.wr_addr (write_address[0][6:0]), .\g_bank[0].u_count_low.wr_data (write_data[0][63:0]),
    .\g_bank[0].u_count_high.rd_enable (read_enable[0][1]), .\g_bank[0].u_count_high.rd_addr (read_address[0][13:7]),
    .\g_bank[0].u_count_high.rd_data (file_out[0][127:64]), .\g_bank[0].u_count_high.wr_enable (write_enable[0][1]),
    .\g_bank[0].u_count_high.wr_addr (write_address[0][13:7]), .\g_bank[0].u_count_high.wr_data (write_data[0][127:64]),
    .\g_bank[1].u_count_low.rd_enable (read_enable[0][2]), .\g_bank[1].u_count_low.rd_addr (read_address[0][20:14]),
    .\g_bank[1].u_count_low.rd_data (file_out[0][191:128]), .\g_bank[1].u_count_low.wr_enable (write_enable[0][2]),
    .\g_bank[1].u_count_low.wr_addr (write_address[0][20:14]), .\g_bank[1].u_count_low.wr_data (write_data[0][191:128]),
    .\g_bank[1].u_count_high.rd_enable (read_enable[0][3]), .\g_bank[1].u_count_high.rd_addr (read_address[0][27:21]),
    .\g_bank[1].u_count_high.rd_data (file_out[0][255:192]), .\g_bank[1].u_count_high.wr_enable (write_enable[0][3]),
    .\g_bank[1].u_count_high.wr_addr (write_address[0][27:21]), .\g_bank[1].u_count_high.wr_data (write_data[0][255:192]),
    .\g_bank[2].u_count_low.rd_enable (read_enable[0][4]), .\g_bank[2].u_count_low.rd_addr (read_address[0][34:28]),
    .\g_bank[2].u_count_low.rd_data (file_out[0][319:256]), .\g_bank[2].u_count_low.wr_enable (write_enable[0][4]),
    .\g_bank[2].u_count_low.wr_addr (write_address[0][34:28]), .\g_bank[2].u_count_low.wr_data (write_data[0][319:256]),
    .\g_bank[2].u_count_high.rd_enable (read_enable[0][5]), .\g_bank[2].u_count_high.rd_addr (read_address[0][41:35]),
    .\g_bank[2].u_count_high.rd_data (file_out[0][383:320]), .\g_bank[2].u_count_high.wr_enable (write_enable[0][5]),
    .\g_bank[2].u_count_high.wr_addr (write_address[0][41:35]), .\g_bank[2].u_count_high.wr_data (write_data[0][383:320]),
    .\g_bank[3].u_count_low.rd_enable (read_enable[0][6]), .\g_bank[3].u_count_low.rd_addr (read_address[0][48:42]),
    .\g_bank[3].u_count_low.rd_data (file_out[0][447:384]), .\g_bank[3].u_count_low.wr_enable (write_enable[0][6]),
    .\g_bank[3].u_count_low.wr_addr (write_address[0][48:42]), .\g_bank[3].u_count_low.wr_data (write_data[0][447:384]),
    .\g_bank[3].u_count_high.rd_enable (read_enable[0][7]), .\g_bank[3].u_count_high.rd_addr (read_address[0][55:49]),
    .\g_bank[3].u_count_high.rd_data (file_out[0][511:448]), .\g_bank[3].u_count_high.wr_enable (write_enable[0][7]),
    .\g_bank[3].u_count_high.wr_addr (write_address[0][55:49]), .\g_bank[3].u_count_high.wr_data (write_data[0][511:448])
  );

  pme_counters_mutant mutant (
    .clk(clk), .rst_n(rst_n), .event_valid(event_valid), .event_pattern(event_pattern),
    .access_request(count_request), .access_clear(count_clear), .access_bank(count_bank),
    .access_pattern(count_pattern), .access_grant(grant[1]), .access_done(done[1]), .access_value(value[1]),
    .\g_bank[0].u_count_low.rd_enable (read_enable[1][0]), .\g_bank[0].u_count_low.rd_addr (read_address[1][6:0]),
    .\g_bank[0].u_count_low.rd_data (file_out[1][63:0]), .\g_bank[0].u_count_low.wr_enable (write_enable[1][0]),
    .\g_bank[0].u_count_low.wr_addr (write_address[1][6:0]), .\g_bank[0].u_count_low.wr_data (write_data[1][63:0]),
    .\g_bank[0].u_count_high.rd_enable (read_enable[1][1]), .\g_bank[0].u_count_high.rd_addr (read_address[1][13:7]),
    .\g_bank[0].u_count_high.rd_data (file_out[1][127:64]), .\g_bank[0].u_count_high.wr_enable (write_enable[1][1]),
    .\g_bank[0].u_count_high.wr_addr (write_address[1][13:7]), .\g_bank[0].u_count_high.wr_data (write_data[1][127:64]),
    .\g_bank[1].u_count_low.rd_enable (read_enable[1][2]), .\g_bank[1].u_count_low.rd_addr (read_address[1][20:14]),
    .\g_bank[1].u_count_low.rd_data (file_out[1][191:128]), .\g_bank[1].u_count_low.wr_enable (write_enable[1][2]),
    .\g_bank[1].u_count_low.wr_addr (write_address[1][20:14]), .\g_bank[1].u_count_low.wr_data (write_data[1][191:128]),
    .\g_bank[1].u_count_high.rd_enable (read_enable[1][3]), .\g_bank[1].u_count_high.rd_addr (read_address[1][27:21]),
    .\g_bank[1].u_count_high.rd_data (file_out[1][255:192]), .\g_bank[1].u_count_high.wr_enable (write_enable[1][3]),
    .\g_bank[1].u_count_high.wr_addr (write_address[1][27:21]), .\g_bank[1].u_count_high.wr_data (write_data[1][255:192]),
    .\g_bank[2].u_count_low.rd_enable (read_enable[1][4]), .\g_bank[2].u_count_low.rd_addr (read_address[1][34:28]),
    .\g_bank[2].u_count_low.rd_data (file_out[1][319:256]), .\g_bank[2].u_count_low.wr_enable (write_enable[1][4]),
    .\g_bank[2].u_count_low.wr_addr (write_address[1][34:28]), .\g_bank[2].u_count_low.wr_data (write_data[1][319:256]),
    .\g_bank[2].u_count_high.rd_enable (read_enable[1][5]), .\g_bank[2].u_count_high.rd_addr (read_address[1][41:35]),
    .\g_bank[2].u_count_high.rd_data (file_out[1][383:320]), .\g_bank[2].u_count_high.wr_enable (write_enable[1][5]),
    .\g_bank[2].u_count_high.wr_addr (write_address[1][41:35]), .\g_bank[2].u_count_high.wr_data (write_data[1][383:320]),
    .\g_bank[3].u_count_low.rd_enable (read_enable[1][6]), .\g_bank[3].u_count_low.rd_addr (read_address[1][48:42]),
    .\g_bank[3].u_count_low.rd_data (file_out[1][447:384]), .\g_bank[3].u_count_low.wr_enable (write_enable[1][6]),
    .\g_bank[3].u_count_low.wr_addr (write_address[1][48:42]), .\g_bank[3].u_count_low.wr_data (write_data[1][447:384]),
    .\g_bank[3].u_count_high.rd_enable (read_enable[1][7]), .\g_bank[3].u_count_high.rd_addr (read_address[1][55:49]),
    .\g_bank[3].u_count_high.rd_data (file_out[1][511:448]), .\g_bank[3].u_count_high.wr_enable (write_enable[1][7]),
    .\g_bank[3].u_count_high.wr_addr (write_address[1][55:49]), .\g_bank[3].u_count_high.wr_data (write_data[1][511:448])
  );

  genvar file;
  generate
    for (file = 0; file < 8; file = file + 1) begin : files

      // A read returns the entry, the same in both copies when both read it. A cycle
      // without a read leaves each copy's output unknown on its own, which covers the
      // macro model's x and an output that holds the last read.
      always @(posedge clk) begin
        file_out[0][64*file +: 64] <= read_enable[0][file] ? read_data[64*file +: 64] :
                                                             original_idle_data[64*file +: 64];
        file_out[1][64*file +: 64] <= read_enable[1][file] ? read_data[64*file +: 64] : idle_data[64*file +: 64];
      end

      // The mutant reads wherever the original reads, at its address, and writes alike
      always @* begin
        if (read_enable[0][file])
          assert (read_enable[1][file] && read_address[1][7*file +: 7] == read_address[0][7*file +: 7]);
        assert (write_enable[0][file] == write_enable[1][file]);
        if (write_enable[0][file])
          assert (write_address[1][7*file +: 7] == write_address[0][7*file +: 7] &&
                  write_data[1][64*file +: 64] == write_data[0][64*file +: 64]);
      end
    end
  endgenerate

  // Follow the bank of each granted access to its answer two cycles later
  reg [1:0] granted_bank [0:1];

  always @(posedge clk) begin
    granted_bank[0] <= count_bank;
    granted_bank[1] <= granted_bank[0];
  end

  // Counter answers alike, the value where the registers take it from the read of its bank.
  // The rule port is left free, so an early answer there can move the bank select during a
  // counter access, and the value then comes from no read.
  always @* begin
    assert (grant[0] == grant[1] && done[0] == done[1]);
`ifndef SELF_TEST
    if (done[0] && !count_clear && count_bank == granted_bank[1])
`endif
      assert (value[0] == value[1]);
  end

endmodule
