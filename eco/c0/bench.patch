--- a/model/pme_model.sv
+++ b/model/pme_model.sv
@@ -24,10 +24,33 @@
     logic [3:0]  action;
   } pme_hit_t;
 
+  // AXI4-Lite response codes
+  localparam logic [1:0] RESP_OKAY = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+  localparam logic [1:0] RESP_DECERR = 2'b11;
+
   function automatic int table_key(int kind, int bank, int index);
     return (kind << 16) | (bank << 12) | index;
   endfunction
 
+  // Response of an AXI4-Lite access
+  function automatic logic [1:0] access_response(logic [19:0] address);
+    if (address >= 20'h60000)
+      return RESP_DECERR;
+    if (address[1:0] != 2'b00)
+      return RESP_SLVERR;
+    return RESP_OKAY;
+  endfunction
+
+  // An access with an error response changes nothing and reads zero
+  function automatic bit access_takes_effect(logic [19:0] address);
+    return access_response(address) == RESP_OKAY;
+  endfunction
+
+  function automatic logic [31:0] response_data(logic [19:0] address, logic [31:0] register_value);
+    return access_takes_effect(address) ? register_value : 32'h0;
+  endfunction
+
   function automatic logic [2:0] suffix_hash(logic [7:0] b0, logic [7:0] b1);
     logic [15:0] x;
     x = {b0, b1};
--- a/tb/pme_bench.sv
+++ b/tb/pme_bench.sv
@@ -561,8 +561,9 @@
             request.write_answered = 1'b1;
             vif.axi_bready_next = 1'b0;
             check_response_time(request.write_address, vif.axi_cycle - request.address_edge, request.start_resets);
-            if (vif.axi_bresp !== 2'b00)
-              fail($sformatf("write to %h answered %b", request.write_address, vif.axi_bresp));
+            if (vif.axi_bresp !== access_response(request.write_address))
+              fail($sformatf("write to %h answered %b, model %b", request.write_address, vif.axi_bresp,
+                             access_response(request.write_address)));
             write_done(request.write_address);
           end
           if (request.read_request && request.read_address_done && !request.read_answered && vif.axi_rvalid === 1'b1) begin
@@ -570,8 +571,10 @@
             last_r_core = vif.core_cycle;
             vif.axi_rready_next = 1'b0;
             check_response_time(request.read_address, vif.axi_cycle - request.read_address_edge, request.start_resets);
-            if (vif.axi_rresp !== 2'b00)
-              fail($sformatf("read of %h answered %b", request.read_address, vif.axi_rresp));
+            if (vif.axi_rresp !== access_response(request.read_address))
+              fail($sformatf("read of %h answered %b, model %b", request.read_address, vif.axi_rresp,
+                             access_response(request.read_address)));
+            check_read_data(request.read_address, vif.axi_rdata);
             request.read_data = vif.axi_rdata;
           end
           if ((!request.write_request || request.write_answered) && (!request.read_request || request.read_answered)) begin
@@ -631,12 +634,45 @@
         fail($sformatf("access to %h answered after %0d axi_clk cycles", address, cycles));
     endfunction
 
-    // Record a register write at its address handshake
+    // Registers that read a constant: ID, and zero where no readable register is decoded
+    function automatic bit constant_register(logic [19:0] address, output logic [31:0] value);
+      logic [15:0] offset;
+      offset = address[15:0];
+      value = 32'h0;
+      case (address[19:16])
+        4'h4: return !(offset < 16'h0010 || (offset >= RESULT_SNAPSHOT && offset <= RESULT_VERDICTS) ||
+                       (offset >= RESULT_SNAP_HIT && offset < 16'h0180) || (offset >= RESULT_COUNT && offset < 16'hA000));
+        4'h5: begin
+          if (offset == TOP_ID)
+            value = ID_VALUE;
+          return offset != TOP_PACKETS;
+        end
+        default: begin
+          if (offset < 16'h0200)
+            return int'(offset) / 8 >= tables.num_prefixes;
+          return !(offset >= BANK_SUFFIX_DATA && offset < BANK_SUFFIX_DATA + 32) && offset != BANK_INFO;
+        end
+      endcase
+    endfunction
+
+    // Check the data of every read that gets an error or reads a constant
+    function automatic void check_read_data(logic [19:0] address, logic [31:0] data);
+      logic [31:0] value;
+      value = 32'h0;
+      if (access_takes_effect(address) && !constant_register(address, value))
+        return;
+      if (data !== response_data(address, value))
+        fail($sformatf("read of %h returned %h, model %h", address, data, response_data(address, value)));
+    endfunction
+
+    // Record a register write at its address handshake. A write with an error response changes nothing.
     function automatic void write_accepted(logic [19:0] address, logic [31:0] data);
       int bank;
       logic [15:0] offset;
       bank = int'(address[17:16]);
       offset = address[15:0];
+      if (!access_takes_effect(address))
+        return;
       if (address[19:18] == 2'b00) begin
         if (offset < 16'h0200) begin
           int p;
@@ -706,7 +742,7 @@
           events[i].open = 1'b0;
           events[i].b_cycle = vif.core_cycle;
         end
-      if (address[19:16] == 4'h4 && offset >= RESULT_COUNT && offset[2] == 1'b0) begin
+      if (access_takes_effect(address) && address[19:16] == 4'h4 && offset >= RESULT_COUNT && offset[2] == 1'b0) begin
         int key;
         key = int'(offset - RESULT_COUNT) / 8;
         counter_state[key].clear_b = vif.core_cycle;
