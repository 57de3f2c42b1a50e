--- a/rtl/lpm_replica.sv
+++ b/rtl/lpm_replica.sv
@@ -69,6 +69,7 @@
   logic [ENTRIES-1:0][9:0]    entry_group;
   logic [ENTRIES-1:0][4:0]    entry_length;
   logic [ENTRIES-1:0][7:0]    entry_next_hop;
+  logic [ENTRIES-1:0]         entry_pending;
   ecc_status_t [HASH_WAYS-1:0] hash_status;
   logic [HASH_WAYS-1:0][7:0]  hash_row;
   logic [7:0]                 final_index;
@@ -195,6 +196,7 @@
     .entry_group_q(entry_group),
     .entry_length_q(entry_length),
     .entry_next_hop_q(entry_next_hop),
+    .entry_pending_q(entry_pending),
     .status_q(hash_status),
     .row_q(hash_row)
   );
@@ -217,6 +219,7 @@
     .entry_group(entry_group),
     .entry_length(entry_length),
     .entry_next_hop(entry_next_hop),
+    .entry_pending(entry_pending),
     .index(final_index)
   );
 
--- a/rtl/lpm_replica_hash.sv
+++ b/rtl/lpm_replica_hash.sv
@@ -16,6 +16,7 @@
   output logic [ENTRIES-1:0][9:0]     entry_group_q,
   output logic [ENTRIES-1:0][4:0]     entry_length_q,
   output logic [ENTRIES-1:0][7:0]     entry_next_hop_q,
+  output logic [ENTRIES-1:0]          entry_pending_q,
   output ecc_status_t [HASH_WAYS-1:0] status_q,
   output logic [HASH_WAYS-1:0][7:0]   row_q
 );
@@ -30,10 +31,11 @@
   ecc_status_t [HASH_WAYS-1:0]    status;
   hash_entry_t [ENTRIES-1:0]      entry;
 
-  // Keep the pending flops although nothing reads them in A0. The B0 stepping gates each hit with
-  // them from spare cells and could not rebuild their correction logic in metal.
+  // Keep the pending flops by name, because the B0 change joins them to the compare from spare cells.
   (* keep *) logic [ENTRIES-1:0] hash_pending_q;
 
+  assign entry_pending_q = hash_pending_q;
+
   // Group 0 means no back route, so the ways are not read
   assign read = lookup_valid & (|group);
   assign hash_input = {front_key, group};
--- a/rtl/lpm_replica_select.sv
+++ b/rtl/lpm_replica_select.sv
@@ -12,6 +12,7 @@
   input  logic [ENTRIES-1:0][9:0]  entry_group,
   input  logic [ENTRIES-1:0][4:0]  entry_length,
   input  logic [ENTRIES-1:0][7:0]  entry_next_hop,
+  input  logic [ENTRIES-1:0]       entry_pending,
   output logic [7:0]               index
 );
 
@@ -32,9 +33,10 @@
   logic [7:0]                    winner_next_hop;
 
   // Compare every entry with the lookup
+  // A pending entry never hits.
   always_comb begin
     for (int e = 0; e < ENTRIES; e++)
-      hit[e] = used & (|entry_length[e]) & (entry_key[e] == front_key) & (entry_group[e] == group);
+      hit[e] = used & (|entry_length[e]) & (entry_key[e] == front_key) & (entry_group[e] == group) & ~entry_pending[e];
   end
 
   // Order every pair by length, the lower entry ahead on a tie
