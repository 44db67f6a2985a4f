// Unwritten prefix entry between the window's lanes

module tag_prefix_entry_proof (
  input wire         clk,
  input wire         rst_n,
  input wire         bc_valid,
  input wire [31:0]  bc_data,
  input wire         bc_sop,
  input wire         bc_eop,
  input wire [1:0]   bc_bytes,
  input wire         bc_hold,
  input wire         cancel_valid,
  input wire [5:0]   cancel_prefix,
  input wire         enc_found,
  input wire [5:0]   enc_prefix,
  input wire [1:0]   enc_align
);

  // Two windows on the same inputs
  // No lane writes tag_prefix[7], so the proof gives each copy its own free
  // value there in every cycle, and equal outputs show that nothing reads it.
  wire [465:0] window [0:1];

  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : windows
      pme_bank_window u_window (
        clk, rst_n, bc_valid, bc_data, bc_sop, bc_eop, bc_bytes, bc_hold, cancel_valid, cancel_prefix,
        enc_found, enc_prefix, enc_align,
        window[copy][55:0], window[copy][62:56], window[copy][64:63], window[copy][65], window[copy][66],
        window[copy][72:67], window[copy][74:73], window[copy][138:75], window[copy][146:139], window[copy][147],
        window[copy][148], window[copy][150:149], window[copy][166:151], window[copy][168:167],
        window[copy][432:169], window[copy][465:433]);
    end
  endgenerate

  // Every output alike
  always @*
    assert (window[0] == window[1]);

endmodule
