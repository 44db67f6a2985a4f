// Reset synchronizer

module pme_reset_sync #(
  // 1 to reset the logic two cycles after the ports close, rather than one,
  // and release it at the same edge as with 0
  parameter integer HOLD = 0
) (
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

  generate
    if (HOLD) begin : g_hold
      reg stage4_n;
      reg stage5_n;

      // Enter the logic's reset one cycle after the third flop falls, and leave it when
      // the third flop rises, as without the hold. After a reset that the first flop
      // took at one edge only, leave it one cycle after it entered instead, and keep
      // the ports closed until then.
      always @(posedge clk) begin
        stage4_n <= stage3_n;
        stage5_n <= stage4_n;
      end

      assign rst_n = stage4_n | (stage2_n & stage3_n & ~stage5_n);
      assign rst_early_n = stage2_n & stage3_n & rst_n;
    end else begin : g_plain
      assign rst_n = stage3_n;
      assign rst_early_n = stage2_n;
    end
  endgenerate

endmodule
