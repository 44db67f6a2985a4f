// Reset synchronizer

module pme_reset_sync #(
  // Flops after the third, by which the logic's reset follows the ports' gate at both ends
  parameter integer HOLD = 0
) (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_early_n,
  output wire rst_n
);

  reg          stage1_n;
  reg          stage2_n;
  reg [HOLD:0] stage3_n;

  // Synchronize in two flops, then hold the logic in reset one cycle longer,
  // or 1 + HOLD cycles. The ports are gated from the second flop, the
  // synchronizer's output, since the first may be metastable, and from every
  // later one, so that they stay closed from the second flop's fall until the
  // logic leaves reset, even after a pulse that only one edge takes.
  integer i;
  always @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
    stage3_n[0] <= stage2_n;
    for (i = 1; i <= HOLD; i = i + 1)
      stage3_n[i] <= stage3_n[i - 1];
  end

  assign rst_early_n = stage2_n & (&stage3_n);
  assign rst_n = stage3_n[HOLD];

endmodule
