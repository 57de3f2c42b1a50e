// Bubble sender

module lpm_top_sender (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       fifo_valid,
  input  logic [7:0] init_done,
  output logic       ready,
  output logic       send
);

  logic [3:0] wait_count;

  // Send when every replica has initialized and the last bubble is 16 cycles old
  assign send = fifo_valid && ready && wait_count == 4'd0;

  // Start with a full wait after reset, because init_done from before the reset
  // can still be on its way back for a few cycles.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready <= 1'b0;
      wait_count <= 4'd15;
    end else begin
      ready <= &init_done;
      if (send)
        wait_count <= 4'd15;
      else if (wait_count != 4'd0)
        wait_count <= wait_count - 4'd1;
    end
  end

endmodule
