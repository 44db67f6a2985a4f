// Signature matcher slice top

module pme_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         axi_clk,
  input  wire         axi_rst_n,
  input  wire         pb_clk,
  input  wire         pb_rst_n,

  input  wire         pl_valid,
  output wire         pl_ready,
  input  wire [31:0]  pl_data,
  input  wire         pl_sop,
  input  wire         pl_eop,
  input  wire [1:0]   pl_bytes,
  input  wire [11:0]  pl_class,

  output wire         vd_valid,
  input  wire         vd_ready,
  output wire [127:0] vd_data,

  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [19:0]  axi_awaddr,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [19:0]  axi_araddr,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp,

  input  wire [527:0] pbi_data,
  output wire [527:0] pbo_data,

  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_mode,
  input  wire [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [23:0]  scan_out
);

  // Reset synchronizers
  wire core_early_n;
  wire core_reset_n;
  wire axi_early_n;
  wire axi_reset_n;

  // The core logic enters reset two core_clk cycles after the ports close, so that the
  // AXI4-Lite readies, registered in axi_clk, are low before it does.
  pme_reset_sync #(.HOLD(1)) u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .rst_early_n (core_early_n),
    .rst_n       (core_reset_n)
  );

  pme_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_in_n    (axi_rst_n),
    .rst_early_n (axi_early_n),
    .rst_n       (axi_reset_n)
  );

  // Ports open only out of reset
  wire core_enable = core_early_n & core_reset_n;

  // Gate the verdict port from a synchronizer of its own in the south strip,
  // because the main one sits by the reset pin on the far edge of the die.
  wire verdict_early_n;
  wire verdict_reset_n;

  pme_reset_sync #(.HOLD(1)) u_verdict_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .rst_early_n (verdict_early_n),
    .rst_n       (verdict_reset_n)
  );

  wire verdict_enable = verdict_early_n & verdict_reset_n;
  wire axi_enable = axi_early_n & axi_reset_n;

  // Broadcast and descriptor
  wire         bc_valid;
  wire [31:0]  bc_data;
  wire         bc_sop;
  wire         bc_eop;
  wire [1:0]   bc_bytes;
  wire         bc_hold;
  wire         pk_valid;
  wire [15:0]  pk_seq;
  wire [11:0]  pk_class;
  wire [31:0]  packet_count;
  wire         hold_request;
  wire         rs_hold;

  pme_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .port_enable  (core_enable),
    .pl_valid     (pl_valid),
    .pl_ready     (pl_ready),
    .pl_data      (pl_data),
    .pl_sop       (pl_sop),
    .pl_eop       (pl_eop),
    .pl_bytes     (pl_bytes),
    .pl_class     (pl_class),
    .hold_request (hold_request),
    .rs_hold      (rs_hold),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_sop       (bc_sop),
    .bc_eop       (bc_eop),
    .bc_bytes     (bc_bytes),
    .bc_hold      (bc_hold),
    .pk_valid     (pk_valid),
    .pk_seq       (pk_seq),
    .pk_class     (pk_class),
    .packet_count (packet_count)
  );

  // AXI4-Lite side
  // The xfer_ handshake and the core reset status cross between axi_clk and core_clk without synchronizers.
  // axi_clk is core_clk divided by two, so these paths are timed as single-cycle core paths.
  wire         xfer_req;
  wire         xfer_write;
  wire [19:0]  xfer_addr;
  wire [31:0]  xfer_wdata;
  wire         xfer_ack;
  wire         xfer_busy;
  wire [31:0]  xfer_rdata;

  pme_axi_slave u_axi (
    .clk         (axi_clk),
    .rst_n       (axi_reset_n),
    .port_enable (axi_enable),
    .core_ready  (core_enable),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_busy   (xfer_busy),
    .xfer_rdata  (xfer_rdata)
  );

  // Register bus
  wire [3:0]   bank_req;
  wire [3:0]   bank_ack;
  wire [127:0] bank_rdata;
  wire         result_req;
  wire         result_ack;
  wire [31:0]  result_rdata;
  wire         rb_write;
  wire [15:0]  rb_addr;
  wire [31:0]  rb_wdata;

  pme_reg_bridge u_bridge (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .xfer_req     (xfer_req),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_busy    (xfer_busy),
    .xfer_rdata   (xfer_rdata),
    .packet_count (packet_count),
    .hold_request (hold_request),
    .bank_req     (bank_req),
    .bank_ack     (bank_ack),
    .bank_rdata   (bank_rdata),
    .result_req   (result_req),
    .result_ack   (result_ack),
    .result_rdata (result_rdata),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata)
  );

  // Bank events
  wire [3:0]   ev_valid;
  wire [31:0]  ev_pattern;
  wire [63:0]  ev_offset;
  wire [3:0]   ev_done;
  wire [7:0]   ev_tag;

  // Banks
  pme_bank u_bank0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .bc_sop     (bc_sop),
    .bc_eop     (bc_eop),
    .bc_bytes   (bc_bytes),
    .bc_hold    (bc_hold),
    .ev_valid   (ev_valid[0]),
    .ev_pattern (ev_pattern[7:0]),
    .ev_offset  (ev_offset[15:0]),
    .ev_done    (ev_done[0]),
    .ev_tag     (ev_tag[1:0]),
    .rb_req     (bank_req[0]),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_rdata   (bank_rdata[31:0]),
    .rb_ack     (bank_ack[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  pme_bank u_bank1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .bc_sop     (bc_sop),
    .bc_eop     (bc_eop),
    .bc_bytes   (bc_bytes),
    .bc_hold    (bc_hold),
    .ev_valid   (ev_valid[1]),
    .ev_pattern (ev_pattern[15:8]),
    .ev_offset  (ev_offset[31:16]),
    .ev_done    (ev_done[1]),
    .ev_tag     (ev_tag[3:2]),
    .rb_req     (bank_req[1]),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_rdata   (bank_rdata[63:32]),
    .rb_ack     (bank_ack[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  pme_bank u_bank2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .bc_sop     (bc_sop),
    .bc_eop     (bc_eop),
    .bc_bytes   (bc_bytes),
    .bc_hold    (bc_hold),
    .ev_valid   (ev_valid[2]),
    .ev_pattern (ev_pattern[23:16]),
    .ev_offset  (ev_offset[47:32]),
    .ev_done    (ev_done[2]),
    .ev_tag     (ev_tag[5:4]),
    .rb_req     (bank_req[2]),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_rdata   (bank_rdata[95:64]),
    .rb_ack     (bank_ack[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  pme_bank u_bank3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .bc_valid   (bc_valid),
    .bc_data    (bc_data),
    .bc_sop     (bc_sop),
    .bc_eop     (bc_eop),
    .bc_bytes   (bc_bytes),
    .bc_hold    (bc_hold),
    .ev_valid   (ev_valid[3]),
    .ev_pattern (ev_pattern[31:24]),
    .ev_offset  (ev_offset[63:48]),
    .ev_done    (ev_done[3]),
    .ev_tag     (ev_tag[7:6]),
    .rb_req     (bank_req[3]),
    .rb_write   (rb_write),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_rdata   (bank_rdata[127:96]),
    .rb_ack     (bank_ack[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // Result partition
  wire result_vd_valid;

  pme_result u_result (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .ev0_valid   (ev_valid[0]),
    .ev0_pattern (ev_pattern[7:0]),
    .ev0_offset  (ev_offset[15:0]),
    .ev0_done    (ev_done[0]),
    .ev0_tag     (ev_tag[1:0]),
    .ev1_valid   (ev_valid[1]),
    .ev1_pattern (ev_pattern[15:8]),
    .ev1_offset  (ev_offset[31:16]),
    .ev1_done    (ev_done[1]),
    .ev1_tag     (ev_tag[3:2]),
    .ev2_valid   (ev_valid[2]),
    .ev2_pattern (ev_pattern[23:16]),
    .ev2_offset  (ev_offset[47:32]),
    .ev2_done    (ev_done[2]),
    .ev2_tag     (ev_tag[5:4]),
    .ev3_valid   (ev_valid[3]),
    .ev3_pattern (ev_pattern[31:24]),
    .ev3_offset  (ev_offset[63:48]),
    .ev3_done    (ev_done[3]),
    .ev3_tag     (ev_tag[7:6]),
    .pk_valid    (pk_valid),
    .pk_seq      (pk_seq),
    .pk_class    (pk_class),
    .vd_valid    (result_vd_valid),
    .vd_ready    (vd_ready & verdict_enable),
    .vd_data     (vd_data),
    .rs_hold     (rs_hold),
    .rb_req      (result_req),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_rdata    (result_rdata),
    .rb_ack      (result_ack),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  assign vd_valid = result_vd_valid & verdict_enable;

  // Pass-through bus
  wire [527:0] pass_mid;

  pme_pass_stage u_pass_west (
    .clk      (pb_clk),
    .rst_in_n (pb_rst_n),
    .in_data  (pbi_data),
    .out_data (pass_mid)
  );

  pme_pass_stage u_pass_east (
    .clk      (pb_clk),
    .rst_in_n (pb_rst_n),
    .in_data  (pass_mid),
    .out_data (pbo_data)
  );

  // Top chains are stitched in the layout
  assign scan_out[23:20] = 4'd0;

endmodule
