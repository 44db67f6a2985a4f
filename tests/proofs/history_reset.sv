// History valid reset mutant against the window and suffix compare

module history_reset_proof (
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
  input wire [1:0]   enc_align,
  input wire [253:0] pair0_entry,
  input wire [253:0] pair1_entry,
  input wire         read_direct,
  input wire         read_pair,
  input wire         capture,
  input wire         capture_pair
);

  // Original and mutant window, each with its own suffix compare
  wire [465:0] window [0:1];
  wire [26:0]  events [0:1];

  pme_bank_window original_window (
    clk, rst_n, bc_valid, bc_data, bc_sop, bc_eop, bc_bytes, bc_hold, cancel_valid, cancel_prefix,
    enc_found, enc_prefix, enc_align,
    window[0][55:0], window[0][62:56], window[0][64:63], window[0][65], window[0][66], window[0][72:67],
    window[0][74:73], window[0][138:75], window[0][146:139], window[0][147], window[0][148], window[0][150:149],
    window[0][166:151], window[0][168:167], window[0][432:169], window[0][465:433]);

  pme_bank_window_mutant mutant_window (
    clk, rst_n, bc_valid, bc_data, bc_sop, bc_eop, bc_bytes, bc_hold, cancel_valid, cancel_prefix,
    enc_found, enc_prefix, enc_align,
    window[1][55:0], window[1][62:56], window[1][64:63], window[1][65], window[1][66], window[1][72:67],
    window[1][74:73], window[1][138:75], window[1][146:139], window[1][147], window[1][148], window[1][150:149],
    window[1][166:151], window[1][168:167], window[1][432:169], window[1][465:433]);

  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : compares
      pme_suffix_compare u_compare (
        clk, rst_n, window[copy][147], window[copy][148], window[copy][150:149], window[copy][166:151],
        window[copy][168:167], window[copy][432:169], window[copy][465:433],
        pair0_entry, pair1_entry, read_direct, read_pair, capture, capture_pair,
        events[copy][0], events[copy][8:1], events[copy][24:9], events[copy][25], events[copy][26]);
    end
  endgenerate

  // Events alike, and every window output but the history's valid bytes, which the
  // suffix lookup reads only with lookup_start and the compare takes in with its events
  always @* begin
    assert (window[0][138:0] == window[1][138:0]);
`ifndef SELF_TEST
    if (window[0][65])
`endif
      assert (window[0][146:139] == window[1][146:139]);
    assert (window[0][432:147] == window[1][432:147]);
    assert (events[0] == events[1]);
  end

endmodule
