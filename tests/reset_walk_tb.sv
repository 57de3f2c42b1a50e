// No walk outlives a core reset
//
// Every pipeline looks up keys whose front walk reads level-2 row 5 and level-3 row 9, each written with one
// flipped data bit, when rst_core_n falls. A core reset keeps the error counters, and the initialization after it
// writes every row clean, so the counters that settle during the reset must read the same once the replicas have
// initialized again. A count that grows after the reset comes from a trie level that still reads after it.

`timescale 1ns/1ps

module reset_walk_tb;

  import lpm_tb_code::*;

  localparam string BENCH = "reset_walk";
  localparam int RESET_CYCLES = 20;
  localparam int STATUS_READS = 200;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int CORE_RESET_CYCLES = 400;

  // Trie targets and rows of the walk
  localparam int FRONT_ROOT = 0;
  localparam int FRONT_LEVEL1 = 2;
  localparam int FRONT_LEVEL2 = 3;
  localparam int FRONT_LEVEL3 = 4;
  localparam int LEVEL2_ROW = 5;
  localparam int LEVEL3_ROW = 9;

  // The key's nibbles A, 0 and 3 lead from the root to level 1 row 0, level 2 row 5 and level 3 row 9
  localparam logic [31:0] KEY = 32'ha030_0000;

  `include "reset_bench.svh"

  int results = 0;
  int errored_results = 0;
  int failures = 0;
  string first_failure;

  always @(negedge clk_core)
    for (int pipeline = 0; pipeline < 8; pipeline++)
      if (result_valid[pipeline] === 1'b1) begin
        results++;
        if (result_error[pipeline] !== 1'b0)
          errored_results++;
      end

  function automatic void fail(string reason);
    if (failures == 0)
      first_failure = reason;
    failures++;
    $display("%s: %s", BENCH, reason);
  endfunction

  // Front node data: child bitmap [15:0], leaf bitmap [31:16], child base [39:32], leaf base [47:40]
  function automatic logic [119:0] node(logic [15:0] child_bitmap, logic [7:0] child_base);
    return 120'({child_base, 16'h0, child_bitmap});
  endfunction

  // Stage one row and push it; raw sends the codeword as given
  task automatic push(input int target, input int row, input logic [63:0] word, input bit raw);
    logic [31:0] ignored;
    apb(1'b1, CMD_DATA0, word[31:0], ignored);
    apb(1'b1, CMD_DATA0 + 12'h4, word[63:32], ignored);
    apb(1'b1, CMD_TARGET, {raw, 15'b0, 8'(row), 4'b0, 4'(target)}, ignored);
    apb(1'b1, CMD_PUSH, 32'h0, ignored);
    if (pslverr !== 1'b0)
      fail($sformatf("push to target %0d row %0d refused", target, row));
  endtask

  // Read STATUS until the replicas have initialized and the command FIFO is empty
  task automatic wait_ready(input string where, output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      apb(1'b0, STATUS, '0, status);
      reads++;
    end while ((status[3:0] !== 4'b1001) && reads < STATUS_READS);
    if (status[3:0] !== 4'b1001)
      fail($sformatf("STATUS reads %h %s after %0d reads", status, where, reads));
  endtask

  task automatic read_counts(output logic [31:0] corrected, output logic [31:0] uncorrected);
    apb(1'b0, CORRECTED_COUNT, '0, corrected);
    apb(1'b0, UNCORRECTED_COUNT, '0, uncorrected);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    logic [31:0] settled;
    logic [31:0] after;
    logic [31:0] ignored;
    int before_reset;

    build_codes();
    $timeformat(-9, 1, " ns", 10);
    key_valid = '0;
    key_addr = '0;
    key_tag = '0;
    psel = 1'b0;
    penable = 1'b0;

    // Both resets, then initialization
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge pclk);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    wait_ready("after power-up", status);

    // An APB reset alone clears the counters whatever power-up left in them
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    wait_ready("after the APB reset", status);
    $display("%s: %0d unknown reads before the APB reset, which the reset_x check judges", BENCH, unknowns);
    unknowns = 0;
    read_counts(corrected, uncorrected);
    if (corrected !== 32'h0 || uncorrected !== 32'h0)
      fail($sformatf("counters read %h and %h after the APB reset", corrected, uncorrected));

    // The walk's rows, deepest first, with one data bit flipped in each row of levels 2 and 3
    push(FRONT_LEVEL3, LEVEL3_ROW, 64'(encode(CODE_NODE, node(16'h0, 8'h0)) ^ 128'(1) << 20), 1'b1);
    push(FRONT_LEVEL2, LEVEL2_ROW, 64'(encode(CODE_NODE, node(16'h1 << KEY[23:20], 8'(LEVEL3_ROW))) ^ 128'(1) << 25),
         1'b1);
    push(FRONT_LEVEL1, 0, 64'(node(16'h1 << KEY[27:24], 8'(LEVEL2_ROW))), 1'b0);
    push(FRONT_ROOT, 0, 64'(node(16'h1 << KEY[31:28], 8'h0)), 1'b0);
    wait_ready("after the pushes", status);
    repeat (10) @(posedge pclk);

    // Look up the key on every pipeline, every cycle, into the core reset
    @(negedge clk_core);
    for (int pipeline = 0; pipeline < 8; pipeline++) begin
      key_addr[pipeline] = KEY | 32'(pipeline);
      key_tag[pipeline] = 12'(pipeline);
    end
    key_valid = '1;
    repeat (TRAFFIC_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b0;
    $display("%s: rst_core_n falls at %0t with keys on every pipeline", BENCH, $realtime);

    // The counters settle while the core reset is held
    repeat (CORE_RESET_CYCLES / 2) @(negedge clk_core);
    key_valid = '0;
    before_reset = results;
    read_counts(corrected, uncorrected);
    read_counts(settled, ignored);
    $display("%s: during the core reset, %0d corrected and %0d uncorrected errors counted", BENCH, corrected,
             uncorrected);
    if (before_reset == 0 || corrected === 32'h0)
      fail($sformatf("%0d results and %h corrected errors before the core reset: the walk never read the rows",
                     before_reset, corrected));
    if (settled !== corrected)
      fail($sformatf("the corrected count moved from %h to %h while the core reset was held", corrected, settled));
    if (uncorrected !== 32'h0 || errored_results != 0)
      fail($sformatf("%h uncorrected errors and %0d errored results from corrected rows", uncorrected,
                     errored_results));
    repeat (CORE_RESET_CYCLES / 2) @(negedge clk_core);

    // Release, initialize, and read again
    rst_core_n = 1'b1;
    $display("%s: rst_core_n rises at %0t", BENCH, $realtime);
    wait_ready("after the core reset", status);
    repeat (20) @(posedge pclk);
    read_counts(after, uncorrected);
    $display("%s: after initialization, %0d corrected and %0d uncorrected errors counted", BENCH, after, uncorrected);
    if (after !== settled)
      fail($sformatf("%0d corrected errors counted after the core reset ended", int'(after - settled)));
    if (uncorrected !== 32'h0)
      fail($sformatf("%h uncorrected errors after the core reset", uncorrected));
    if (results != before_reset)
      fail($sformatf("%0d results after the core reset had settled", results - before_reset));

    $display("%s: %0d results, %0d unknown reads, %0d failures", BENCH, results, unknowns, failures);
    if (unknowns != 0)
      $display("CHECK reset_walk FAIL: %0d unknown reads after the APB reset", unknowns);
    else if (failures != 0)
      $display("CHECK reset_walk FAIL: %s (%0d failures)", first_failure, failures);
    else
      $display("CHECK reset_walk PASS");
    if (unknowns != 0 || failures != 0)
      $error("reset_walk failed");
    $finish;
  end

endmodule
