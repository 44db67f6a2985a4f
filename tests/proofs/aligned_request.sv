// Alignment decode mutant of the bank's registers

module aligned_request_proof (
  input wire           clk,
  input wire           rst_n,
  input wire           rb_req,
  input wire           rb_write,
  input wire [15:0]    rb_addr,
  input wire [31:0]    rb_wdata,
  input wire [1791:0]  prefix_value,
  input wire [1791:0]  prefix_mask,
  input wire           access_done,
  input wire           access_capture,
  input wire [255:0]   access_rdata
);

  // Register ports of both copies
  wire [31:0]  rdata [0:1];
  wire         ack [0:1];
  wire [55:0]  value_write [0:1];
  wire [55:0]  mask_write [0:1];
  wire [31:0]  write_data [0:1];
  wire         cancel_valid [0:1];
  wire [5:0]   cancel_prefix [0:1];
  wire         access_start [0:1];
  wire         access_write [0:1];
  wire [8:0]   access_entry [0:1];
  wire [255:0] suffix_data [0:1];

  pme_bank_regs #(.NUM_PREFIXES(56)) original_regs (
    clk, rst_n, rb_req, rb_write, rb_addr, rb_wdata, rdata[0], ack[0], prefix_value, prefix_mask,
    value_write[0], mask_write[0], write_data[0], cancel_valid[0], cancel_prefix[0], access_start[0],
    access_write[0], access_entry[0], access_done, access_capture, access_rdata, suffix_data[0]);

  pme_bank_regs_mutant #(.NUM_PREFIXES(56)) mutant_regs (
    clk, rst_n, rb_req, rb_write, rb_addr, rb_wdata, rdata[1], ack[1], prefix_value, prefix_mask,
    value_write[1], mask_write[1], write_data[1], cancel_valid[1], cancel_prefix[1], access_start[1],
    access_write[1], access_entry[1], access_done, access_capture, access_rdata, suffix_data[1]);

  // Addresses are word aligned, and the result of any other access is undefined
`ifndef SELF_TEST
  always @*
    if (rb_req)
      assume (rb_addr[1:0] == 2'd0);
`endif

  // Every output alike
  always @* begin
    assert (rdata[0] == rdata[1] && ack[0] == ack[1]);
    assert (value_write[0] == value_write[1] && mask_write[0] == mask_write[1] && write_data[0] == write_data[1]);
    assert (cancel_valid[0] == cancel_valid[1] && cancel_prefix[0] == cancel_prefix[1]);
    assert (access_start[0] == access_start[1] && access_write[0] == access_write[1]);
    assert (access_entry[0] == access_entry[1] && suffix_data[0] == suffix_data[1]);
  end

endmodule
