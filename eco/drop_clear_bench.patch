--- a/tb/grd_env_pkg.sv
+++ b/tb/grd_env_pkg.sv
@@ -396,7 +396,12 @@
       read_seen.delete();
     endtask
 
-    // One packet; a packet for this engine returns its status (and READ data)
+    // A READ's data word and a WRITE DROP_COUNT's come back replaced
+    function bit data_answered(int opcode, int address);
+      return (opcode == OP_READ) || (opcode == OP_WRITE && address == REG_DROP);
+    endfunction
+
+    // One packet; a packet for this engine returns its status (and any answered data word)
     task ring_packet(input int opcode, input int hop, input int address, input logic [15:0] body[8],
                      input int words, input int status_kind, output logic [15:0] status, output logic [15:0] data);
       ring_acquire();
@@ -404,7 +409,7 @@
       for (int n = 0; n < words; n++) begin
         if (ring_gap_percent > 0 && rng.chance(ring_gap_percent))
           ring_idle(rng.range(1, 3));
-        ring_put(1, 0, body[n], (hop == 0 && opcode == OP_READ) ? K_READ : K_PASS);
+        ring_put(1, 0, body[n], (hop == 0 && data_answered(opcode, address)) ? K_READ : K_PASS);
       end
       if (ring_gap_percent > 0 && rng.chance(ring_gap_percent))
         ring_idle(rng.range(1, 3));
@@ -423,9 +428,10 @@
                        address));
       else
         status = status_seen.pop_front();
-      if (opcode == OP_READ) begin
+      if (data_answered(opcode, address)) begin
         if (read_seen.size() != 1)
-          fail("no data word came back for a READ");
+          fail($sformatf("%0d data words came back for opcode %0d address %02h", read_seen.size(), opcode,
+                         address));
         else
           data = read_seen.pop_front();
       end
@@ -534,6 +540,33 @@
                        mask));
     endtask
 
+    // Headers of an unknown opcode for this engine, one drop each
+    task drop_packets(int count);
+      ring_word words[$];
+      repeat (count)
+        add_word(words, 1, 1, {4'd9, 4'h0, 8'(REG_DROP)}, K_HEADER);
+      ring_script(words, -1, -1);
+      drops_expected += count;
+    endtask
+
+    // WRITE DROP_COUNT is never BUSY, so it is sent once. Its data word goes
+    // out as the complement of the count, so a word left unreplaced fails.
+    task drop_clear(string what);
+      logic [15:0] body[8];
+      logic [15:0] status;
+      logic [15:0] data;
+      body    = '{default: 16'h0};
+      body[0] = ~16'(drops_expected);
+      ring_packet(OP_WRITE, 0, REG_DROP, body, 1, K_STATUS, status, data);
+      if (status !== ST_OK)
+        fail($sformatf("%s: WRITE DROP_COUNT answered %04h, expected %04h", what, status, ST_OK));
+      if (data !== 16'(drops_expected))
+        fail($sformatf("%s: WRITE DROP_COUNT returned %04h, expected the count %04h", what, data,
+                       16'(drops_expected)));
+      drops_expected = 0;
+      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, {what, ", DROP_COUNT after the clear"});
+    endtask
+
     task table_write(int phase, int taps[4], logic [15:0] expected, bit sign_extend);
       logic [15:0] body[8];
       logic [15:0] status;
@@ -1226,8 +1259,12 @@
         if (value !== 16'h0)
           fail($sformatf("refused READ %02h returned %04h", unknown[n], value));
       end
-      for (int address = REG_STATUS; address <= 8'h06; address++)
-        reg_write(address, 16'h5A5A, ST_REFUSED, "write to a read-only or unknown register");
+      for (int address = REG_STATUS; address <= 8'h06; address++) begin
+        if (address == REG_DROP)
+          drop_clear("WRITE DROP_COUNT after power-on");
+        else
+          reg_write(address, 16'h5A5A, ST_REFUSED, "write to a read-only or unknown register");
+      end
       reg_write(8'h80, 16'h0001, ST_REFUSED, "write to an unknown register");
       reg_write(REG_CONTROL, 16'h0, ST_OK, "stop while stopped");
 
@@ -1326,6 +1363,81 @@
       read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after a WRITE cut by an unknown opcode");
       read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a WRITE cut by an unknown opcode");
 
+      // DROP_COUNT cleared by a WRITE, with the count before the clear in its data word
+      drop_clear("WRITE DROP_COUNT after dropped packets");
+
+      // for the next engine: the words pass and nothing is cleared
+      drop_packets(3);
+      body    = '{default: 16'h0};
+      body[0] = ~16'(drops_expected);
+      ring_packet(OP_WRITE, 1, REG_DROP, body, 1, K_PASS, status, value);
+      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a WRITE DROP_COUNT for the next engine");
+
+      // too long: cleared at the status word, then the extra word counts one drop
+      begin
+        ring_word words[$];
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_DROP)}, K_HEADER);
+        add_word(words, 1, 0, ~16'(drops_expected), K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        add_word(words, 1, 0, 16'h1004, K_PASS);
+        ring_script(words, -1, -1);
+        if (status_seen.size() != 1 || status_seen[0] !== ST_OK || read_seen.size() != 1 ||
+            read_seen[0] !== 16'(drops_expected))
+          fail($sformatf("a long WRITE DROP_COUNT answered %p with data %p, expected OK and %04h", status_seen,
+                         read_seen, 16'(drops_expected)));
+      end
+      drops_expected = 1;
+      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a long WRITE DROP_COUNT");
+
+      // too short: nothing is cleared, the data word still carries the count
+      begin
+        ring_word words[$];
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_DROP)}, K_HEADER);
+        add_word(words, 1, 0, ~16'(drops_expected), K_READ);
+        add_word(words, 1, 1, {4'(OP_READ), 4'h0, 8'(REG_PLANES)}, K_HEADER);
+        add_word(words, 1, 0, 16'h8001, K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        ring_script(words, -1, -1);
+        if (status_seen.size() != 1 || status_seen[0] !== ST_OK || read_seen.size() != 2 ||
+            read_seen[0] !== 16'(drops_expected) || read_seen[1] !== planes_mirror)
+          fail($sformatf("a WRITE DROP_COUNT cut by a READ answered %p with data %p, expected OK and %04h %04h",
+                         status_seen, read_seen, 16'(drops_expected), planes_mirror));
+      end
+      drops_expected++;
+      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a WRITE DROP_COUNT cut short");
+      begin
+        ring_word words[$];
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_DROP)}, K_HEADER);
+        add_word(words, 1, 1, {4'd9, 4'h0, 8'(REG_DROP)}, K_HEADER);
+        add_word(words, 1, 0, 16'h1111, K_PASS);
+        add_word(words, 1, 0, 16'h0000, K_PASS);
+        ring_script(words, -1, -1);
+      end
+      drops_expected += 2;
+      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF,
+                  "DROP_COUNT after a WRITE DROP_COUNT cut by an unknown opcode");
+
+      // a drop between a READ and the clearing WRITE is in the WRITE's data word
+      begin
+        ring_word words[$];
+        add_word(words, 1, 1, {4'(OP_READ), 4'h0, 8'(REG_DROP)}, K_HEADER);
+        add_word(words, 1, 0, 16'h8004, K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_PLANES)}, K_HEADER);
+        add_word(words, 1, 0, 16'h0E0E, K_PASS);
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_DROP)}, K_HEADER);
+        add_word(words, 1, 0, ~16'(drops_expected), K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        ring_script(words, -1, -1);
+        if (status_seen.size() != 2 || status_seen[0] !== ST_OK || status_seen[1] !== ST_OK ||
+            read_seen.size() != 2 || read_seen[0] !== 16'(drops_expected) || read_seen[1] !== 16'(drops_expected + 1))
+          fail($sformatf("READ, cut WRITE and WRITE DROP_COUNT answered %p with data %p, expected OK OK and %04h %04h",
+                         status_seen, read_seen, 16'(drops_expected), 16'(drops_expected + 1)));
+      end
+      drops_expected = 0;
+      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a READ, a drop and a WRITE DROP_COUNT");
+      read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after a WRITE cut by a WRITE DROP_COUNT");
+
       // two clk-domain commands back to back: the second is BUSY
       wait_ring_cycles(20);
       begin
@@ -1365,6 +1477,8 @@
       reg_write(REG_CONTROL, 16'h1, ST_REFUSED, "start during a run");
       reg_write(REG_PLANES, 16'h0F00, ST_REFUSED, "PLANES during a run");
       read_expect(REG_PLANES, 16'h0902, 16'hFFFF, "PLANES after a refused write");
+      drop_packets(2);
+      drop_clear("WRITE DROP_COUNT during a run");
 
       // stop in the middle of a tile; BUSY comes before REFUSED
       wait_tile_samples(20);
@@ -1438,6 +1552,8 @@
         taps[k] = model.ktab[k][5];
       table_write(5, taps, ST_CLK_RESET, 0);
       read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT during rst_n");
+      drop_packets(2);
+      drop_clear("WRITE DROP_COUNT during rst_n");
       reg_read(REG_LATE, value, ST_CLK_RESET);
       reg_read(REG_PLANES, value, ST_CLK_RESET);
       reg_write(REG_PLANES, 16'h0F00, ST_CLK_RESET, "PLANES during rst_n");
@@ -1519,7 +1635,34 @@
           wait_clk_cycles(rng.range(200, 1500));
         end
       end
-      finish_run(200000.0, "reset_clk");
+
+      // WRITE DROP_COUNT right behind a stop, with a start behind it BUSY
+      wait_source_empty(200000.0, "reset_clk");
+      wait_ring_cycles(4);
+      drop_packets(3);
+      begin
+        ring_word words[$];
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_CONTROL)}, K_HEADER);
+        add_word(words, 1, 0, 16'h0000, K_PASS);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_DROP)}, K_HEADER);
+        add_word(words, 1, 0, ~16'(drops_expected), K_READ);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_CONTROL)}, K_HEADER);
+        add_word(words, 1, 0, 16'h0001, K_PASS);
+        add_word(words, 1, 0, 16'h0000, K_STATUS);
+        ring_script(words, -1, -1);
+        if (status_seen.size() != 3 || status_seen[0] !== ST_OK || status_seen[1] !== ST_OK ||
+            status_seen[2] !== ST_BUSY || read_seen.size() != 1 || read_seen[0] !== 16'(drops_expected))
+          fail($sformatf("stop, WRITE DROP_COUNT and start answered %p with data %p, expected OK OK BUSY and %04h",
+                         status_seen, read_seen, 16'(drops_expected)));
+        if (status_seen.size() > 0 && status_seen[0] === ST_OK)
+          model.request_stop();
+      end
+      drops_expected = 0;
+      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a WRITE DROP_COUNT behind a stop");
+      wait_planes_out(200000.0, "reset_clk");
+      wait_stopped(200000.0, "reset_clk");
       check_registers("at the end of reset_clk");
       if (model.beats_after_reset < 32 * 5)
         fail($sformatf("only %0d beats carried grid_tuser[9]", model.beats_after_reset));
@@ -1545,7 +1688,7 @@
           word.kind = K_HEADER;
         end else if (n <= count) begin
           word.data = body[n - 1];
-          word.kind = (decoded && hop == 0 && opcode == OP_READ) ? K_READ : K_PASS;
+          word.kind = (decoded && hop == 0 && data_answered(opcode, address)) ? K_READ : K_PASS;
         end else begin
           word.data = 16'h0;
           word.kind = (decoded && hop == 0) ? K_STATUS : K_PASS;
@@ -1573,7 +1716,9 @@
       drops_expected = 0;
     endtask
 
-    // Three packet kinds for the release positions; data words look like headers
+    // Four packet kinds for the release positions; data words look like headers
+    localparam int SCENARIOS = 4;
+
     function int scenario_packet(int which, bit running, ref logic [15:0] body[8], output int opcode,
                                  output int address, output logic [15:0] answer);
       body = '{default: 16'h0};
@@ -1595,13 +1740,20 @@
           answer  = running ? ST_REFUSED : ST_OK;
           return 4;
         end
-        default: begin
+        2: begin
           opcode  = OP_READ;
           address = running ? REG_STATUS : REG_PLANES;
           body[0] = 16'h2001;
           answer  = ST_OK;
           return 1;
         end
+        default: begin
+          opcode  = OP_WRITE;
+          address = REG_DROP;
+          body[0] = 16'h1004;
+          answer  = ST_OK;
+          return 1;
+        end
       endcase
     endfunction
 
@@ -1611,7 +1763,7 @@
       int          opcode;
       int          address;
       int          count;
-      for (int which = 0; which < 3; which++) begin
+      for (int which = 0; which < SCENARIOS; which++) begin
         count = scenario_packet(which, running, body, opcode, address, answer);
         for (int k = 0; k <= count + 1; k++) begin
           ring_word words[$];
@@ -1636,6 +1788,8 @@
               model.set_table(9, body[0], body[1], body[2], body[3]);
             if (opcode == OP_READ && address == REG_PLANES && (read_seen.size() != 1 || read_seen[0] !== 16'h0))
               fail("READ PLANES right after ring_rst_n did not return 0");
+            if (opcode == OP_WRITE && address == REG_DROP && (read_seen.size() != 1 || read_seen[0] !== 16'h0))
+              fail($sformatf("WRITE DROP_COUNT right after ring_rst_n returned %p, expected 0000", read_seen));
           end else if (status_seen.size() != 0) begin
             fail($sformatf("packet %0d cut at word %0d by ring_rst_n was answered", which, k));
           end
@@ -1673,7 +1827,7 @@
       read_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING | STATUS_READY, "STATUS after ring resets in a run");
 
       // assertion in the middle of a packet
-      for (int which = 0; which < 3; which++) begin
+      for (int which = 0; which < SCENARIOS; which++) begin
         count = scenario_packet(which, 1, body, opcode, address, answer);
         for (int a = 1; a <= count + 1; a++) begin
           ring_word words[$];
@@ -1701,7 +1855,7 @@
       // upstream released in a packet: its tail arrives without a first word.
       // After a packet for this engine the tail is too long; after a packet
       // for another engine it is not checked.
-      for (int which = 0; which < 3; which++) begin
+      for (int which = 0; which < SCENARIOS; which++) begin
         count = scenario_packet(which, 1, body, opcode, address, answer);
         for (int j = 1; j <= count + 1; j++) begin
           ring_word    words[$];
@@ -1725,7 +1879,7 @@
       read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after packet tails");
 
       // upstream reset cut a packet: the next header makes it too short
-      for (int which = 0; which < 3; which++) begin
+      for (int which = 0; which < SCENARIOS; which++) begin
         count = scenario_packet(which, 1, body, opcode, address, answer);
         for (int i = 1; i <= count + 1; i++) begin
           ring_word words[$];
@@ -1733,8 +1887,13 @@
           foreach (words[n])
             if (opcode == OP_READ && n > 0)
               words[n].kind = K_ANY;
+            else if (opcode == OP_WRITE && address == REG_DROP && n == 1)
+              words[n].kind = K_READ;
           idle_words(words, 6);
           ring_script(words, -1, -1);
+          if (opcode == OP_WRITE && address == REG_DROP && i > 1 &&
+              (read_seen.size() != 1 || read_seen[0] !== 16'(drops_expected)))
+            fail($sformatf("WRITE DROP_COUNT cut short returned %p, expected %04h", read_seen, 16'(drops_expected)));
           drops_expected++;
           read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after a cut packet");
         end
@@ -2252,6 +2411,12 @@
                     $sformatf("DROP_COUNT after WRITE cut by an unknown opcode %0d near saturation", round));
       end
       check_registers("at the end of the counters run");
+
+      // cleared at saturation; counting starts again from 0
+      drop_clear("WRITE DROP_COUNT at saturation");
+      drop_packets(1);
+      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a drop behind a cleared saturation");
+      check_registers("after DROP_COUNT was cleared at saturation");
     endtask
 
     // ========================================================================
