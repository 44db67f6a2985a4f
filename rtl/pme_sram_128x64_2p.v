// Two-port register file wrapper, 128 x 64

module pme_sram_128x64_2p (
  input  wire        clk,
  input  wire        rd_enable,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data,
  input  wire        wr_enable,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data
);

  // Whole-word writes only
  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (rd_enable),
    .raddr_in (rd_addr),
    .rdata_out(rd_data),
    .wclk     (clk),
    .wen_in   (wr_enable),
    .waddr_in (wr_addr),
    .wdata_in (wr_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
