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
--- a/tb/pme_tb_pkg.sv
+++ b/tb/pme_tb_pkg.sv
@@ -249,6 +249,8 @@
     bit          done = 1'b0;
     longint      address_edge = 0;
     longint      read_address_edge = 0;
+    longint      write_cycles = 0;
+    longint      read_cycles = 0;
     int          start_resets = 0;
     int          waited = 0;
   endclass
--- a/tb/pme_bench.sv
+++ b/tb/pme_bench.sv
@@ -12,6 +12,11 @@
   localparam int AXI_RESPONSE_LIMIT = 40;
   localparam int COUNTER_SLACK = 24;
   localparam int LIST_PREFIX = 44;
+  localparam int ERROR_PREFIX = 6;
+
+  // Unused region: bit 19 alone, bits 18 and 17 together, all three, its edges and misaligned addresses
+  localparam logic [19:0] UNUSED_ADDRESSES [10] = '{20'h60000, 20'h7FFFC, 20'hFFFFC, 20'h80000, 20'h9FFF8,
+                                                   20'hA5554, 20'hC0008, 20'hE0000, 20'h60001, 20'hBFFFF};
 
   class pme_bench;
 
@@ -566,18 +571,23 @@
           if (request.write_request && request.address_done && !request.write_answered && vif.axi_bvalid === 1'b1) begin
             request.write_answered = 1'b1;
             vif.axi_bready_next = 1'b0;
-            check_response_time(request.write_address, vif.axi_cycle - request.address_edge, request.start_resets);
-            if (vif.axi_bresp !== 2'b00)
-              fail($sformatf("write to %h answered %b", request.write_address, vif.axi_bresp));
+            request.write_cycles = vif.axi_cycle - request.address_edge;
+            check_response_time(request.write_address, request.write_cycles, request.start_resets);
+            if (vif.axi_bresp !== access_response(request.write_address))
+              fail($sformatf("write to %h answered %b, model %b", request.write_address, vif.axi_bresp,
+                             access_response(request.write_address)));
             write_done(request.write_address);
           end
           if (request.read_request && request.read_address_done && !request.read_answered && vif.axi_rvalid === 1'b1) begin
             request.read_answered = 1'b1;
             last_r_core = vif.core_cycle;
             vif.axi_rready_next = 1'b0;
-            check_response_time(request.read_address, vif.axi_cycle - request.read_address_edge, request.start_resets);
-            if (vif.axi_rresp !== 2'b00)
-              fail($sformatf("read of %h answered %b", request.read_address, vif.axi_rresp));
+            request.read_cycles = vif.axi_cycle - request.read_address_edge;
+            check_response_time(request.read_address, request.read_cycles, request.start_resets);
+            if (vif.axi_rresp !== access_response(request.read_address))
+              fail($sformatf("read of %h answered %b, model %b", request.read_address, vif.axi_rresp,
+                             access_response(request.read_address)));
+            check_read_data(request.read_address, vif.axi_rdata);
             request.read_data = vif.axi_rdata;
           end
           if ((!request.write_request || request.write_answered) && (!request.read_request || request.read_answered)) begin
@@ -637,12 +647,45 @@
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
@@ -712,7 +755,7 @@
           events[i].open = 1'b0;
           events[i].b_cycle = vif.core_cycle;
         end
-      if (address[19:16] == 4'h4 && offset >= RESULT_COUNT && offset[2] == 1'b0) begin
+      if (access_takes_effect(address) && address[19:16] == 4'h4 && offset >= RESULT_COUNT && offset[2] == 1'b0) begin
         int key;
         key = int'(offset - RESULT_COUNT) / 8;
         counter_state[key].clear_b = vif.core_cycle;
@@ -2672,6 +2715,388 @@
       check_totals();
     endtask
 
+    // ------------------------------------------------------------------
+    // Error responses
+
+    function automatic pme_axi_request write_access(logic [19:0] address, logic [31:0] data);
+      pme_axi_request request;
+      request = new;
+      request.write_request = 1'b1;
+      request.write_address = address;
+      request.write_data = data;
+      return request;
+    endfunction
+
+    function automatic pme_axi_request read_access(logic [19:0] address);
+      pme_axi_request request;
+      request = new;
+      request.read_request = 1'b1;
+      request.read_address = address;
+      return request;
+    endfunction
+
+    // Run one access and give its response time in axi_clk cycles
+    task automatic timed_access(input pme_axi_request request, output longint cycles);
+      axi_access(request);
+      if (request.lost)
+        fail($sformatf("access to %h lost", request.write_request ? request.write_address : request.read_address));
+      cycles = request.write_request ? request.write_cycles : request.read_cycles;
+    endtask
+
+    // Data for an error write: an entry or rule that the register would write or copy, else random
+    function automatic logic [31:0] error_write_data(logic [19:0] address);
+      logic [15:0] offset;
+      offset = {address[15:2], 2'b00};
+      if (address[19:18] == 2'b00 && (offset == BANK_SUFFIX_WRITE || offset == BANK_SUFFIX_READ))
+        return 32'(8 * ERROR_PREFIX);
+      if (address[19:16] == 4'h4 && (offset == RESULT_RULE_WRITE || offset == RESULT_RULE_READ))
+        return {22'h0, 2'(rng.range(0, 3)), 8'h66};
+      return rng.next();
+    endfunction
+
+    // Signature ERR0 to ERR3, one for each bank
+    function automatic pme_packet error_test_packet(logic [11:0] pkt_class);
+      return packet_of("xxERR0ERR1ERR2ERR3xx", pkt_class);
+    endfunction
+
+    // Misaligned accesses in every used region, and accesses to the unused region, change no register,
+    // table, counter or snapshot, and reads of them return zero
+    task automatic check_error_accesses();
+      pme_tables plan;
+      pme_snapshot_check snapshot;
+      logic [7:0] tail[$];
+      logic [19:0] targets[$];
+      logic [31:0] data;
+
+      // Program the signatures, count a few matches and freeze a snapshot
+      plan = plan_without_masks();
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        plan.prefix_value[b][ERROR_PREFIX] = {"ERR", 8'(8'h30 + b)};
+        plan.prefix_mask[b][ERROR_PREFIX] = 32'hFFFFFFFF;
+        for (int h = 0; h < 8; h++)
+          plan.write_suffix(b, 8 * ERROR_PREFIX + h, suffix_entry(1'b1, 0, 8'h66, tail));
+        plan.write_rule(b, 8'h66, rule_entry(1'b1, 6, 16'h6600 + b, 0, 0, 0, 16'hFFFF));
+      end
+      program_tables(plan);
+      for (int b = 0; b < NUM_BANKS; b++)
+        clear_counter(b, 8'h66);
+      for (int i = 0; i < 5; i++)
+        pending.push_back(error_test_packet(12'(i)));
+      drain(4000);
+      freeze_snapshot(snapshot);
+      for (int i = 0; i < 3; i++)
+        pending.push_back(error_test_packet(12'(i)));
+      drain(4000);
+
+      // Stage known data
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        for (int i = 0; i < 8; i++)
+          write_register(bank_address(b, BANK_SUFFIX_DATA + 16'(4 * i)), rng.next());
+        write_register(prefix_address(b, 5, 1'b0), rng.next());
+      end
+      for (int i = 0; i < 4; i++)
+        write_register(RESULT_BASE | 20'(RESULT_RULE_DATA + 4 * i), rng.next());
+
+      // Write and read every register at offsets 1, 2 and 3
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        targets.push_back(bank_address(b, 16'h0000));
+        targets.push_back(prefix_address(b, 5, 1'b0));
+        targets.push_back(prefix_address(b, 5, 1'b1));
+        targets.push_back(prefix_address(b, ERROR_PREFIX, 1'b1));
+        targets.push_back(bank_address(b, BANK_SUFFIX_DATA + 16'(4 * b)));
+        targets.push_back(bank_address(b, BANK_SUFFIX_WRITE));
+        targets.push_back(bank_address(b, BANK_SUFFIX_READ));
+        targets.push_back(bank_address(b, BANK_INFO));
+        targets.push_back(counter_address(b, 8'h66, 1'b0));
+        targets.push_back(counter_address(b, 8'h66, 1'b1));
+        targets.push_back(RESULT_BASE | 20'(RESULT_RULE_DATA + 4 * b));
+      end
+      targets.push_back(RESULT_BASE | RESULT_RULE_WRITE);
+      targets.push_back(RESULT_BASE | RESULT_RULE_READ);
+      targets.push_back(RESULT_BASE | RESULT_SNAPSHOT);
+      targets.push_back(RESULT_BASE | RESULT_STATUS);
+      targets.push_back(RESULT_BASE | RESULT_VERDICTS);
+      targets.push_back(RESULT_BASE | RESULT_SNAP_HIT);
+      targets.push_back(TOP_BASE | TOP_ID);
+      targets.push_back(TOP_BASE | TOP_PACKETS);
+      foreach (targets[i])
+        for (int k = 1; k < 4; k++) begin
+          write_register(targets[i] | 20'(k), error_write_data(targets[i]));
+          read_register(targets[i] | 20'(k), data);
+        end
+      $display("[%0.1f ns] %0d misaligned writes and reads answered", $realtime, 6 * targets.size());
+
+      // Write and read the unused region
+      foreach (UNUSED_ADDRESSES[i]) begin
+        write_register(UNUSED_ADDRESSES[i], 32'hFFFFFFFF);
+        read_register(UNUSED_ADDRESSES[i], data);
+      end
+      $display("[%0.1f ns] %0d writes and reads of the unused region answered", $realtime, 2 * $size(UNUSED_ADDRESSES));
+
+      // Read everything back
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        expect_register(prefix_address(b, 5, 1'b0), tables.prefix_value[b][5], "PREFIX_VALUE after error writes");
+        expect_register(prefix_address(b, 5, 1'b1), tables.prefix_mask[b][5], "PREFIX_MASK after error writes");
+        expect_register(prefix_address(b, ERROR_PREFIX, 1'b1), tables.prefix_mask[b][ERROR_PREFIX],
+                        "PREFIX_MASK after error writes");
+        for (int i = 0; i < 8; i++)
+          expect_register(bank_address(b, BANK_SUFFIX_DATA + 16'(4 * i)), suffix_staging[b][32 * i +: 32],
+                          "SUFFIX_DATA after error writes");
+        expect_register(bank_address(b, BANK_INFO), 32'(tables.num_prefixes), "BANK_INFO after error writes");
+      end
+      for (int i = 0; i < 4; i++)
+        expect_register(RESULT_BASE | 20'(RESULT_RULE_DATA + 4 * i), rule_staging[32 * i +: 32],
+                        "RULE_DATA after error writes");
+      read_snapshot(snapshot);
+      settle_snapshot_checks();
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        expect_counter(b, 8'h66, 8, "counter after misaligned clears");
+        check_suffix_readback(b, 8 * ERROR_PREFIX);
+        check_rule_readback(b, 8'h66);
+      end
+      check_totals();
+
+      // Match the signatures again
+      for (int i = 0; i < 2; i++)
+        pending.push_back(error_test_packet(12'h0E0));
+      drain(4000);
+      for (int b = 0; b < NUM_BANKS; b++)
+        expect_counter(b, 8'h66, 10, "counter after error accesses");
+      settle_counter_checks();
+      $display("[%0.1f ns] registers, tables, counters and snapshot unchanged by error accesses", $realtime);
+    endtask
+
+    // An error access takes no longer than an OKAY access to the same register
+    task automatic compare_response_time(logic [19:0] address, string region);
+      pme_axi_request request;
+      logic [31:0] value;
+      longint okay_read;
+      longint okay_write;
+      longint cycles;
+
+      request = read_access(address);
+      timed_access(request, okay_read);
+      value = request.read_data;
+      timed_access(write_access(address, value), okay_write);
+      for (int k = 1; k < 4; k++) begin
+        timed_access(read_access(address | 20'(k)), cycles);
+        if (cycles > okay_read)
+          fail($sformatf("misaligned read of %h answered after %0d cycles, aligned after %0d", address | 20'(k),
+                         cycles, okay_read));
+        timed_access(write_access(address | 20'(k), ~value), cycles);
+        if (cycles > okay_write)
+          fail($sformatf("misaligned write to %h answered after %0d cycles, aligned after %0d", address | 20'(k),
+                         cycles, okay_write));
+      end
+      $display("[%0.1f ns] %s: aligned read %0d and write %0d axi_clk cycles, misaligned no longer", $realtime,
+               region, okay_read, okay_write);
+    endtask
+
+    // Aligned accesses to offsets that no register uses, and writes to read-only registers, are OKAY
+    task automatic check_okay_accesses();
+      logic [19:0] unused_offsets[$];
+      logic [31:0] data;
+
+      unused_offsets = '{TOP_BASE | 20'h0008, TOP_BASE | 20'hFFFC, bank_address(0, 16'h0204),
+                         bank_address(1, 16'h0900), bank_address(2, 16'h084C), bank_address(3, 16'hFFFC),
+                         RESULT_BASE | 20'h0018, RESULT_BASE | 20'h002C, RESULT_BASE | 20'h0180};
+      foreach (unused_offsets[i]) begin
+        write_register(unused_offsets[i], 32'hFFFFFFFF);
+        read_register(unused_offsets[i], data);
+      end
+      read_register(RESULT_BASE | 20'hA000, data);
+      read_register(RESULT_BASE | 20'hFFFC, data);
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        write_register(bank_address(b, BANK_INFO), 32'h000000FF);
+        expect_register(bank_address(b, BANK_INFO), 32'(tables.num_prefixes), "BANK_INFO after a write");
+      end
+      write_register(TOP_BASE | TOP_ID, 32'h0);
+      write_register(TOP_BASE | TOP_PACKETS, 32'hFFFFFFFF);
+      write_register(RESULT_BASE | RESULT_VERDICTS, 32'hFFFFFFFF);
+      read_register(TOP_BASE | TOP_ID, data);
+      check_totals();
+      $display("[%0.1f ns] unused offsets and read-only registers answered OKAY", $realtime);
+    endtask
+
+    // Error accesses back to back with OKAY accesses, and writes and reads presented together
+    task automatic check_error_sequences();
+      pme_axi_request requests[$];
+      logic [19:0] rule_word;
+      logic [31:0] value;
+      logic [31:0] data;
+
+      rule_word = RESULT_BASE | 20'(RESULT_RULE_DATA + 8);
+      value = rng.next();
+      requests.push_back(write_access(rule_word, value));
+      requests.push_back(write_access(rule_word | 20'h1, ~value));
+      requests.push_back(read_access(rule_word));
+      requests.push_back(read_access(rule_word | 20'h2));
+      requests.push_back(write_access(20'h7FFFC, ~value));
+      requests.push_back(read_access(TOP_BASE | TOP_ID));
+      requests.push_back(read_access(TOP_BASE | 20'h0003));
+      requests.push_back(write_access(prefix_address(2, 5, 1'b0) | 20'h1, ~value));
+      requests.push_back(read_access(prefix_address(2, 5, 1'b0)));
+      requests.push_back(read_access(20'hFFFFC));
+      requests.push_back(write_access(bank_address(1, BANK_SUFFIX_DATA) | 20'h3, ~value));
+      requests.push_back(read_access(rule_word));
+      requests.push_back(read_access(bank_address(1, BANK_SUFFIX_DATA)));
+      foreach (requests[i])
+        axi_queue.push_back(requests[i]);
+      while (!requests[requests.size() - 1].done)
+        after_axi_edge();
+      foreach (requests[i])
+        if (requests[i].lost)
+          fail($sformatf("access %0d of a back-to-back sequence lost", i));
+      if (requests[2].read_data !== value || requests[11].read_data !== value)
+        fail($sformatf("RULE_DATA[2] reads %h and %h between error writes, written %h", requests[2].read_data,
+                       requests[11].read_data, value));
+      if (requests[8].read_data !== tables.prefix_value[2][5])
+        fail($sformatf("PREFIX_VALUE[5] of bank 2 reads %h after an error write, written %h", requests[8].read_data,
+                       tables.prefix_value[2][5]));
+      if (requests[12].read_data !== suffix_staging[1][31:0])
+        fail($sformatf("SUFFIX_DATA[0] of bank 1 reads %h after an error write, written %h", requests[12].read_data,
+                       suffix_staging[1][31:0]));
+      $display("[%0.1f ns] %0d accesses back to back, errors among them", $realtime, requests.size());
+
+      // A write and a read together, with one or both in error; the write still goes first
+      axi_write_and_read(rule_word | 20'h2, ~value, rule_word, data);
+      if (data !== value)
+        fail($sformatf("read presented with an error write to RULE_DATA[2] returned %h, not %h", data, value));
+      axi_write_and_read(rule_word, ~value, rule_word | 20'h1, data);
+      expect_register(rule_word, ~value, "RULE_DATA[2] written together with an error read");
+      axi_write_and_read(20'h60000, value, 20'hFFFFC, data);
+      axi_write_and_read(RESULT_BASE | RESULT_RULE_WRITE | 20'h3, {22'h0, 2'd1, 8'h66}, TOP_BASE | 20'h0001, data);
+      axi_write_and_read(prefix_address(1, ERROR_PREFIX, 1'b1) | 20'h2, 32'h0, 20'hBFFFC, data);
+      axi_write_and_read(20'hC0000, value, TOP_BASE | TOP_ID, data);
+      if (data !== ID_VALUE)
+        fail($sformatf("ID presented with an error write reads %h", data));
+      expect_register(prefix_address(1, ERROR_PREFIX, 1'b1), tables.prefix_mask[1][ERROR_PREFIX],
+                      "PREFIX_MASK after an error write presented with a read");
+      check_rule_readback(1, 8'h66);
+      $display("[%0.1f ns] writes and reads presented together with errors done", $realtime);
+    endtask
+
+    // Error accesses presented while each reset is asserted, accepted in the first cycle after it ends
+    task automatic check_errors_after_resets();
+      logic [31:0] data;
+      longint gap[4];
+
+      // AXI-Lite reset
+      for (int round = 0; round < 2; round++) begin
+        @(posedge vif.axi_clk);
+        #(period_ns * 0.2);
+        vif.axi_rst_n = 1'b0;
+        fork
+          if (round == 0)
+            write_register(20'h7FFFC, 32'hFFFFFFFF);
+          else
+            read_register(TOP_BASE | 20'h0001, data);
+          begin
+            repeat (5)
+              @(posedge vif.axi_clk);
+            #(period_ns * 0.5);
+            vif.axi_rst_n = 1'b1;
+          end
+        join
+        if (round == 0 && last_aw_edge != axi_release_edge + 2)
+          fail($sformatf("error write after the AXI-Lite reset accepted %0d edges after release, expected 2",
+                         last_aw_edge - axi_release_edge));
+        if (round == 1 && last_ar_edge != axi_release_edge + 2)
+          fail($sformatf("error read after the AXI-Lite reset accepted %0d edges after release, expected 2",
+                         last_ar_edge - axi_release_edge));
+      end
+      $display("[%0.1f ns] error write and read in the first cycle after the AXI-Lite reset done", $realtime);
+
+      // Core reset: an OKAY read, an error read, an OKAY write and an error write
+      for (int round = 0; round < 4; round++) begin
+        @(posedge vif.axi_clk);
+        fork
+          pulse_core_reset(6);
+          begin
+            wait_core(3);
+            @(posedge vif.axi_clk);
+            case (round)
+              0: read_register(TOP_BASE | TOP_ID, data);
+              1: read_register(TOP_BASE | 20'h0002, data);
+              2: write_register(prefix_address(3, 5, 1'b0), 32'h5A5A0000);
+              default: write_register(prefix_address(3, 5, 1'b0) | 20'h3, 32'h0000A5A5);
+            endcase
+          end
+        join
+        gap[round] = (round < 2 ? last_ar_core : last_aw_core) - core_release_edge;
+      end
+      if (gap[1] != gap[0] || gap[3] != gap[2])
+        fail($sformatf("after the core reset the error read was accepted at cycle %0d and the error write at %0d, the OKAY ones at %0d and %0d",
+                       gap[1], gap[3], gap[0], gap[2]));
+      expect_register(prefix_address(3, 5, 1'b0), 32'h5A5A0000, "PREFIX_VALUE after an error write across the core reset");
+      $display("[%0.1f ns] error read and write accepted %0d and %0d cycles after the core reset ends, as OKAY ones",
+               $realtime, gap[1], gap[3]);
+      drain(4000);
+      check_totals();
+    endtask
+
+    // Error accesses during sustained traffic, aimed at the tables in use
+    task automatic check_errors_under_traffic();
+      pme_tables plan;
+      logic [31:0] data;
+      logic [63:0] value;
+      int errors_sent;
+
+      set_alphabet(12);
+      plan = plan_random_tables(5, 2, 95, 80);
+      program_tables(plan);
+      valid_gap_percent = 0;
+      ready_mode = 1;
+      ready_low_percent = 10;
+      queue_packets(100, 16, 300, 10);
+      wait_core(100);
+      errors_sent = 0;
+      while (pending.size() > 0) begin
+        int bank;
+        int p;
+        logic [19:0] misaligned;
+
+        bank = rng.range(0, 3);
+        p = rng.range(0, tables.num_prefixes - 1);
+        misaligned = 20'(rng.range(1, 3));
+        case (rng.range(0, 7))
+          0: write_register(prefix_address(bank, p, 1'b1) | misaligned, tables.prefix_mask[bank][p] == '0 ? 32'hFFFFFFFF : 32'h0);
+          1: write_register(prefix_address(bank, p, 1'b0) | misaligned, rng.next());
+          2: write_register(bank_address(bank, BANK_SUFFIX_WRITE) | misaligned, 32'(8 * p + rng.range(0, 7)));
+          3: write_register(RESULT_BASE | RESULT_RULE_WRITE | misaligned, {22'h0, 2'(bank), 8'(rng.next())});
+          4: write_register(counter_address(bank, int'(plan.suffix[bank][8 * p][247:240]), 1'b0) | misaligned, 32'h0);
+          5: write_register(UNUSED_ADDRESSES[rng.range(0, $size(UNUSED_ADDRESSES) - 1)], rng.next());
+          6: read_register(counter_address(bank, rng.range(0, 255), 1'b0) | misaligned, data);
+          default: read_register(20'h60000 | 20'(rng.next()), data);
+        endcase
+        errors_sent++;
+        if (rng.chance(20)) begin
+          foreach (counter_state[key])
+            if (counter_state[key].known && rng.chance(30)) begin
+              read_counter(key / 256, key % 256, value);
+              break;
+            end
+        end
+      end
+      drain(40000);
+      settle_counter_checks();
+      $display("[%0.1f ns] %0d error accesses under traffic, %0d verdicts, %0d hits, %0d passed", $realtime,
+               errors_sent, verdicts_total, hits_total, passed_total);
+    endtask
+
+    task automatic run_axi_errors();
+      check_okay_accesses();
+      check_error_accesses();
+      compare_response_time(prefix_address(1, 5, 1'b0), "bank");
+      compare_response_time(RESULT_BASE | RESULT_RULE_DATA, "result partition");
+      compare_response_time(TOP_BASE | TOP_ID, "top");
+      check_error_sequences();
+      check_errors_after_resets();
+      check_errors_under_traffic();
+      check_counters();
+      check_totals();
+    endtask
+
     // Main
 
     task automatic run();
@@ -2704,6 +3129,7 @@
         "reset_core": run_reset_core();
         "reset_axi": run_reset_axi();
         "reset_pb": run_reset_pb();
+        "axi_errors": run_axi_errors();
         default: fail($sformatf("no run named %s", test_name));
       endcase
 
