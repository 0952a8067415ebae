--- a/rtl/grd_ring.sv
+++ b/rtl/grd_ring.sv
@@ -156,6 +156,7 @@
   logic        copy_fresh;
   logic [15:0] planes;
   logic [15:0] drop_count;
+  logic        dropped;
   logic [15:0] read_value;
   logic        read_known;
   logic        read_in_reset;
@@ -164,7 +165,7 @@
     case (address)
       ADDRESS_CONTROL:    read_value = {15'd0, copy.running};
       ADDRESS_PLANES:     read_value = planes;
-      ADDRESS_STATUS:     read_value = {11'd0, copy.late, clk_in_reset, copy.ready, copy.stopping, copy.running};
+      ADDRESS_STATUS:     read_value = {10'd0, dropped, copy.late, clk_in_reset, copy.ready, copy.stopping, copy.running};
       ADDRESS_LATE_COUNT: read_value = copy.late_count;
       ADDRESS_DROP_COUNT: read_value = drop_count;
       ADDRESS_SEEK_COUNT: read_value = copy.seek_count;
@@ -191,22 +192,34 @@
   logic [16:0] drop_sum;
   logic        write_drop;
   logic        drop_clear;
+  logic [15:0] drop_count_next;
 
   assign drop_sum   = {1'b0, drop_count} + {15'd0, drops};
   assign write_drop = (opcode == OPCODE_WRITE) & (address == ADDRESS_DROP_COUNT);
   assign drop_clear = status_word & write_drop;
 
   // No drop can fall on a status word, so the clear never loses one
-  always_ff @(posedge ring_clk) begin
+  always_comb begin
+    drop_count_next = drop_count;
     if (ring_reset) begin
-      drop_count <= '0;
+      drop_count_next = '0;
     end else if (drop_clear) begin
-      drop_count <= '0;
+      drop_count_next = '0;
     end else if (drops != 2'd0) begin
-      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
+      drop_count_next = drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    drop_count <= drop_count_next;
+  end
+
+  // STATUS.dropped loads from the count's next state, so it needs no reset
+  // or clear of its own and never lags the count
+  always_ff @(posedge ring_clk) begin
+    dropped <= (drop_count_next != 16'd0);
+  end
+
   // --------------------------------------------------------------------------
   // Command status
   // --------------------------------------------------------------------------
