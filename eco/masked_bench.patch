--- a/tb/grd_env_pkg.sv
+++ b/tb/grd_env_pkg.sv
@@ -1646,6 +1646,152 @@
       reg_write(REG_CONTROL, 16'h0, ST_CLK_RESET, "stop during rst_n");
     endtask
 
+    // Ring_clk edge before the last placed release of rst_n, 0 before the first
+    real release_edge;
+
+    // The state that a READ across the fall of rst_n starts from, named by
+    // the STATUS flag that it sets. The stopping state holds its tile open by
+    // never sending the tile's sample_tlast beat, and the late state is a run
+    // whose tile had one sample five planes behind the front.
+    task enter_state(logic [15:0] flag, string what);
+      grd_sample   samples[$];
+      int          zs[$];
+      logic [15:0] seen;
+
+      case (flag)
+        STATUS_READY: begin
+          seen = STATUS_READY;
+        end
+        STATUS_LATE: begin
+          zs = '{10 * 256 + 128, 5 * 256 + 255, 11 * 256};
+          late_tile(samples, zs);
+          start_run(0, 15);
+          source_load(samples);
+          wait_source_empty(20000.0, {what, ", late tile"});
+          wait_planes_out(20000.0, {what, ", late tile"});
+          if (model.late_count != 1)
+            fail($sformatf("%s: model counts %0d late samples, 1 by hand", what, model.late_count));
+          seen = STATUS_LATE | STATUS_RUNNING;
+        end
+        STATUS_STOPPING: begin
+          for (int n = 0; n < 4; n++)
+            samples.push_back(sample_at(inside_coordinate(), inside_coordinate(), 1.0 + 0.2 * n));
+          close_tile(samples, 0);
+          void'(samples.pop_back());
+          start_run(0, 15);
+          source_load(samples);
+          wait_source_empty(20000.0, {what, ", tile without its sample_tlast beat"});
+          stop_run();
+          seen = STATUS_STOPPING | STATUS_RUNNING;
+        end
+        default: begin
+          start_run(0, 15);
+          seen = STATUS_RUNNING;
+        end
+      endcase
+      wait_status(STATUS_READY | STATUS_STOPPING | STATUS_RUNNING | STATUS_LATE, seen, 5000.0, {what, ", before rst_n"});
+      read_expect(REG_STATUS, seen | dropped_flag(), 16'hFFFF, {what, ", STATUS before rst_n"});
+    endtask
+
+    // With no beat moving, rst_n falls at mid clk cycle, 2.6 ns to a clk
+    // cycle more before ring_clk edge k, and a READ with hop 0 has its data
+    // word taken at edge k + step. The ring domain sees the clk reset from k+2.
+    //
+    // The copy of the clk-domain state is refreshed every third ring_clk edge.
+    // A refresh at k+1, or at k once the clk domain has acted on rst_n, already
+    // takes the cleared state, so an unmasked read at k+2 shows for certain only
+    // where a refresh falls at k-1. A slot of 0 to 2 places edge k at that
+    // count, modulo 3, of ring_clk edges from the edge before the last placed
+    // release, so the three slots meet every refresh phase. A slot below 0
+    // takes the next edge.
+    task read_across_reset(int address, int step, int slot, logic [15:0] flag, logic [15:0] expected_status,
+                           logic [15:0] expected, string what);
+      logic [15:0] body[8];
+      logic [15:0] status;
+      logic [15:0] data;
+      real         lead;
+      real         fall_time;
+      real         first_edge;
+      int          edges;
+
+      enter_state(flag, what);
+
+      // edge k-1
+      @(posedge vif.ring_clk);
+      if (slot >= 0 && release_edge > 0.0)
+        while (int'(($realtime + ring_measured - release_edge) / ring_measured) % 3 != slot)
+          @(posedge vif.ring_clk);
+      lead = 2.6 + wrap_phase(clk_phase($realtime + ring_measured - 2.6) - 0.5 * clk_measured);
+
+      body    = '{default: 16'h0};
+      body[0] = 16'(rng.next()) | 16'h8000;
+      fork
+        begin
+          repeat (step - 2)
+            @(posedge vif.ring_clk);
+          ring_packet(OP_READ, 0, address, body, 1, K_STATUS, status, data);
+        end
+        begin
+          #(ring_measured - lead);
+          vif.rst_n = 0;
+          fall_time = $realtime;
+          edges     = 0;
+          do begin
+            @(posedge vif.ring_clk);
+            if (edges++ == 0)
+              first_edge = $realtime;
+            #(0.1);
+          end while (!(vif.ring_in_valid === 1'b1 && vif.ring_in_kind == K_READ) && edges < 8);
+        end
+      join
+
+      // edges counts from k, and the word driven at k + edges - 1 is taken at k + edges
+      if (first_edge - fall_time < 2.6 - 1.0e-6 || first_edge - fall_time > 2.6 + clk_measured)
+        fail($sformatf("%s: rst_n fell %0.3f ns before ring_clk edge k, outside 2.6 ns to one clk cycle more", what,
+                       first_edge - fall_time));
+      if (edges != step)
+        fail($sformatf("%s: the data word was taken at ring_clk edge k+%0d, not k+%0d (edge k is the first after rst_n falls)",
+                       what, edges, step));
+      else if (status !== expected_status || data !== expected)
+        fail({$sformatf("%s: READ %02h with its data word at ring_clk edge k+%0d (rst_n fell %0.3f ns before k) ", what,
+                        address, step, first_edge - fall_time),
+              $sformatf("answered %04h with data %04h, expected %04h with %04h", status, data, expected_status,
+                        expected)});
+      note($sformatf("%s: rst_n fell %0.3f ns before ring_clk edge k, data word taken at k+%0d, answered %04h with %04h",
+                     what, first_edge - fall_time, edges, status, data));
+
+      // rst_n rises at mid clk cycle, 3 ns to a clk cycle more after a ring_clk edge
+      wait_ring_cycles(2);
+      release_edge = $realtime;
+      #(3.0 + wrap_phase(0.5 * clk_measured - clk_phase($realtime + 3.0)));
+      vif.rst_n = 1;
+      wait_status(STATUS_READY | STATUS_CLK_RESET | STATUS_RUNNING, STATUS_READY, 20000.0, {what, ", ready after rst_n"});
+    endtask
+
+    // CONTROL first, since it places the release that the slots count from.
+    // Every STATUS flag is read at k+2 in each slot. The late state leaves
+    // the model's late flag set through rst_n, so runs started later clear it
+    // before the last check. STATUS at k+3 is read with DROP_COUNT at 1.
+    task reads_as_ring_sees_reset();
+      logic [15:0] flags[4];
+      string       names[4];
+
+      measure_clocks();
+      release_edge = 0.0;
+      flags        = '{STATUS_RUNNING, STATUS_READY, STATUS_STOPPING, STATUS_LATE};
+      names        = '{"running", "ready", "stopping", "late"};
+      read_across_reset(REG_CONTROL, 2, -1, STATUS_RUNNING, ST_CLK_RESET, 16'h0, "CONTROL at k+2");
+      foreach (flags[n])
+        for (int slot = 0; slot < 3; slot++)
+          read_across_reset(REG_STATUS, 2, slot, flags[n], ST_OK, STATUS_CLK_RESET | dropped_flag(),
+                            $sformatf("STATUS at k+2, %s set, slot %0d", names[n], slot));
+      drop_packets(1);
+      read_across_reset(REG_STATUS, 3, 0, STATUS_RUNNING, ST_OK, STATUS_CLK_RESET | dropped_flag(), "STATUS at k+3");
+      read_across_reset(REG_LATE, 2, 0, STATUS_RUNNING, ST_CLK_RESET, 16'h0, "LATE_COUNT at k+2");
+      read_across_reset(REG_SEEK, 2, 0, STATUS_RUNNING, ST_CLK_RESET, 16'h0, "SEEK_COUNT at k+2");
+      check_registers("after the READs across the fall of rst_n");
+    endtask
+
     task test_reset_clk();
       grd_kaiser_bessel kaiser;
       real              fractions[4];
@@ -1753,6 +1899,7 @@
       if (model.beats_after_reset < 32 * 5)
         fail($sformatf("only %0d beats carried grid_tuser[9]", model.beats_after_reset));
       table_cut_by_reset();
+      reads_as_ring_sees_reset();
     endtask
 
     // ========================================================================
