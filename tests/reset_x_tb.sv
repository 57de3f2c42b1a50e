// Control outputs known after reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam string BENCH = "reset_x";
  localparam int RESET_CYCLES = 20;
  localparam int INIT_LIMIT = 2000;

  `include "reset_bench.svh"

  int checked_cycles = 0;
  int results = 0;
  bit checking = 1'b0;

  // Check the control outputs on every clk_core edge once the resets have risen
  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({key_ready, result_valid, pready, pslverr, irq})) begin
        unknowns++;
        if (unknowns <= 5)
          $display("reset_x: at %0t unknown control output: key_ready %b result_valid %b pready %b pslverr %b irq %b",
                   $realtime, key_ready, result_valid, pready, pslverr, irq);
      end
      for (int pipeline = 0; pipeline < 8; pipeline++) begin
        if (result_valid[pipeline] === 1'b1) begin
          results++;
          if ($isunknown({result_hit[pipeline], result_error[pipeline]})) begin
            unknowns++;
            $display("reset_x: at %0t result %0d has hit %b error %b", $realtime, pipeline,
                     result_hit[pipeline], result_error[pipeline]);
          end
        end
      end
    end
  end

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0] pending;
    logic [7:0] taken;
    int waited;
    bit initialized;

    // Power up with every input unknown and both resets asserted
    key_valid = 'x;
    key_addr = 'x;
    key_tag = 'x;
    paddr = 'x;
    psel = 'x;
    penable = 'x;
    pwrite = 'x;
    pwdata = 'x;
    $timeformat(-9, 1, " ns", 10);
    $display("reset_x: power-up with unknown inputs and both resets low");
    repeat (RESET_CYCLES) @(posedge clk_core);
    repeat (2) @(posedge pclk);

    // Settle the handshakes, then release both resets
    key_valid = '0;
    psel = 1'b0;
    penable = 1'b0;
    @(negedge pclk);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("reset_x: resets released at %0t", $realtime);

    // Read every register while the replicas initialize
    apb(1'b0, INFO, '0, value);
    apb(1'b0, STATUS, '0, status);
    apb(1'b0, CORRECTED_COUNT, '0, value);
    apb(1'b0, UNCORRECTED_COUNT, '0, value);
    apb(1'b0, ERR_LOCATION, '0, value);
    $display("reset_x: registers read during initialization, STATUS %h", status);

    // Wait for init_done of every replica
    waited = 0;
    do begin
      apb(1'b0, STATUS, '0, value);
      waited++;
    end while (value[0] !== 1'b1 && waited < INIT_LIMIT / 10);
    initialized = value[0] === 1'b1;
    if (initialized)
      $display("reset_x: init_done seen at %0t", $realtime);
    else
      $display("reset_x: STATUS.init_done is %b after %0d reads", value[0], waited);

    // Push one raw command and enable the interrupts
    apb(1'b1, IRQ_ENABLE, 32'h300, value);
    apb(1'b1, CMD_DATA0, 32'h0, value);
    apb(1'b1, CMD_TARGET, 32'h8000_0000, value);
    apb(1'b1, CMD_PUSH, 32'h0, value);

    // Send one key into every pipeline
    // key_ready comes from a flop, so its value at a falling edge holds at the next rising edge.
    @(negedge clk_core);
    for (int pipeline = 0; pipeline < 8; pipeline++) begin
      key_addr[pipeline] = 32'h0a01_0005 + pipeline;
      key_tag[pipeline] = 12'(pipeline);
    end
    pending = '1;
    key_valid = pending;
    waited = 0;
    while (pending != 0 && waited < INIT_LIMIT) begin
      taken = key_valid & key_ready;
      @(negedge clk_core);
      pending &= ~taken;
      key_valid = pending;
      waited++;
    end
    if (pending != 0)
      $display("reset_x: pipelines %b took no key", pending);
    key_addr = 'x;
    key_tag = 'x;
    repeat (40) @(negedge clk_core);

    // Read the status and error registers again
    apb(1'b0, STATUS, '0, status);
    $display("reset_x: STATUS %h after the lookups", status);
    apb(1'b0, CORRECTED_COUNT, '0, value);
    apb(1'b0, UNCORRECTED_COUNT, '0, value);
    apb(1'b0, ERR_LOCATION, '0, value);
    repeat (4) @(posedge pclk);

    $display("reset_x: %0d clk_core cycles checked, %0d results seen, %0d unknown", checked_cycles, results,
             unknowns);
    if (!initialized)
      $display("CHECK reset_x FAIL: the replicas never reported init_done");
    else if (results < 8)
      $display("CHECK reset_x FAIL: %0d results came back, expected 8", results);
    else if (unknowns != 0)
      $display("CHECK reset_x FAIL: %0d unknown control outputs after reset", unknowns);
    else
      $display("CHECK reset_x PASS");
    if (!initialized || results < 8 || unknowns != 0)
      $error("reset_x failed");
    $finish;
  end

endmodule
