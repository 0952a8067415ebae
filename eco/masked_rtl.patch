--- a/rtl/grd_ring.sv
+++ b/rtl/grd_ring.sv
@@ -153,6 +153,7 @@
   // --------------------------------------------------------------------------
 
   snapshot_t   copy;
+  snapshot_t   copy_seen;
   logic        copy_fresh;
   logic [15:0] planes;
   logic [15:0] drop_count;
@@ -161,14 +162,18 @@
   logic        read_known;
   logic        read_in_reset;
 
+  // Every read and decision takes the copy as zero while the clk domain is
+  // seen in reset, since the copy itself clears only at the edge after
+  assign copy_seen = clk_in_reset ? '0 : copy;
+
   always_comb begin
     case (address)
-      ADDRESS_CONTROL:    read_value = {15'd0, copy.running};
+      ADDRESS_CONTROL:    read_value = {15'd0, copy_seen.running};
       ADDRESS_PLANES:     read_value = planes;
-      ADDRESS_STATUS:     read_value = {10'd0, dropped, copy.late, clk_in_reset, copy.ready, copy.stopping, copy.running};
-      ADDRESS_LATE_COUNT: read_value = copy.late_count;
+      ADDRESS_STATUS:     read_value = {10'd0, dropped, copy_seen.late, clk_in_reset, copy_seen.ready, copy_seen.stopping, copy_seen.running};
+      ADDRESS_LATE_COUNT: read_value = copy_seen.late_count;
       ADDRESS_DROP_COUNT: read_value = drop_count;
-      ADDRESS_SEEK_COUNT: read_value = copy.seek_count;
+      ADDRESS_SEEK_COUNT: read_value = copy_seen.seek_count;
       default:            read_value = 16'd0;
     endcase
   end
@@ -258,18 +263,18 @@
     end else if (needs_clk & busy) begin
       status = STATUS_BUSY;
     end else if (write_control) begin
-      status = (write_data[0] & ~copy.ready) ? STATUS_REFUSED : STATUS_OK;
+      status = (write_data[0] & ~copy_seen.ready) ? STATUS_REFUSED : STATUS_OK;
     end else if (write_planes) begin
-      status = copy.running ? STATUS_REFUSED : STATUS_OK;
+      status = copy_seen.running ? STATUS_REFUSED : STATUS_OK;
     end else if (opcode == OPCODE_TABLE) begin
-      status = copy.ready ? STATUS_OK : STATUS_REFUSED;
+      status = copy_seen.ready ? STATUS_OK : STATUS_REFUSED;
     end else begin
       status = STATUS_REFUSED;
     end
   end
 
   assign issue_start = status_word & (status == STATUS_OK) & write_control & write_data[0];
-  assign issue_stop  = status_word & (status == STATUS_OK) & write_control & ~write_data[0] & copy.running;
+  assign issue_stop  = status_word & (status == STATUS_OK) & write_control & ~write_data[0] & copy_seen.running;
   assign issue_table = status_word & (status == STATUS_OK) & (opcode == OPCODE_TABLE);
   assign issue       = issue_start | issue_stop | issue_table;
 
