diff -ruN a/tb/elgafar_lpm_tb.sv b/tb/elgafar_lpm_tb.sv
--- a/tb/elgafar_lpm_tb.sv
+++ b/tb/elgafar_lpm_tb.sv
@@ -18,6 +18,11 @@
   localparam real PCLK_PERIOD = 10.0;
   localparam int CLOSE_WINDOW = 10;
 
+  // What the bench knows of STATUS[16]
+  localparam int OVERFLOW_CLEAR = 0;
+  localparam int OVERFLOW_SET = 1;
+  localparam int OVERFLOW_UNKNOWN = 2;
+
   // Register offsets
   localparam logic [11:0] INFO = 12'h000;
   localparam logic [11:0] STATUS = 12'h004;
@@ -222,6 +227,7 @@
   logic [7:0] location_row;
   bit sticky_corrected;
   bit sticky_uncorrected;
+  int overflow_state;
 
   // Bench-built hash rows
   logic [119:0] built_hash [5][256];
@@ -853,20 +859,43 @@
     end
   end
 
-  // A transfer starts at a falling pclk edge and returns at the falling edge after it
+  // Drive the APB inputs 4 ns after a rising pclk edge, the latest time that their input budget allows
+  // STATUS[16] takes them at the falling edge, so this leaves that flop the least margin that a master may give.
+  localparam real APB_DRIVE_DELAY = 4.0;
+  realtime pclk_rise_time;
+
+  always @(posedge pclk)
+    pclk_rise_time = $realtime;
+
+  // Wait for the next drive time after now
+  task automatic next_drive_time();
+    realtime target;
+    target = pclk_rise_time + APB_DRIVE_DELAY;
+    while (target < $realtime + 0.0005)
+      target += PCLK_PERIOD;
+    #(target - $realtime);
+  endtask
+
+  // A transfer starts at a drive time and returns at the drive time after its completing edge
   task automatic apb_transfer();
     int waits;
+    logic [31:0] check_value;
+    logic [31:0] check_mask;
+
+    // Start right behind the last transfer or a test's own access, or else at the next drive time
+    // A test that hands over at a falling edge starts the setup phase there, as in A0. Only setup-phase inputs
+    // change then, with penable low, so the falling-edge flop cannot take anything from them.
     if ($realtime != apb_edge_time)
-      @(negedge pclk);
+      next_drive_time();
     psel = 1'b1;
     penable = 1'b0;
     pwrite = job_write;
     paddr = job_address;
     pwdata = job_data;
-    @(negedge pclk);
+    next_drive_time();
     penable = 1'b1;
     waits = 0;
-    #1;
+    #(0.5);
     while (pready !== 1'b1) begin
       if (pready !== 1'b0)
         fail($sformatf("pready %b during an access to %03h", pready, job_address));
@@ -875,16 +904,24 @@
         fail($sformatf("no pready within 16 cycles at %03h", job_address));
         break;
       end
-      @(negedge pclk);
-      #1;
+      next_drive_time();
+      #(0.5);
     end
     job_read_data = prdata;
     job_error = pslverr;
     if ($isunknown(job_error) || (!job_write && $isunknown(job_read_data)))
       fail($sformatf("unknown pslverr %b or prdata %h at %03h", job_error, job_read_data, job_address));
-    if (job_check && (job_error !== 1'b0 || (job_read_data & job_mask) !== (job_value & job_mask)))
+
+    // Judge STATUS[16] by the model, and leave it out after a refused push of unknown cause
+    check_value = job_value;
+    check_mask = job_mask;
+    if ((job_address & 12'hffc) == STATUS) begin
+      check_value[16] = overflow_state == OVERFLOW_SET;
+      check_mask[16] = overflow_state != OVERFLOW_UNKNOWN;
+    end
+    if (job_check && (job_error !== 1'b0 || (job_read_data & check_mask) !== (check_value & check_mask)))
       fail($sformatf("%s: register %03h reads %08h with pslverr %b, expected %08h under mask %08h", job_what,
-                     job_address, job_read_data, job_error, job_value, job_mask));
+                     job_address, job_read_data, job_error, check_value, check_mask));
 
     // Note where the completing edge lies against the core reset
     @(posedge pclk);
@@ -904,7 +941,7 @@
         presetn = 1'b1;
       end
     end
-    @(negedge pclk);
+    next_drive_time();
     apb_edge_time = $realtime;
     psel = 1'b0;
     penable = 1'b0;
@@ -936,6 +973,7 @@
       IRQ_ENABLE: irq_enable = data & 32'h300;
       CMD_DATA0, CMD_DATA0 + 4, CMD_DATA0 + 8, CMD_DATA0 + 12: staged_data[(address - CMD_DATA0) / 4] = data;
       CMD_TARGET: staged_target = data & 32'h8000_ff0f;
+      STATUS: if (data[16]) overflow_state = OVERFLOW_CLEAR;
       default: ;
     endcase
   endfunction
@@ -992,6 +1030,8 @@
     if (staged_target !== target_word)
       apb_write(CMD_TARGET, target_word);
     apb_access(1'b1, CMD_PUSH, 32'h0, ignored, push_error, push_follow_up);
+    if (push_error === 1'b1 && overflow_state == OVERFLOW_CLEAR)
+      overflow_state = OVERFLOW_UNKNOWN;
     command.target = 4'(push_target);
     command.row = 8'(push_row);
     command.word = push_raw ? push_payload : encode(code, push_payload[119:0]);
@@ -1303,6 +1343,7 @@
     location_row = '0;
     sticky_corrected = 0;
     sticky_uncorrected = 0;
+    overflow_state = OVERFLOW_CLEAR;
   endfunction
 
   // Clear the APB side of the model
@@ -2940,6 +2981,280 @@
     check_error_state("after test_mode");
   endtask
 
+  // Build one hash entry
+  function automatic logic [39:0] hash_entry(logic [15:0] front, logic [9:0] group, int length, int index,
+                                             bit pending);
+    return {pending, 8'(index), 5'(length), group, front};
+  endfunction
+
+  // Write one entry into its row of one way, keeping the row's other entries
+  task automatic put_entry(input int way, input int slot, input logic [39:0] entry);
+    int row;
+    logic [119:0] data;
+    row = int'(hash_row(way, entry[15:0], entry[25:16]));
+    data = lpm_tb_table::data[TARGET_HASH + way][row];
+    data[40 * slot +: 40] = entry;
+    push(TARGET_HASH + way, row, {8'h0, data}, 1'b0);
+    wait_commands(200);
+  endtask
+
+  // Look up keys with known results on every pipeline
+  task automatic expect_lookups(input logic [31:0] keys [$], input logic [24:0] results [$], input string what);
+    clear_pool();
+    foreach (keys[i])
+      add_pool(keys[i], 1, results[i]);
+    check_keys_with_walk(0, pool_size, what);
+    use_reference = 1;
+    spread_pool();
+    run_traffic(16, 100, 0);
+  endtask
+
+  // Pending hash entries
+  // The front trie holds 10.1.0.0/16 alone. The back root sends back nibbles 0 to 7 to group 1 and 8 to 15 to
+  // group 2, so 10.1.130.5 looks in group 2 and 10.4.0.1 in group 1.
+  task automatic test_pending();
+    logic [56:0] nodes [5];
+    int targets [5];
+    logic [39:0] entries [15];
+    int lengths [15];
+    int by_length [15];
+    logic [31:0] keys [$];
+    logic [24:0] results [$];
+    logic [24:0] expected;
+    int e;
+    nodes = '{57'h1, 57'h400, 57'h1, 57'h0100_0006_0000, 57'h100_0101_0000};
+    targets = '{TARGET_FRONT_ROOT, 2, 3, 4, TARGET_BACK_ROOT};
+
+    // Load the tries and the next-hop rows
+    foreach (nodes[i])
+      push(targets[i], 0, 128'(nodes[i]), 1'b0);
+    push(TARGET_NEXT_HOP, 1, 128'h100_0101, 1'b0);
+    push(TARGET_NEXT_HOP, 3, 128'h100_0303, 1'b0);
+    push(TARGET_NEXT_HOP, 4, 128'h100_0404, 1'b0);
+    push(TARGET_NEXT_HOP, 5, 128'h100_0505, 1'b0);
+    for (int i = 0; i < 15; i++)
+      push(TARGET_NEXT_HOP, 16 + i, 128'h104_0000 + 128'(i), 1'b0);
+    wait_commands(400);
+
+    // Move a /32 in over its /24
+    // While the /32 is pending the /24 must answer, and with no covering route the key must miss.
+    $display("[%s] 10.1.130.5/32 pending over 10.1.130.0/24, 10.2.130.0/24 pending with no route over it",
+             test_name);
+    put_entry(0, 0, hash_entry(16'h0a01, 10'd2, 8, 3, 1'b0));
+    put_entry(1, 2, hash_entry(16'h0a01, 10'd2, 16, 4, 1'b1));
+    put_entry(3, 1, hash_entry(16'h0a02, 10'd2, 8, 5, 1'b1));
+    keys = '{32'h0a01_8205, 32'h0a01_0005, 32'h0a02_8205};
+    results = '{{1'b1, 24'h000303}, {1'b1, 24'h000101}, 25'h0};
+    expect_lookups(keys, results, "pending /32 over its /24");
+
+    $display("[%s] both moves committed", test_name);
+    put_entry(1, 2, hash_entry(16'h0a01, 10'd2, 16, 4, 1'b0));
+    put_entry(3, 1, hash_entry(16'h0a02, 10'd2, 8, 5, 1'b0));
+    results = '{{1'b1, 24'h000404}, {1'b1, 24'h000101}, {1'b1, 24'h000505}};
+    expect_lookups(keys, results, "committed /32");
+
+    $display("[%s] /24 and /32 pending under 10.1.0.0/16", test_name);
+    put_entry(0, 0, hash_entry(16'h0a01, 10'd2, 8, 3, 1'b1));
+    put_entry(1, 2, hash_entry(16'h0a01, 10'd2, 16, 4, 1'b1));
+    results = '{{1'b1, 24'h000101}, {1'b1, 24'h000101}, {1'b1, 24'h000505}};
+    expect_lookups(keys, results, "pending /24 and /32 under the /16");
+
+    // Move a route onto an entry of the same length
+    // Both entries hit once the new one is committed, and the lower way and slot wins until the old one is removed.
+    $display("[%s] 10.6.0.0/24 moved to a higher way, then to a lower way", test_name);
+    keys = '{32'h0a06_0001};
+    put_entry(1, 0, hash_entry(16'h0a06, 10'd1, 8, 3, 1'b0));
+    put_entry(3, 2, hash_entry(16'h0a06, 10'd1, 8, 5, 1'b1));
+    results = '{{1'b1, 24'h000303}};
+    expect_lookups(keys, results, "new entry pending in a higher way");
+    put_entry(3, 2, hash_entry(16'h0a06, 10'd1, 8, 5, 1'b0));
+    expect_lookups(keys, results, "both committed, the lower way wins");
+    put_entry(1, 0, hash_entry(16'h0a06, 10'd1, 0, 0, 1'b0));
+    results = '{{1'b1, 24'h000505}};
+    expect_lookups(keys, results, "old entry removed");
+    put_entry(0, 1, hash_entry(16'h0a06, 10'd1, 8, 4, 1'b1));
+    expect_lookups(keys, results, "new entry pending in a lower way");
+    put_entry(0, 1, hash_entry(16'h0a06, 10'd1, 8, 4, 1'b0));
+    results = '{{1'b1, 24'h000404}};
+    expect_lookups(keys, results, "both committed, the new lower way wins");
+    put_entry(3, 2, hash_entry(16'h0a06, 10'd1, 0, 0, 1'b0));
+    expect_lookups(keys, results, "second old entry removed");
+
+    // Fill all fifteen entries of one key
+    // Entry e of way e / 3, slot e % 3, has length 1 + (7e mod 15), so the lengths mix the ways and slots.
+    $display("[%s] fifteen entries for 10.4.0.1", test_name);
+    for (int i = 0; i < 15; i++) begin
+      lengths[i] = 1 + (7 * i) % 15;
+      by_length[lengths[i] - 1] = i;
+      entries[i] = hash_entry(16'h0a04, 10'd1, lengths[i], 16 + i, 1'b0);
+      put_entry(i / 3, i % 3, entries[i]);
+    end
+    keys = '{32'h0a04_0001};
+    results = '{{1'b1, 24'h040000 + 24'(by_length[14])}};
+    expect_lookups(keys, results, "fifteen entries");
+
+    // Mark the winner pending, longest first, until none is left
+    for (int length = 15; length >= 1; length--) begin
+      e = by_length[length - 1];
+      entries[e][39] = 1'b1;
+      put_entry(e / 3, e % 3, entries[e]);
+      expected = (length > 1) ? {1'b1, 24'h040000 + 24'(by_length[length - 2])} : 25'h0;
+      $display("[%s] way %0d entry %0d pending, length %0d", test_name, e / 3, e % 3, length);
+      results = '{expected};
+      expect_lookups(keys, results, $sformatf("way %0d entry %0d pending", e / 3, e % 3));
+    end
+
+    // Commit them again, shortest first, so each becomes the winner
+    for (int length = 1; length <= 15; length++) begin
+      e = by_length[length - 1];
+      entries[e][39] = 1'b0;
+      put_entry(e / 3, e % 3, entries[e]);
+      $display("[%s] way %0d entry %0d committed, length %0d", test_name, e / 3, e % 3, length);
+      results = '{{1'b1, 24'h040000 + 24'(e)}};
+      expect_lookups(keys, results, $sformatf("way %0d entry %0d committed", e / 3, e % 3));
+    end
+    check_error_state("after the pending entries");
+  endtask
+
+  // Fill the command FIFO while the replicas initialize after a core reset
+  // Pushes are refused until the FIFO's write side has left the reset, which the bit must not notice, and the four
+  // that follow fill the FIFO. Each push is a raw write to target 14, which names no memory.
+  task automatic overflow_fill(input string what);
+    logic error;
+    int tries;
+    int saved;
+    saved = overflow_state;
+    core_reset_rise();
+    tries = 0;
+    error = 1'b1;
+    while (error !== 1'b0 && tries < 8) begin
+      push_command(14, 0, 128'h0, 1'b1, error);
+      tries++;
+    end
+    if (error !== 1'b0)
+      fail("pushes still refused 8 transfers after the core reset ended");
+    overflow_state = saved;
+    repeat (3)
+      push(14, 0, 128'h0, 1'b1);
+    $display("[%s] FIFO full %0d cycles after the core reset ended, %s", test_name, cycle - release_cycle, what);
+  endtask
+
+  // Push into the full FIFO and note the new state of STATUS[16]
+  task automatic push_into_full(input string what);
+    logic error;
+    push_command(14, 0, 128'h0, 1'b1, error);
+    if (error !== 1'b1)
+      fail($sformatf("push to the full FIFO not refused, %s", what));
+    overflow_state = OVERFLOW_SET;
+    $display("[%s] push refused at pclk edge %0d, %0d cycles after the core reset ended, %s", test_name, push_edge,
+             cycle - release_cycle, what);
+  endtask
+
+  // STATUS[16], set by a push into the full FIFO
+  task automatic test_overflow();
+    logic error;
+    int set_edge;
+    int edges;
+
+    // Start from an APB reset, since an earlier test of the run may have set the bit
+    $display("[%s] STATUS[16] after an APB reset", test_name);
+    hold_apb_reset(4);
+    repeat (10) @(negedge pclk);
+    apb_edge_time = $realtime;
+    expect_register(STATUS, 32'h9, '1, "status after an APB reset");
+    apb_write(IRQ_ENABLE, 32'h300);
+    irq_must_stay_low = 1;
+
+    // A push refused by the core reset leaves the bit
+    core_reset_fall();
+    repeat (4) @(negedge pclk);
+    apb_edge_time = $realtime;
+    push_command(14, 0, 128'h0, 1'b1, error);
+    if (error !== 1'b1)
+      fail("push during the core reset not refused");
+    overflow_state = OVERFLOW_CLEAR;
+    expect_register(STATUS, 32'h2, 32'h0001_0003, "status after a push refused by the core reset");
+
+    // A push into the full FIFO sets it, and accepted pushes do not
+    overflow_fill("first fill");
+    // The FIFO can be full only while the replicas initialize, because the sender takes a command every 16 ns
+    // and a push takes at least 20 ns.
+    expect_register(STATUS, 32'h4, 32'h0001_0005, "status with the FIFO full during initialization");
+    push_into_full("first fill");
+    expect_register(STATUS, 32'h4, 32'h0001_0005, "status after the push into the full FIFO");
+    wait_running(400);
+    wait_commands(400);
+    wait_cycles(40);
+    expect_register(STATUS, 32'h9, '1, "status after the FIFO drained");
+
+    // Writes of 0 leave it, a write of 1 clears it
+    apb_write(STATUS, 32'hfffe_ffff);
+    expect_register(STATUS, 32'h9, '1, "status after writing 0 to bit 16");
+    apb_write(STATUS, 32'h0001_0000);
+    expect_register(STATUS, 32'h9, '1, "status after writing 1 to bit 16");
+
+    // A clear in the transfer right after the push that set the bit
+    // One transfer completes at a time, so a push and a clear never complete at the same pclk edge.
+    core_reset_fall();
+    overflow_fill("second fill");
+    push_into_full("second fill");
+    set_edge = push_edge;
+    apb_write(STATUS, 32'h0001_0000);
+    $display("[%s] clear completed %0d pclk edges after the push", test_name, job_edge - set_edge);
+    expect_register(STATUS, 32'h0, 32'h0001_0000, "status after a clear right after the push");
+    wait_running(400);
+    wait_commands(400);
+
+    // A push into the full FIFO in the transfer right after a clear
+    core_reset_fall();
+    overflow_fill("third fill");
+    push_into_full("third fill");
+    apb_write(STATUS, 32'h0001_0000);
+    set_edge = job_edge;
+    push_into_full("third fill, right after a clear");
+    $display("[%s] push completed %0d pclk edges after the clear", test_name, push_edge - set_edge);
+    expect_register(STATUS, 32'h0, 32'h0001_0000, "status after a push right after a clear");
+    wait_running(400);
+    wait_commands(400);
+
+    // A push into the full FIFO as a second core reset sets in
+    // The FIFO's write side clears its full flag at the third or fourth pclk edge after rst_core_n falls, so a push
+    // that completes by the third edge must set the bit.
+    core_reset_fall();
+    overflow_fill("fourth fill");
+    apb_write(STATUS, 32'h0001_0000);
+    core_reset_fall();
+    push_command(14, 0, 128'h0, 1'b1, error);
+    if (error !== 1'b1)
+      fail("push to the full FIFO as the core reset set in not refused");
+    edges = push_edge - core_fall_pclk;
+    if (edges > 3)
+      fail($sformatf("push completed %0d pclk edges after rst_core_n fell, too late for the case", edges));
+    overflow_state = OVERFLOW_SET;
+    $display("[%s] push into the full FIFO completed %0d pclk edges after rst_core_n fell", test_name, edges);
+    expect_register(STATUS, 32'h2, 32'h0001_0003, "status after a push into the full FIFO as the core reset set in");
+    core_reset_rise();
+    wait_running(400);
+    wait_commands(400);
+
+    // A core reset alone keeps the bit
+    $display("[%s] core reset alone with STATUS[16] set", test_name);
+    core_reset_pulse(20);
+    wait_running(400);
+    repeat (4) @(negedge pclk);
+    apb_edge_time = $realtime;
+    expect_register(STATUS, 32'h9, '1, "status after a core reset alone");
+
+    // An APB reset alone clears it
+    $display("[%s] APB reset alone with STATUS[16] set", test_name);
+    hold_apb_reset(4);
+    repeat (10) @(negedge pclk);
+    apb_edge_time = $realtime;
+    expect_register(STATUS, 32'h9, '1, "status after an APB reset alone");
+    irq_must_stay_low = 0;
+    check_error_state("after the overflow checks");
+  endtask
+
   // Rearm once, reset the APB side, and let one uncorrectable row reach the collector near the reset's end
   // A level 1 flag follows edge t + 3 of a key taken at edge t and passes the column and half stages, so the
   // collector takes it at edge t + 6. The APB reset in clk_core rises three or four edges after presetn, so an
@@ -3153,6 +3468,7 @@
         "ecc": watchdog_ns += 2.0e5;
         "reset_phases", "core_push": watchdog_ns += 1.0e5;
         "routes": watchdog_ns += 1.5e5;
+        "pending", "overflow": watchdog_ns += 1.0e5;
         "core_reset", "apb_reset", "empty", "fifo", "registers", "no_route", "apb_access", "reset_bypass",
         "rearm_reset": watchdog_ns += 6.0e4;
         default: begin
@@ -3201,6 +3517,8 @@
         "apb_access": test_apb_access();
         "reset_bypass": test_reset_bypass();
         "rearm_reset": test_rearm_reset();
+        "pending": test_pending();
+        "overflow": test_overflow();
       endcase
     end
     test_finished = 1;
diff -ruN a/tb/lpm_replica_tb.sv b/tb/lpm_replica_tb.sv
--- a/tb/lpm_replica_tb.sv
+++ b/tb/lpm_replica_tb.sv
@@ -1130,6 +1130,120 @@
     look_up_known(1);
   endtask
 
+  // Write one hash entry into its row of one way, keeping the row's other entries
+  task automatic put_entry(input int way, input int slot, input logic [39:0] entry);
+    int row;
+    logic [119:0] data;
+    row = int'(hash_row(way, entry[15:0], entry[25:16]));
+    data = lpm_tb_table::data[TARGET_HASH + way][row];
+    data[40 * slot +: 40] = entry;
+    queue_row(TARGET_HASH + way, row, data);
+    wait_bubbles(200);
+    wait_edges(2);
+  endtask
+
+  // Check the walk against a known result, then look the key up
+  task automatic expect_key(input logic [31:0] address, input logic [24:0] result, input string what);
+    walk_t walk_result;
+    walk_result = walk(address);
+    if ({walk_result.hit, walk_result.next_hop} !== result || walk_result.error)
+      fail($sformatf("%s: key %08h walks to %07h (error %b), expected %07h", what, address,
+                     {walk_result.hit, walk_result.next_hop}, walk_result.error, result));
+    repeat (4)
+      key_queue.push_back(address);
+    wait_idle(2000);
+  endtask
+
+  // Pending hash entries
+  // The front trie holds 10.1.0.0/16 alone. The back root sends back nibbles 0 to 7 to group 1 and 8 to 15 to
+  // group 2, so 10.1.130.5 looks in group 2 and 10.4.0.1 in group 1.
+  task automatic test_pending();
+    logic [119:0] nodes [5];
+    int targets [5];
+    logic [39:0] entries [15];
+    int lengths [15];
+    int by_length [15];
+    int e;
+    key_percent = 100;
+    nodes = '{120'h1, 120'h400, 120'h1, 120'h0100_0006_0000, 120'h100_0101_0000};
+    targets = '{TARGET_FRONT_ROOT, 2, 3, 4, TARGET_BACK_ROOT};
+
+    // Load the tries and the next-hop rows
+    foreach (nodes[i])
+      queue_row(targets[i], 0, nodes[i]);
+    queue_row(TARGET_NEXT_HOP, 1, 120'h100_0101);
+    queue_row(TARGET_NEXT_HOP, 3, 120'h100_0303);
+    queue_row(TARGET_NEXT_HOP, 4, 120'h100_0404);
+    queue_row(TARGET_NEXT_HOP, 5, 120'h100_0505);
+    for (int i = 0; i < 15; i++)
+      queue_row(TARGET_NEXT_HOP, 16 + i, 120'h104_0000 + 120'(i));
+    wait_bubbles(1000);
+    wait_edges(2);
+
+    // Move a /32 in over its /24
+    $display("[%s] 10.1.130.5/32 pending over 10.1.130.0/24, 10.2.130.0/24 pending with no route over it",
+             test_name);
+    put_entry(0, 0, {1'b0, 8'd3, 5'd8, 10'd2, 16'h0a01});
+    put_entry(1, 2, {1'b1, 8'd4, 5'd16, 10'd2, 16'h0a01});
+    put_entry(3, 1, {1'b1, 8'd5, 5'd8, 10'd2, 16'h0a02});
+    expect_key(32'h0a01_8205, {1'b1, 24'h000303}, "pending /32 over its /24");
+    expect_key(32'h0a01_0005, {1'b1, 24'h000101}, "the /16 beside them");
+    expect_key(32'h0a02_8205, 25'h0, "pending /24 with no route over it");
+
+    $display("[%s] both moves committed", test_name);
+    put_entry(1, 2, {1'b0, 8'd4, 5'd16, 10'd2, 16'h0a01});
+    put_entry(3, 1, {1'b0, 8'd5, 5'd8, 10'd2, 16'h0a02});
+    expect_key(32'h0a01_8205, {1'b1, 24'h000404}, "committed /32");
+    expect_key(32'h0a02_8205, {1'b1, 24'h000505}, "committed /24");
+
+    $display("[%s] /24 and /32 pending under 10.1.0.0/16", test_name);
+    put_entry(0, 0, {1'b1, 8'd3, 5'd8, 10'd2, 16'h0a01});
+    put_entry(1, 2, {1'b1, 8'd4, 5'd16, 10'd2, 16'h0a01});
+    expect_key(32'h0a01_8205, {1'b1, 24'h000101}, "pending /24 and /32 under the /16");
+
+    // Move a route onto an entry of the same length, first to a higher way, then to a lower way
+    $display("[%s] 10.6.0.0/24 moved to a higher way, then to a lower way", test_name);
+    put_entry(1, 0, {1'b0, 8'd3, 5'd8, 10'd1, 16'h0a06});
+    put_entry(3, 2, {1'b1, 8'd5, 5'd8, 10'd1, 16'h0a06});
+    expect_key(32'h0a06_0001, {1'b1, 24'h000303}, "new entry pending in a higher way");
+    put_entry(3, 2, {1'b0, 8'd5, 5'd8, 10'd1, 16'h0a06});
+    expect_key(32'h0a06_0001, {1'b1, 24'h000303}, "both committed, the lower way wins");
+    put_entry(1, 0, {1'b0, 8'd0, 5'd0, 10'd1, 16'h0a06});
+    expect_key(32'h0a06_0001, {1'b1, 24'h000505}, "old entry removed");
+    put_entry(0, 1, {1'b1, 8'd4, 5'd8, 10'd1, 16'h0a06});
+    expect_key(32'h0a06_0001, {1'b1, 24'h000505}, "new entry pending in a lower way");
+    put_entry(0, 1, {1'b0, 8'd4, 5'd8, 10'd1, 16'h0a06});
+    expect_key(32'h0a06_0001, {1'b1, 24'h000404}, "both committed, the new lower way wins");
+    put_entry(3, 2, {1'b0, 8'd0, 5'd0, 10'd1, 16'h0a06});
+    expect_key(32'h0a06_0001, {1'b1, 24'h000404}, "second old entry removed");
+
+    // Fill all fifteen entries of one key, lengths mixed over the ways and slots
+    $display("[%s] fifteen entries for 10.4.0.1", test_name);
+    for (int i = 0; i < 15; i++) begin
+      lengths[i] = 1 + (7 * i) % 15;
+      by_length[lengths[i] - 1] = i;
+      entries[i] = {1'b0, 8'(16 + i), 5'(lengths[i]), 10'd1, 16'h0a04};
+      put_entry(i / 3, i % 3, entries[i]);
+    end
+    expect_key(32'h0a04_0001, {1'b1, 24'h040000 + 24'(by_length[14])}, "fifteen entries");
+
+    // Mark the winner pending, longest first, then commit them again, shortest first
+    for (int length = 15; length >= 1; length--) begin
+      e = by_length[length - 1];
+      entries[e][39] = 1'b1;
+      put_entry(e / 3, e % 3, entries[e]);
+      expect_key(32'h0a04_0001, (length > 1) ? {1'b1, 24'h040000 + 24'(by_length[length - 2])} : 25'h0,
+                 $sformatf("way %0d entry %0d pending", e / 3, e % 3));
+    end
+    for (int length = 1; length <= 15; length++) begin
+      e = by_length[length - 1];
+      entries[e][39] = 1'b0;
+      put_entry(e / 3, e % 3, entries[e]);
+      expect_key(32'h0a04_0001, {1'b1, 24'h040000 + 24'(e)}, $sformatf("way %0d entry %0d committed", e / 3, e % 3));
+    end
+    $display("[%s] every entry of every way was pending and committed again", test_name);
+  endtask
+
   // Main sequence
   initial begin
     rst_core_n = 1'b0;
@@ -1182,6 +1296,7 @@
       "workload": test_workload();
       "walk": test_walk();
       "errors": test_errors();
+      "pending": test_pending();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_edges(20);
diff -ruN a/tb/lpm_tb_table.sv b/tb/lpm_tb_table.sv
--- a/tb/lpm_tb_table.sv
+++ b/tb/lpm_tb_table.sv
@@ -106,6 +106,7 @@
   endfunction
 
   // Predict one lookup from the rows written so far
+  // An entry with its pending bit set never hits.
   function automatic walk_t walk(logic [31:0] key);
     walk_t result;
     int best_length;
@@ -124,7 +125,7 @@
         for (int slot = 0; slot < 3; slot++) begin
           entry = data[TARGET_HASH + way][row][40 * slot +: 40];
           if (entry[30:26] != 0 && entry[15:0] == key[31:16] && entry[25:16] == result.group
-              && int'(entry[30:26]) > best_length) begin
+              && !entry[39] && int'(entry[30:26]) > best_length) begin
             best_length = entry[30:26];
             final_index = entry[38:31];
           end
