// Reset synchronizer

module pme_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_early_n,
  output wire rst_n
);

  reg stage1_n;
  reg stage2_n;
  reg stage3_n;

  // Synchronize in two flops, then hold the logic in reset one cycle longer.
  // The ports are gated from the second flop, the synchronizer's output, since
  // the first may be metastable; the logic then leaves reset after the ports.
  always @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  assign rst_early_n = stage2_n;
  assign rst_n = stage3_n;

endmodule
