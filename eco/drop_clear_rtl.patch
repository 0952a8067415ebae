--- a/rtl/grd_ring.sv
+++ b/rtl/grd_ring.sv
@@ -189,12 +189,19 @@
   end
 
   logic [16:0] drop_sum;
+  logic        write_drop;
+  logic        drop_clear;
 
-  assign drop_sum = {1'b0, drop_count} + {15'd0, drops};
+  assign drop_sum   = {1'b0, drop_count} + {15'd0, drops};
+  assign write_drop = (opcode == OPCODE_WRITE) & (address == ADDRESS_DROP_COUNT);
+  assign drop_clear = status_word & write_drop;
 
+  // No drop can fall on a status word, so the clear never loses one
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       drop_count <= '0;
+    end else if (drop_clear) begin
+      drop_count <= '0;
     end else if (drops != 2'd0) begin
       drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
     end
@@ -231,6 +238,8 @@
   always_comb begin
     if (opcode == OPCODE_READ) begin
       status = {1'b0, read_status};
+    end else if (write_drop) begin
+      status = STATUS_OK;
     end else if (clk_in_reset) begin
       status = STATUS_CLK_RESET;
     end else if (needs_clk & busy) begin
@@ -273,6 +282,9 @@
     if (data_word & (opcode == OPCODE_READ)) begin
       out_word = read_in_reset ? 16'd0 : read_value;
     end
+    if (data_word & write_drop) begin
+      out_word = drop_count;
+    end
     if (status_word) begin
       out_word = {13'd0, status};
     end
