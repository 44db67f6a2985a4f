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

  reg        address_held;
  reg        data_held;
  reg        read_held;
  reg        address_ready_q;
  reg        data_ready_q;
  reg        read_ready_q;
  reg        bvalid_q;
  reg        rvalid_q;
  reg        write_first;
  reg [19:0] write_addr;
  reg [31:0] write_data;
  reg [19:0] read_addr;

  // Port outputs
  assign axi_awready = address_ready_q & port_enable;
  assign axi_wready = data_ready_q & port_enable;
  assign axi_arready = read_ready_q & port_enable;
  assign axi_bvalid = bvalid_q & port_enable;
  assign axi_rvalid = rvalid_q & port_enable;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // Handshakes
  wire address_accept = axi_awready & axi_awvalid;
  wire data_accept = axi_wready & axi_wvalid;
  wire read_accept = axi_arready & axi_arvalid;
  wire write_done = axi_bvalid & axi_bready;
  wire read_done = axi_rvalid & axi_rready;

  // Start an access once the bridge is idle; it may still be finishing one from before an AXI reset.
  // A write is accepted when the later of its address and data is taken. Held accesses start in
  // the order of acceptance, and a write goes first when a write and a read are accepted together.
  wire idle = ~xfer_req & ~bvalid_q & ~rvalid_q & ~xfer_busy & ~xfer_ack;
  wire address_full = address_held | address_accept;
  wire data_full = data_held | data_accept;
  wire read_full = read_held | read_accept;
  wire write_held = address_held & data_held;
  wire write_arrives = address_full & data_full & ~write_held;
  wire start_write = idle & write_held & (write_first | ~read_held);
  wire start_read = idle & read_held & ~(write_held & write_first);

  wire address_held_next = address_full & ~start_write;
  wire data_held_next = data_full & ~start_write;
  wire read_held_next = read_full & ~start_read;

  // Ready registers follow the core's reset also while the AXI domain is in reset,
  // so that a transfer can complete in the first cycle after the reset ends.
  always @(posedge clk) begin
    if (!rst_n) begin
      address_ready_q <= core_ready;
      data_ready_q <= core_ready;
      read_ready_q <= core_ready;
    end else begin
      address_ready_q <= ~address_held_next & core_ready;
      data_ready_q <= ~data_held_next & core_ready;
      read_ready_q <= ~read_held_next & core_ready;
    end
  end

  // Control
  always @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      xfer_req <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      write_first <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      read_held <= read_held_next;

      // The held write is older than the held read unless the read was held, and not
      // started, when the write arrived; once that read starts, the write is the older.
      if (write_arrives)
        write_first <= ~(read_held & ~start_read);
      else if (start_read)
        write_first <= 1'b1;

      if (start_write | start_read)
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

  // Held requests
  always @(posedge clk) begin
    if (address_accept)
      write_addr <= axi_awaddr;
    if (data_accept)
      write_data <= axi_wdata;
    if (read_accept)
      read_addr <= axi_araddr;
  end

  // Access handed to the bridge
  // Its address and write data stay until the next access starts, so that an access that a
  // core reset cuts off is carried out again with its own data when the reset ends.
  always @(posedge clk) begin
    if (start_write) begin
      xfer_write <= 1'b1;
      xfer_addr <= write_addr;
      xfer_wdata <= write_data;
    end else if (start_read) begin
      xfer_write <= 1'b0;
      xfer_addr <= read_addr;
    end
  end

  // Read data
  always @(posedge clk) begin
    if (xfer_req & xfer_ack & ~xfer_write)
      axi_rdata <= xfer_rdata;
  end

endmodule
