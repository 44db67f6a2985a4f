// Pass-through register stage

module pme_pass_stage #(
  parameter WIDTH = 528
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] in_data,
  output reg  [WIDTH-1:0] out_data
);

  // Clear on reset, else pass
  always @(posedge clk) begin
    if (!rst_n)
      out_data <= {WIDTH{1'b0}};
    else
      out_data <= in_data;
  end

endmodule
