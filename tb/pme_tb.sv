// Chinhoyi-PME slice testbench

module pme_tb;

  import pme_bench_pkg::*;

  pme_tb_if bus ();
  pme_bench bench;

  logic [23:0] scan_out;
  real         period_ns = 1.0;

  pme_top dut (
    .core_clk    (bus.core_clk),
    .core_rst_n  (bus.core_rst_n),
    .axi_clk     (bus.axi_clk),
    .axi_rst_n   (bus.axi_rst_n),
    .pb_clk      (bus.pb_clk),
    .pb_rst_n    (bus.pb_rst_n),
    .pl_valid    (bus.pl_valid),
    .pl_ready    (bus.pl_ready),
    .pl_data     (bus.pl_data),
    .pl_sop      (bus.pl_sop),
    .pl_eop      (bus.pl_eop),
    .pl_bytes    (bus.pl_bytes),
    .pl_class    (bus.pl_class),
    .vd_valid    (bus.vd_valid),
    .vd_ready    (bus.vd_ready),
    .vd_data     (bus.vd_data),
    .axi_awvalid (bus.axi_awvalid),
    .axi_awready (bus.axi_awready),
    .axi_awaddr  (bus.axi_awaddr),
    .axi_wvalid  (bus.axi_wvalid),
    .axi_wready  (bus.axi_wready),
    .axi_wdata   (bus.axi_wdata),
    .axi_wstrb   (bus.axi_wstrb),
    .axi_bvalid  (bus.axi_bvalid),
    .axi_bready  (bus.axi_bready),
    .axi_bresp   (bus.axi_bresp),
    .axi_arvalid (bus.axi_arvalid),
    .axi_arready (bus.axi_arready),
    .axi_araddr  (bus.axi_araddr),
    .axi_rvalid  (bus.axi_rvalid),
    .axi_rready  (bus.axi_rready),
    .axi_rdata   (bus.axi_rdata),
    .axi_rresp   (bus.axi_rresp),
    .pbi_data    (bus.pbi_data),
    .pbo_data    (bus.pbo_data),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (24'h0),
    .scan_out    (scan_out)
  );

  // Run core_clk from the period plusarg. axi_clk toggles on every core rising edge, in the same step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      bus.core_clk = 1'b1;
      bus.axi_clk = !bus.axi_clk;
      #(period_ns / 2.0);
      bus.core_clk = 1'b0;
    end
  end

  // Run pb_clk at 0.909 ns with alternating half periods
  initial begin
    #0.173;
    forever begin
      #0.454;
      bus.pb_clk = 1'b1;
      #0.455;
      bus.pb_clk = 1'b0;
    end
  end

  // Drive the inputs here, not through the bench's handle. Verilator 5.046 does not wake logic that
  // depends on a signal written through a virtual interface with a nonblocking assignment.
  always @(posedge bus.core_clk) begin
    if (bench != null)
      bench.core_edge();
    bus.pl_valid <= bus.pl_valid_next;
    bus.pl_data <= bus.pl_data_next;
    bus.pl_sop <= bus.pl_sop_next;
    bus.pl_eop <= bus.pl_eop_next;
    bus.pl_bytes <= bus.pl_bytes_next;
    bus.pl_class <= bus.pl_class_next;
    bus.vd_ready <= bus.vd_ready_next;
    bus.core_sync2_before <= bus.core_sync2;
    bus.core_sync2 <= bus.core_sync1;
    bus.core_sync1 <= bus.core_sync0;
    bus.core_sync0 <= bus.core_rst_n;
    bus.core_cycle <= bus.core_cycle + 1;
  end

  always @(posedge bus.axi_clk) begin
    if (bench != null)
      bench.axi_edge();
    bus.axi_awvalid <= bus.axi_awvalid_next;
    bus.axi_awaddr <= bus.axi_awaddr_next;
    bus.axi_wvalid <= bus.axi_wvalid_next;
    bus.axi_wdata <= bus.axi_wdata_next;
    bus.axi_wstrb <= bus.axi_wstrb_next;
    bus.axi_bready <= bus.axi_bready_next;
    bus.axi_arvalid <= bus.axi_arvalid_next;
    bus.axi_araddr <= bus.axi_araddr_next;
    bus.axi_rready <= bus.axi_rready_next;
    bus.axi_sync2 <= bus.axi_sync1;
    bus.axi_sync1 <= bus.axi_sync0;
    bus.axi_sync0 <= bus.axi_rst_n;
    bus.axi_cycle <= bus.axi_cycle + 1;
  end

  always @(posedge bus.pb_clk) begin
    if (bench != null)
      bench.pb_edge();
    bus.pbi_data <= bus.pbi_data_next;
    bus.pb_sync2 <= bus.pb_sync1;
    bus.pb_sync1 <= bus.pb_sync0;
    bus.pb_sync0 <= bus.pb_rst_n;
    bus.pb_cycle <= bus.pb_cycle + 1;
  end

  initial begin
    bench = new;
    bench.vif = bus;
    if (!$value$plusargs("period_ns=%f", bench.period_ns))
      bench.period_ns = 1.0;
    bench.run();
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(400000.0 * period_ns);
    $display("BENCH FAIL: watchdog, the run did not finish");
    $error("watchdog");
    $finish;
  end

endmodule
