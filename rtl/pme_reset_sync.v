// Reset synchronizer

module pme_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_early_n,
  output wire rst_n
);

  reg stage1_n;
  reg stage2_n;

  // Assert and release on the clock
  always @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_early_n = stage1_n;
  assign rst_n = stage2_n;

endmodule
