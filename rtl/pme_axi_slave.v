// AXI4-Lite slave

module pme_axi_slave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_enable,
  input  wire        core_ready,

  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [19:0] axi_awaddr,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  input  wire [31:0] axi_wdata,
  output wire        axi_bvalid,
  input  wire        axi_bready,
  output wire [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  input  wire [19:0] axi_araddr,
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output reg  [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,

  output reg         xfer_req,
  output reg         xfer_write,
  output reg  [19:0] xfer_addr,
  output reg  [31:0] xfer_wdata,
  input  wire        xfer_ack,
  input  wire        xfer_busy,
  input  wire [31:0] xfer_rdata
);

  reg write_ready_q;
  reg read_ready_q;
  reg bvalid_q;
  reg rvalid_q;

  // Port outputs
  assign axi_awready = write_ready_q & port_enable;
  assign axi_wready = write_ready_q & port_enable;
  assign axi_arready = read_ready_q & port_enable;
  assign axi_bvalid = bvalid_q & port_enable;
  assign axi_rvalid = rvalid_q & port_enable;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // Handshakes
  wire write_accept = axi_awready & axi_awvalid & axi_wvalid;
  wire read_accept = axi_arready & axi_arvalid;
  wire write_done = axi_bvalid & axi_bready;
  wire read_done = axi_rvalid & axi_rready;

  // Raise ready only for a request that is already waiting, so that an address is never taken without its data.
  // Wait for the bridge to be idle as well, since it may still be finishing an access from before an AXI reset.
  wire idle = ~xfer_req & ~bvalid_q & ~rvalid_q & ~write_ready_q & ~read_ready_q;
  wire can_start = idle & ~xfer_busy & ~xfer_ack & core_ready;
  wire write_waiting = axi_awvalid & axi_wvalid;

  // Control
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      xfer_req <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      write_ready_q <= can_start & write_waiting;
      read_ready_q <= can_start & ~write_waiting & axi_arvalid;

      if (write_accept | read_accept)
        xfer_req <= 1'b1;
      else if (xfer_ack)
        xfer_req <= 1'b0;

      if (xfer_req & xfer_ack & xfer_write)
        bvalid_q <= 1'b1;
      else if (write_done)
        bvalid_q <= 1'b0;

      if (xfer_req & xfer_ack & ~xfer_write)
        rvalid_q <= 1'b1;
      else if (read_done)
        rvalid_q <= 1'b0;
    end
  end

  // Access held for the bridge
  always @(posedge clk) begin
    if (write_accept) begin
      xfer_write <= 1'b1;
      xfer_addr <= axi_awaddr;
      xfer_wdata <= axi_wdata;
    end else if (read_accept) begin
      xfer_write <= 1'b0;
      xfer_addr <= axi_araddr;
    end
  end

  // Read data
  always @(posedge clk) begin
    if (xfer_req & xfer_ack & ~xfer_write)
      axi_rdata <= xfer_rdata;
  end

endmodule
