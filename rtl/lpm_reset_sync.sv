// Reset synchronizer

module lpm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic held;
  logic capture;
  logic released;
  (* keep *) logic bypass_n;
  (* keep *) logic synchronized_n;

  // Hold a reset pulse of any width until the next edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      held <= 1'b0;
    else
      held <= 1'b1;
  end

  // Synchronize assertion and release alike
  // The logic behind uses the reset synchronously, and the ports close on it, so it
  // must change only just after an edge of its own clock.
  always_ff @(posedge clk) begin
    capture <= held;
    released <= capture;
  end

  // Hand the raw reset to the logic in test mode
  // Each branch is a kept net, so that test_mode held low cuts the raw reset off in the
  // netlist's structure and not only in its function.
  assign bypass_n = test_mode & rst_in_n;
  assign synchronized_n = !test_mode & released;
  assign rst_out_n = bypass_n | synchronized_n;

endmodule
