--- a/tb/grd_env_pkg.sv
+++ b/tb/grd_env_pkg.sv
@@ -34,7 +34,7 @@
   localparam logic [15:0] STATUS_READY     = 16'h0004;
   localparam logic [15:0] STATUS_CLK_RESET = 16'h0008;
   localparam logic [15:0] STATUS_LATE      = 16'h0010;
-  localparam logic [15:0] STATUS_REFUSED   = 16'h0020;
+  localparam logic [15:0] STATUS_DROPPED   = 16'h0020;
 
   // expected handling of each ring word, one ring_clk cycle later
   localparam int K_IDLE   = 0;
@@ -522,6 +522,17 @@
         planes_mirror = value;
     endtask
 
+    // STATUS.dropped as the expected DROP_COUNT predicts it
+    function logic [15:0] dropped_flag();
+      return (drops_expected != 0) ? STATUS_DROPPED : 16'h0;
+    endfunction
+
+    function void status_dropped_check(logic [15:0] value, string what);
+      if ((value & STATUS_DROPPED) !== dropped_flag() || value[15:6] !== 10'd0)
+        fail($sformatf("%s: STATUS reads %04h with DROP_COUNT at %0d, expected bit 5 at %0b and bits 15:6 at 0", what,
+                       value, drops_expected, drops_expected != 0));
+    endfunction
+
     task reg_read(input int address, output logic [15:0] value, input logic [15:0] expected = ST_OK);
       logic [15:0] body[8];
       logic [15:0] status;
@@ -530,6 +541,8 @@
       command(OP_READ, address, body, 1, status, value);
       if (status !== expected)
         fail($sformatf("READ %02h answered %04h, expected %04h", address, status, expected));
+      if (address == REG_STATUS && status === ST_OK)
+        status_dropped_check(value, "READ STATUS");
     endtask
 
     task read_expect(int address, logic [15:0] expected, logic [15:0] mask, string what);
@@ -565,6 +578,7 @@
                        16'(drops_expected)));
       drops_expected = 0;
       read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, {what, ", DROP_COUNT after the clear"});
+      read_expect(REG_STATUS, 16'h0, STATUS_DROPPED, {what, ", STATUS.dropped after the clear"});
     endtask
 
     task table_write(int phase, int taps[4], logic [15:0] expected, bit sign_extend);
@@ -625,6 +639,7 @@
         expected |= STATUS_READY;
       if (model.late_flag)
         expected |= STATUS_LATE;
+      expected |= dropped_flag();
       read_expect(REG_CONTROL, model.running() ? 16'h1 : 16'h0, 16'h0001, {where, ", CONTROL"});
       read_expect(REG_PLANES, planes_mirror, 16'hFFFF, {where, ", PLANES"});
       read_expect(REG_STATUS, expected, late_known ? 16'hFFFF : 16'hFFEF, {where, ", STATUS"});
@@ -1372,6 +1387,7 @@
       body[0] = ~16'(drops_expected);
       ring_packet(OP_WRITE, 1, REG_DROP, body, 1, K_PASS, status, value);
       read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a WRITE DROP_COUNT for the next engine");
+      read_expect(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "STATUS.dropped after a WRITE DROP_COUNT for the next engine");
 
       // too long: cleared at the status word, then the extra word counts one drop
       begin
@@ -1388,8 +1404,11 @@
       end
       drops_expected = 1;
       read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a long WRITE DROP_COUNT");
+      read_expect(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, "STATUS.dropped after a long WRITE DROP_COUNT");
 
-      // too short: nothing is cleared, the data word still carries the count
+      // too short: nothing is cleared, the data word still carries the count.
+      // The cut WRITE is a counted drop itself and sets STATUS.dropped either
+      // way, so only the count shows here that it was not cleared.
       begin
         ring_word words[$];
         add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_DROP)}, K_HEADER);
@@ -1438,6 +1457,68 @@
       read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a READ, a drop and a WRITE DROP_COUNT");
       read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after a WRITE cut by a WRITE DROP_COUNT");
 
+      // STATUS.dropped set from a count of 0 by each kind of drop
+      begin
+        string kinds[4];
+        kinds = '{"too long", "too short", "unknown opcode", "WRITE cut by an unknown opcode"};
+        foreach (kinds[kind]) begin
+          ring_word words[$];
+          drop_clear({"WRITE DROP_COUNT before a drop, ", kinds[kind]});
+          add_word(words, 1, 1, {(kind == 2) ? 4'd9 : 4'(OP_WRITE), 4'h0, 8'(REG_PLANES)}, K_HEADER);
+          if (kind != 2)
+            add_word(words, 1, 0, planes_mirror, K_PASS);
+          if (kind == 0) begin
+            add_word(words, 1, 0, 16'h0000, K_STATUS);
+            add_word(words, 1, 0, 16'h1001, K_PASS);
+          end
+          if (kind == 3)
+            add_word(words, 1, 1, {4'd9, 4'h0, 8'(REG_PLANES)}, K_HEADER);
+          ring_script(words, -1, -1);
+
+          // a short packet is counted at the header of the READ that follows
+          drops_expected = (kind == 3) ? 2 : 1;
+          read_expect(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, {"STATUS.dropped after a drop, ", kinds[kind]});
+          read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, {"DROP_COUNT after a drop, ", kinds[kind]});
+        end
+      end
+
+      // drops, clears and READs of STATUS in adjacent packets
+      drop_clear("WRITE DROP_COUNT before adjacent packets");
+      begin
+        ring_word    words[$];
+        logic [15:0] expected[5];
+        expected = '{16'h0, STATUS_DROPPED, 16'h0001, 16'h0, STATUS_DROPPED};
+        add_word(words, 1, 1, {4'(OP_READ), 4'h0, 8'(REG_STATUS)}, K_HEADER);
+        add_word(words, 1, 0, 16'h8002, K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        add_word(words, 1, 1, {4'd9, 4'h0, 8'(REG_STATUS)}, K_HEADER);
+        add_word(words, 1, 1, {4'(OP_READ), 4'h0, 8'(REG_STATUS)}, K_HEADER);
+        add_word(words, 1, 0, 16'h8002, K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_DROP)}, K_HEADER);
+        add_word(words, 1, 0, 16'hFFFE, K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        add_word(words, 1, 1, {4'(OP_READ), 4'h0, 8'(REG_STATUS)}, K_HEADER);
+        add_word(words, 1, 0, 16'h8002, K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_PLANES)}, K_HEADER);
+        add_word(words, 1, 0, planes_mirror, K_PASS);
+        add_word(words, 1, 1, {4'(OP_READ), 4'h0, 8'(REG_STATUS)}, K_HEADER);
+        add_word(words, 1, 0, 16'h8002, K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        ring_script(words, -1, -1);
+
+        // bit 5 and the reserved bits of each STATUS, and the count that the clear returns
+        if (status_seen.size() != 5 || read_seen.size() != 5)
+          fail($sformatf("READs of STATUS beside drops and a clear answered %p with data %p", status_seen, read_seen));
+        else
+          foreach (expected[n])
+            if (status_seen[n] !== ST_OK || (read_seen[n] & ((n == 2) ? 16'hFFFF : 16'hFFE0)) !== expected[n])
+              fail($sformatf("READs of STATUS beside drops and a clear answered %p with data %p, packet %0d expected OK and %04h",
+                             status_seen, read_seen, n, expected[n]));
+      end
+      drops_expected = 1;
+
       // two clk-domain commands back to back: the second is BUSY
       wait_ring_cycles(20);
       begin
@@ -1553,7 +1634,12 @@
       table_write(5, taps, ST_CLK_RESET, 0);
       read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT during rst_n");
       drop_packets(2);
+      read_expect(REG_STATUS, STATUS_CLK_RESET | STATUS_DROPPED, 16'hFFFF, "STATUS after drops during rst_n");
       drop_clear("WRITE DROP_COUNT during rst_n");
+
+      // counted through the release of rst_n, which must leave STATUS.dropped set
+      drop_packets(1);
+      read_expect(REG_STATUS, STATUS_CLK_RESET | STATUS_DROPPED, 16'hFFFF, "STATUS after a drop during rst_n");
       reg_read(REG_LATE, value, ST_CLK_RESET);
       reg_read(REG_PLANES, value, ST_CLK_RESET);
       reg_write(REG_PLANES, 16'h0F00, ST_CLK_RESET, "PLANES during rst_n");
@@ -1767,6 +1853,7 @@
         count = scenario_packet(which, running, body, opcode, address, answer);
         for (int k = 0; k <= count + 1; k++) begin
           ring_word words[$];
+          drop_packets(1);
           ring_reset_hold();
           idle_words(words, 3);
           packet_words(words, opcode, 0, address, body, count, k == 0);
@@ -1790,12 +1877,17 @@
               fail("READ PLANES right after ring_rst_n did not return 0");
             if (opcode == OP_WRITE && address == REG_DROP && (read_seen.size() != 1 || read_seen[0] !== 16'h0))
               fail($sformatf("WRITE DROP_COUNT right after ring_rst_n returned %p, expected 0000", read_seen));
+            if (opcode == OP_READ && address == REG_STATUS && read_seen.size() != 1)
+              fail($sformatf("READ STATUS right after ring_rst_n returned %p", read_seen));
+            else if (opcode == OP_READ && address == REG_STATUS)
+              status_dropped_check(read_seen[0], "READ STATUS right after ring_rst_n");
           end else if (status_seen.size() != 0) begin
             fail($sformatf("packet %0d cut at word %0d by ring_rst_n was answered", which, k));
           end
           wait_ring_cycles(12);
           read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after a ring reset");
           read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a ring reset");
+          read_expect(REG_STATUS, 16'h0, STATUS_DROPPED, "STATUS.dropped after a ring reset");
         end
       end
     endtask
@@ -1885,15 +1977,17 @@
           ring_word words[$];
           packet_words(words, opcode, 0, address, body, count, 0, 0, i - 1);
           foreach (words[n])
-            if (opcode == OP_READ && n > 0)
-              words[n].kind = K_ANY;
-            else if (opcode == OP_WRITE && address == REG_DROP && n == 1)
+            if (n > 0 && data_answered(opcode, address))
               words[n].kind = K_READ;
           idle_words(words, 6);
           ring_script(words, -1, -1);
           if (opcode == OP_WRITE && address == REG_DROP && i > 1 &&
               (read_seen.size() != 1 || read_seen[0] !== 16'(drops_expected)))
             fail($sformatf("WRITE DROP_COUNT cut short returned %p, expected %04h", read_seen, 16'(drops_expected)));
+          if (opcode == OP_READ && i > 1 && read_seen.size() != 1)
+            fail($sformatf("READ STATUS cut short returned %p", read_seen));
+          else if (opcode == OP_READ && i > 1)
+            status_dropped_check(read_seen[0], "READ STATUS cut short");
           drops_expected++;
           read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after a cut packet");
         end
@@ -2409,6 +2503,23 @@
         drops_expected = (drops_expected + 2 > COUNT_MAX) ? COUNT_MAX : drops_expected + 2;
         read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF,
                     $sformatf("DROP_COUNT after WRITE cut by an unknown opcode %0d near saturation", round));
+        read_expect(REG_STATUS, STATUS_DROPPED, STATUS_DROPPED, $sformatf("STATUS.dropped near saturation %0d", round));
+      end
+
+      // at saturation, a READ of STATUS whose own header cuts a WRITE short
+      begin
+        ring_word words[$];
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_PLANES)}, K_HEADER);
+        add_word(words, 1, 0, 16'h0707, K_PASS);
+        add_word(words, 1, 1, {4'(OP_READ), 4'h0, 8'(REG_STATUS)}, K_HEADER);
+        add_word(words, 1, 0, 16'h8002, K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        ring_script(words, -1, -1);
+        if (status_seen.size() != 1 || status_seen[0] !== ST_OK || read_seen.size() != 1)
+          fail($sformatf("READ STATUS cutting a WRITE short at saturation answered %p with data %p", status_seen,
+                         read_seen));
+        else
+          status_dropped_check(read_seen[0], "READ STATUS cutting a WRITE short at saturation");
       end
       check_registers("at the end of the counters run");
 
