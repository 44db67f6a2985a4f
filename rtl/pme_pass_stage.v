// Pass-through register stage

module pme_pass_stage #(
  parameter WIDTH = 528
) (
  input  wire             clk,
  input  wire             rst_in_n,
  input  wire [WIDTH-1:0] in_data,
  output reg  [WIDTH-1:0] out_data
);

  wire rst_n;

  // Synchronize the reset beside the stage it clears, because one reset
  // register cannot reach both edge strips of the die within a pb_clk cycle.
  pme_reset_sync u_reset (
    .clk         (clk),
    .rst_in_n    (rst_in_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_early_n (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rst_n       (rst_n)
  );

  // Clear on reset, else pass
  always @(posedge clk) begin
    if (!rst_n)
      out_data <= {WIDTH{1'b0}};
    else
      out_data <= in_data;
  end

endmodule
