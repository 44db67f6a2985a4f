// Chinhoyi-PME testbench signals

interface pme_tb_if;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic pb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic pb_rst_n = 1'b0;

  // Payload and verdict
  logic         pl_valid = 1'b0;
  logic         pl_ready;
  logic [31:0]  pl_data = '0;
  logic         pl_sop = 1'b0;
  logic         pl_eop = 1'b0;
  logic [1:0]   pl_bytes = '0;
  logic [11:0]  pl_class = '0;
  logic         vd_valid;
  logic         vd_ready = 1'b0;
  logic [127:0] vd_data;

  // AXI4-Lite
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [19:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hF;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [19:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // Pass-through bus
  logic [527:0] pbi_data = '0;
  logic [527:0] pbo_data;

  // Values for the next edge, written by the bench
  logic [19:0] axi_araddr_next = '0;
  logic axi_arvalid_next = 1'b0;
  logic [19:0] axi_awaddr_next = '0;
  logic axi_awvalid_next = 1'b0;
  logic axi_bready_next = 1'b0;
  logic axi_rready_next = 1'b0;
  logic [31:0] axi_wdata_next = '0;
  logic [3:0] axi_wstrb_next = 4'hF;
  logic axi_wvalid_next = 1'b0;
  logic [527:0] pbi_data_next = '0;
  logic [1:0] pl_bytes_next = '0;
  logic [11:0] pl_class_next = '0;
  logic [31:0] pl_data_next = '0;
  logic pl_eop_next = 1'b0;
  logic pl_sop_next = 1'b0;
  logic pl_valid_next = 1'b0;
  logic vd_ready_next = 1'b0;

  // Edge counts and reset synchronizers as the bench sees them; sync1 and
  // sync2 are the synchronized stage and the logic's reset
  longint core_cycle = 0;
  logic   core_sync0 = 1'b0;
  logic   core_sync1 = 1'b0;
  logic   core_sync2 = 1'b0;
  logic   core_sync2_before = 1'b0;
  longint axi_cycle = 0;
  logic   axi_sync0 = 1'b0;
  logic   axi_sync1 = 1'b0;
  logic   axi_sync2 = 1'b0;
  longint pb_cycle = 0;
  logic   pb_sync0 = 1'b0;
  logic   pb_sync1 = 1'b0;
  logic   pb_sync2 = 1'b0;

endinterface
