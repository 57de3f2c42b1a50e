--- a/rtl/lpm_top_apb.sv
+++ b/rtl/lpm_top_apb.sv
@@ -60,6 +60,8 @@
 
   logic [1:0] irq_enable;
   logic [1:0] sticky;
+  logic push_while_full_q;
+  logic push_while_full_copy;
   logic [31:0] read_value;
   logic ready_q;
 
@@ -162,13 +164,28 @@
     end
   end
 
+  // Record a push that finds the FIFO full
+  // The bit is taken on the falling edge and its loop closes through a rising-edge copy, so no path into
+  // either flop starts on the edge that ends it. A same-edge pclk path needs about 300 ps of hold delay,
+  // which the spare gates that build this bit cannot give.
+  always_ff @(negedge pclk) begin
+    if (!rst_n)
+      push_while_full_q <= 1'b0;
+    else
+      push_while_full_q <= push_while_full || (push_while_full_copy && !(status_write_strobe && pwdata[16]));
+  end
+
+  always_ff @(posedge pclk) begin
+    push_while_full_copy <= push_while_full_q;
+  end
+
   assign rearm = write && word == ERR_LOCATION;
 
   // Read back
   always_comb begin
     read_value = '0;
     if (status_read_select)
-      read_value = {22'b0, sticky, 4'b0, fifo_empty, fifo_full, core_reset, init_done};
+      read_value = {15'b0, push_while_full_q, 6'b0, sticky, 4'b0, fifo_empty, fifo_full, core_reset, init_done};
     else if (word == INFO)
       read_value = {20'b0, 4'd8, 4'b0, 4'(HASH_WAYS)};
     else if (word == IRQ_ENABLE)
