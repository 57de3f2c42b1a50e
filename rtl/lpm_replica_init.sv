// Table clear after reset

module lpm_replica_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       write_q,
  output logic [7:0] row_q,
  output logic       done_q,
  output logic       finishing
);

  assign finishing = write_q & (&row_q);

  // Write every row once, starting at the first edge out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      row_q <= '0;
      done_q <= 1'b0;
    end else begin
      write_q <= ~done_q & ~finishing;
      row_q <= row_q + 8'(write_q);
      done_q <= done_q | finishing;
    end
  end

endmodule
