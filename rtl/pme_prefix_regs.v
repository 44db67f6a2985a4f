// Prefix value and mask registers

module pme_prefix_regs #(
  parameter NUM_PREFIXES = 48
) (
  input  wire                       clk,
  input  wire                       rst_n,
  input  wire                       scan_en,
  input  wire [NUM_PREFIXES-1:0]    value_write,
  input  wire [NUM_PREFIXES-1:0]    mask_write,
  input  wire [31:0]                write_data,
  output wire [NUM_PREFIXES*32-1:0] prefix_value,
  output wire [NUM_PREFIXES*32-1:0] prefix_mask,
  output wire [NUM_PREFIXES-1:0]    prefix_live
);

  wire data_nonzero = |write_data;

  genvar p;
  generate
    for (p = 0; p < NUM_PREFIXES; p = p + 1) begin : word
      wire       value_clk;
      wire       mask_clk;
      reg [31:0] value;
      reg [31:0] mask;
      reg        live;

      pme_clock_gate u_value_gate (
        .clk      (clk),
        .enable   (value_write[p]),
        .scan_en  (scan_en),
        .gated_clk(value_clk)
      );

      // The reset opens the mask gate so that the mask clears
      pme_clock_gate u_mask_gate (
        .clk      (clk),
        .enable   (mask_write[p] | ~rst_n),
        .scan_en  (scan_en),
        .gated_clk(mask_clk)
      );

      always @(posedge value_clk)
        value <= write_data;

      always @(posedge mask_clk) begin
        mask <= write_data & {32{rst_n}};
        live <= data_nonzero & rst_n;
      end

      assign prefix_value[32*p +: 32] = value;
      assign prefix_mask[32*p +: 32] = mask;
      assign prefix_live[p] = live;
    end
  endgenerate

endmodule
