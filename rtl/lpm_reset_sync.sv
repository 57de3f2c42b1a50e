// Reset synchronizer

module lpm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic capture;
  logic released;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture <= 1'b0;
      released <= 1'b0;
    end else begin
      capture <= 1'b1;
      released <= capture;
    end
  end

  // Hand the raw reset to the logic in test mode
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
