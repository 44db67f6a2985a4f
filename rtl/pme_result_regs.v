// Result partition registers

module pme_result_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rb_req,
  input  wire         rb_write,
  input  wire [15:0]  rb_addr,
  input  wire [31:0]  rb_wdata,
  output reg  [31:0]  rb_rdata,
  output reg          rb_ack,
  output reg          rule_request,
  output wire         rule_write,
  output wire [1:0]   rule_bank,
  output wire [7:0]   rule_pattern,
  output reg  [127:0] rule_data,
  input  wire         rule_grant,
  input  wire         rule_done,
  input  wire [127:0] rule_read_data,
  output reg          count_request,
  output wire         count_clear,
  output wire [1:0]   count_bank,
  output wire [7:0]   count_pattern,
  input  wire         count_grant,
  input  wire         count_done,
  input  wire [63:0]  count_value,
  output wire         snapshot_write,
  output wire [3:0]   snapshot_index,
  input  wire [31:0]  snapshot_status,
  input  wire [31:0]  snapshot_hit,
  input  wire [1:0]   snapshot_bank,
  input  wire         verdict_assembled,
  input  wire         tag_error
);

  // Hold the request until the next one
  reg         request;
  reg         request_write;
  reg  [15:0] request_address;
  reg  [31:0] request_data;

  always @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= rb_req;
  end

  always @(posedge clk) begin
    if (rb_req) begin
      request_write <= rb_write;
      request_address <= rb_addr;
      request_data <= rb_wdata;
    end
  end

  // Decode the offset
  wire aligned = request_address[1:0] == 2'd0;
  wire control_page = aligned & (request_address[15:6] == 10'd0);
  wire select_rule_data = control_page & (request_address[5:4] == 2'd0);
  wire select_rule_write = control_page & (request_address[5:2] == 4'h4);
  wire select_rule_read = control_page & (request_address[5:2] == 4'h5);
  wire select_snapshot = control_page & (request_address[5:2] == 4'h8);
  wire select_status = control_page & (request_address[5:2] == 4'h9);
  wire select_verdicts = control_page & (request_address[5:2] == 4'hA);
  wire select_snap_entry = aligned & (request_address[15:7] == 9'd2);
  wire select_count = aligned & (request_address[15:13] == 3'b100);
  wire select_count_low = select_count & ~request_address[2];
  wire select_count_high = select_count & request_address[2];

  wire write_now = request & request_write;
  wire start_rule = write_now & (select_rule_write | select_rule_read);
  wire start_count = request & select_count_low;
  wire immediate = request & ~start_rule & ~select_count_low;

  // Start table and counter accesses
  assign rule_write = ~request_address[2];
  assign rule_bank = request_data[9:8];
  assign rule_pattern = request_data[7:0];
  assign count_clear = request_write;
  assign count_bank = request_address[12:11];
  assign count_pattern = request_address[10:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      rule_request <= 1'b0;
      count_request <= 1'b0;
    end else begin
      if (start_rule)
        rule_request <= 1'b1;
      else if (rule_grant)
        rule_request <= 1'b0;
      if (start_count)
        count_request <= 1'b1;
      else if (count_grant)
        count_request <= 1'b0;
    end
  end

  // Stage and capture rules, one word at a time by decoded enable
  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_rule_word
      always @(posedge clk) begin
        if (write_now & select_rule_data & (request_address[3:2] == word))
          rule_data[32 * word +: 32] <= request_data;
        else if (rule_done & ~rule_write)
          rule_data[32 * word +: 32] <= rule_read_data[32 * word +: 32];
      end
    end
  endgenerate

  // High word of the last counter read
  reg [31:0] count_high;

  always @(posedge clk) begin
    if (count_done & ~count_clear)
      count_high <= count_value[63:32];
  end

  // Status and verdict count
  reg        status;
  reg [31:0] verdicts;

  always @(posedge clk) begin
    if (!rst_n) begin
      status <= 1'b0;
      verdicts <= 32'd0;
    end else begin
      if (tag_error)
        status <= 1'b1;
      else if (write_now & select_status & request_data[0])
        status <= 1'b0;
      if (verdict_assembled)
        verdicts <= verdicts + 32'd1;
    end
  end

  // Freeze the snapshot
  assign snapshot_write = write_now & select_snapshot;
  assign snapshot_index = request_address[6:3];

  // Select read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (select_rule_data)
      read_value = rule_data[32 * request_address[3:2] +: 32];
    if (select_snapshot)
      read_value = snapshot_status;
    if (select_status)
      read_value = {31'd0, status};
    if (select_verdicts)
      read_value = verdicts;
    if (select_snap_entry & ~request_address[2])
      read_value = snapshot_hit;
    if (select_snap_entry & request_address[2])
      read_value = {30'd0, snapshot_bank};
    if (select_count_high)
      read_value = count_high;
  end

  // Acknowledge with read data
  always @(posedge clk) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= 32'd0;
    end else begin
      rb_ack <= immediate | rule_done | count_done;
      if (immediate & ~request_write)
        rb_rdata <= read_value;
      else if (count_done & ~count_clear)
        rb_rdata <= count_value[31:0];
      else
        rb_rdata <= 32'd0;
    end
  end

endmodule
