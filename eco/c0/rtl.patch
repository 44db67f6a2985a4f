--- a/rtl/pme_axi_slave.v
+++ b/rtl/pme_axi_slave.v
@@ -49,8 +49,16 @@
   assign axi_arready = read_ready_q & port_enable;
   assign axi_bvalid = bvalid_q & port_enable;
   assign axi_rvalid = rvalid_q & port_enable;
-  assign axi_bresp = 2'b00;
-  assign axi_rresp = 2'b00;
+
+  // Responses
+  // The address of an access stays in xfer_addr from its start until its B or R handshake.
+  // DECERR for the unused region 0x60000 to 0xFFFFF, SLVERR for address bits 1:0 not zero
+  // in a used region, OKAY for every other access.
+  wire unused_region = xfer_addr[19] | (xfer_addr[18] & xfer_addr[17]);
+  wire misaligned = |xfer_addr[1:0];
+  wire [1:0] response = {unused_region | misaligned, unused_region};
+  assign axi_bresp = response;
+  assign axi_rresp = response;
 
   // Handshakes
   wire address_accept = axi_awready & axi_awvalid;
--- a/rtl/pme_reg_bridge.v
+++ b/rtl/pme_reg_bridge.v
@@ -33,7 +33,10 @@
   reg [4:0] select;
 
   // Region decode
-  wire [3:0] region = xfer_addr[19:16];
+  // An access with address bits 1:0 not zero decodes as the unused region 0xF0000, so it reaches
+  // no partition or register, changes nothing, reads zero and is answered at once.
+  wire misaligned = |xfer_addr[1:0];
+  wire [3:0] region = xfer_addr[19:16] | {4{misaligned}};
   wire to_bank = (region[3:2] == 2'b00);
   wire to_result = (region == 4'd4);
   wire to_top = (region == 4'd5);
