--- a/rtl/lpm_clock_invert.sv
+++ b/rtl/lpm_clock_invert.sv
@@ -0,0 +1,13 @@
+// Inverted clock
+
+module lpm_clock_invert (
+  input  logic clk,
+  input  logic test_enable,
+  output logic inverted_clk
+);
+
+  // Pass clk itself while test_enable is high, so that the flop behind shifts with the rest of its chain
+  // The two product terms are written out because spare cells build this as one AO22 and two inverters.
+  assign inverted_clk = (clk & test_enable) | (!clk & !test_enable);
+
+endmodule
--- a/rtl/lpm_top_apb.sv
+++ b/rtl/lpm_top_apb.sv
@@ -60,6 +60,9 @@
 
   logic [1:0] irq_enable;
   logic [1:0] sticky;
+  logic overflow_clk;
+  logic push_while_full_q;
+  logic push_while_full_copy;
   logic [31:0] read_value;
   logic ready_q;
 
@@ -162,13 +165,33 @@
     end
   end
 
+  // Record a push that finds the FIFO full
+  // The bit is taken on the falling edge and its loop closes through a rising-edge copy, so no path into
+  // either flop starts on the edge that ends it. A same-edge pclk path needs about 300 ps of hold delay,
+  // which the spare gates that build this bit cannot give.
+  lpm_clock_invert u_overflow_clock (
+    .clk(pclk),
+    .test_enable(scan_en),
+    .inverted_clk(overflow_clk)
+  );
+
+  // Clear on the APB reset through the data path, as the spare gates do
+  always_ff @(posedge overflow_clk) begin
+    push_while_full_q <= push_while_full || (rst_n && push_while_full_copy && !(status_write_strobe && pwdata[16]));
+  end
+
+  // Read the bit from the copy, whose path to prdata starts on the rising edge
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
+      read_value = {15'b0, push_while_full_copy, 6'b0, sticky, 4'b0, fifo_empty, fifo_full, core_reset, init_done};
     else if (word == INFO)
       read_value = {20'b0, 4'd8, 4'b0, 4'(HASH_WAYS)};
     else if (word == IRQ_ENABLE)
