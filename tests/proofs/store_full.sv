// Full store mutant of the verdict FIFO, behind the ingress that counts its packets

module store_full_proof (
  input wire         clk,
  input wire         rst_n,
  input wire         port_enable,
  input wire         pl_valid,
  input wire [31:0]  pl_data,
  input wire         pl_sop,
  input wire         pl_eop,
  input wire [1:0]   pl_bytes,
  input wire [11:0]  pl_class,
  input wire         hold_request,
  input wire         push,
  input wire [127:0] push_data,
  input wire         vd_ready
);

  // Ingress, held by the original FIFO
  wire pl_ready;
  wire pk_valid;
  wire rs_hold [0:1];

  pme_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enable  (port_enable),
    .pl_valid     (pl_valid),
    .pl_ready     (pl_ready),
    .pl_data      (pl_data),
    .pl_sop       (pl_sop),
    .pl_eop       (pl_eop),
    .pl_bytes     (pl_bytes),
    .pl_class     (pl_class),
    .hold_request (hold_request),
    .rs_hold      (rs_hold[0]),
    .bc_valid     (),
    .bc_data      (),
    .bc_sop       (),
    .bc_eop       (),
    .bc_bytes     (),
    .bc_hold      (),
    .pk_valid     (pk_valid),
    .pk_seq       (),
    .pk_class     (),
    .packet_count ()
  );

  // Original and mutant FIFO
  wire         vd_valid [0:1];
  wire [127:0] vd_data [0:1];

  pme_verdict_fifo original_fifo (
    clk, rst_n, pk_valid, push, push_data, vd_ready, vd_valid[0], vd_data[0], rs_hold[0]);

  pme_verdict_fifo_mutant mutant_fifo (
    clk, rst_n, pk_valid, push, push_data, vd_ready, vd_valid[1], vd_data[1], rs_hold[1]);

  // Packets as the interface defines them: accepted words from one with pl_sop to one with pl_eop
  reg in_packet = 1'b0;
  wire accepted = pl_valid & pl_ready;

  always @(posedge clk)
    if (!rst_n)
      in_packet <= 1'b0;
    else if (accepted)
      in_packet <= !pl_eop;

  // Count the packets that have no verdict yet, since the result partition pushes one for each
  reg [4:0] open_packets = 5'd0;

  always @(posedge clk)
    if (!rst_n)
      open_packets <= 5'd0;
    else
      open_packets <= open_packets + {4'd0, pk_valid} - {4'd0, push};

`ifndef SELF_TEST
  always @* begin
    if (accepted)
      assume (pl_sop == !in_packet);
    if (push)
      assume (open_packets != 5'd0);
  end
`endif

  // Port and hold alike
  always @*
    assert (vd_valid[0] == vd_valid[1] && vd_data[0] == vd_data[1] && rs_hold[0] == rs_hold[1]);

endmodule
