// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module four_state_tb;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         pb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         pb_rst_n = 1'b0;
  logic         pl_valid = 1'b0;
  logic [31:0]  pl_data = 32'h0;
  logic         pl_sop = 1'b0;
  logic         pl_eop = 1'b0;
  logic [1:0]   pl_bytes = 2'd0;
  logic [11:0]  pl_class = 12'h0;
  wire          pl_ready;
  wire          vd_valid;
  wire [127:0]  vd_data;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire [1:0]    axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  wire [527:0]  pbo_data;
  wire [23:0]   scan_out;
  int           errors = 0;

  pme_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .pb_clk      (pb_clk),
    .pb_rst_n    (pb_rst_n),
    .pl_valid    (pl_valid),
    .pl_ready    (pl_ready),
    .pl_data     (pl_data),
    .pl_sop      (pl_sop),
    .pl_eop      (pl_eop),
    .pl_bytes    (pl_bytes),
    .pl_class    (pl_class),
    .vd_valid    (vd_valid),
    .vd_ready    (1'b1),
    .vd_data     (vd_data),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (20'h0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'h0),
    .axi_wstrb   (4'h0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (20'h0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .pbi_data    (528'h0),
    .pbo_data    (pbo_data),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (24'h0),
    .scan_out    (scan_out)
  );

  // Clocks: axi_clk rises on every other core_clk edge
  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= ~axi_clk;
  always #0.4545 pb_clk = ~pb_clk;

  // Flag an unknown control output
  // The response fields (axi_rdata, axi_bresp, axi_rresp) are left out, because they count only
  // while axi_rvalid or axi_bvalid is asserted. In C0 the response codes are decoded from the
  // unreset xfer_addr register, so they stay unknown until the first access.
  task automatic check_controls(string when);
    logic [6:0] controls;
    controls = {pl_ready, vd_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
    if ($isunknown(controls)) begin
      errors++;
      $error("%s: control outputs %b (pl_ready vd_valid awready wready arready bvalid rvalid) hold an unknown", when, controls);
    end
  endtask

  initial begin
    int waited;

    // Hold every reset, then release them together
    $display("four-state: resets held for 12 core cycles");
    repeat (12) @(posedge core_clk);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    pb_rst_n <= 1'b1;

    // Check the idle slice after the synchronizers have released
    repeat (4) @(posedge core_clk);
    $display("four-state: checking control outputs for 200 idle cycles");
    repeat (200) begin
      @(negedge core_clk);
      check_controls("idle");
    end

    // Send one packet to tables that were never written
    $display("four-state: one packet with no table written");
    @(negedge core_clk);
    pl_valid = 1'b1;
    pl_sop = 1'b1;
    pl_data = 32'h47455420;
    for (int word = 0; word < 4; word++) begin
      @(posedge core_clk);
      waited = 0;
      while (pl_ready !== 1'b1 && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      if (pl_ready !== 1'b1) begin
        errors++;
        $error("pl_ready %b for 100 cycles", pl_ready);
        break;
      end
      @(negedge core_clk);
      pl_sop = 1'b0;
      pl_eop = (word == 2);
      pl_data = pl_data + 32'h01010101;
      if (word == 3)
        pl_valid = 1'b0;
    end
    pl_eop = 1'b0;

    // The verdict must come fully known, with no hit
    waited = 0;
    while (vd_valid !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      check_controls("packet");
      waited++;
    end
    if (vd_valid !== 1'b1) begin
      errors++;
      $error("no verdict within 100 cycles (vd_valid %b)", vd_valid);
    end else if ($isunknown(vd_data)) begin
      errors++;
      $error("verdict holds unknown bits: %h", vd_data);
    end else if (vd_data[94:90] != 5'd0) begin
      errors++;
      $error("verdict with no table written reports %0d hits", vd_data[94:90]);
    end else begin
      $display("four-state: verdict %h", vd_data);
    end

    repeat (20) begin
      @(negedge core_clk);
      check_controls("after the verdict");
    end

    if (errors == 0)
      $display("four-state: PASS");
    else
      $display("four-state: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
