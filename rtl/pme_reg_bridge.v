// Register bridge to the partitions

module pme_reg_bridge (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         xfer_req,
  input  wire         xfer_write,
  input  wire [19:0]  xfer_addr,
  input  wire [31:0]  xfer_wdata,
  output reg          xfer_ack,
  output reg          xfer_busy,
  output reg  [31:0]  xfer_rdata,

  input  wire [31:0]  packet_count,
  output reg          hold_request,

  output reg  [3:0]   bank_req,
  input  wire [3:0]   bank_ack,
  input  wire [127:0] bank_rdata,
  output reg          result_req,
  input  wire         result_ack,
  input  wire [31:0]  result_rdata,
  output reg          rb_write,
  output reg  [15:0]  rb_addr,
  output reg  [31:0]  rb_wdata
);

  localparam [31:0] ID_VALUE = 32'h504D4531;

  reg       waiting;
  reg [3:0] wait_count;
  reg [4:0] select;

  // Region decode
  wire [3:0] region = xfer_addr[19:16];
  wire to_bank = (region[3:2] == 2'b00);
  wire to_result = (region == 4'd4);
  wire to_top = (region == 4'd5);
  wire start = xfer_req & ~xfer_busy;

  wire [3:0] bank_hit;
  assign bank_hit[0] = to_bank & (region[1:0] == 2'd0);
  assign bank_hit[1] = to_bank & (region[1:0] == 2'd1);
  assign bank_hit[2] = to_bank & (region[1:0] == 2'd2);
  assign bank_hit[3] = to_bank & (region[1:0] == 2'd3);

  // Top registers
  wire id_hit = to_top & (xfer_addr[15:2] == 14'd0);
  wire packets_hit = to_top & (xfer_addr[15:2] == 14'd1);
  wire [31:0] top_rdata = ({32{id_hit}} & ID_VALUE) | ({32{packets_hit}} & packet_count);

  // Answer of the selected partition
  wire partition_ack = |({result_ack, bank_ack} & select);
  wire [31:0] partition_rdata = ({32{select[0]}} & bank_rdata[31:0]) |
                                ({32{select[1]}} & bank_rdata[63:32]) |
                                ({32{select[2]}} & bank_rdata[95:64]) |
                                ({32{select[3]}} & bank_rdata[127:96]) |
                                ({32{select[4]}} & result_rdata);

  // Sequence one access
  // A request still high after a core reset is started again, so an access accepted before the reset completes.
  always @(posedge clk) begin
    if (!rst_n) begin
      xfer_busy <= 1'b0;
      xfer_ack <= 1'b0;
      waiting <= 1'b0;
      wait_count <= 4'd0;
      select <= 5'd0;
      bank_req <= 4'd0;
      result_req <= 1'b0;
      rb_write <= 1'b0;
      hold_request <= 1'b0;
    end else begin
      bank_req <= {4{start}} & bank_hit;
      result_req <= start & to_result;
      // Ask ingress for a hold after every 16 cycles without an answer, so that the partitions free a table port
      hold_request <= waiting & ~partition_ack & (wait_count == 4'd15);

      if (start) begin
        xfer_busy <= 1'b1;
        xfer_ack <= ~(to_bank | to_result);
        waiting <= to_bank | to_result;
        wait_count <= 4'd0;
        select <= {to_result, bank_hit};
        rb_write <= xfer_write;
      end else if (waiting) begin
        wait_count <= wait_count + 4'd1;
        if (partition_ack) begin
          waiting <= 1'b0;
          xfer_ack <= 1'b1;
        end
      end else if (xfer_ack & ~xfer_req) begin
        xfer_ack <= 1'b0;
        xfer_busy <= 1'b0;
      end
    end
  end

  // Access fields
  always @(posedge clk) begin
    if (start) begin
      rb_addr <= xfer_addr[15:0];
      rb_wdata <= xfer_wdata;
    end
  end

  // Read data
  always @(posedge clk) begin
    if (start)
      xfer_rdata <= top_rdata;
    else if (waiting & partition_ack)
      xfer_rdata <= partition_rdata;
  end

endmodule
