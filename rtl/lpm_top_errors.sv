// Error collector

module lpm_top_errors
  import lpm_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       rearm,
  input  logic [7:0][MEMORIES-1:0]   err_corrected,
  input  logic [7:0][MEMORIES-1:0]   err_uncorrected,
  input  logic [7:0][3:0]            err_target,
  input  logic [7:0][7:0]            err_row,
  input  logic [7:0]                 err_dropped,
  output logic [31:0]                corrected_count,
  output logic [31:0]                uncorrected_count,
  output logic [16:0]                location
);

  localparam int FLAG_BITS = $clog2(MEMORIES + 1);
  localparam int SUM_BITS = FLAG_BITS + 3;

  logic [7:0][FLAG_BITS-1:0] corrected_flags;
  logic [7:0][FLAG_BITS-1:0] uncorrected_flags;
  logic [7:0][FLAG_BITS-1:0] corrected_flags_q;
  logic [7:0][FLAG_BITS-1:0] uncorrected_flags_q;
  logic [SUM_BITS-1:0] corrected_sum;
  logic [SUM_BITS-1:0] uncorrected_sum;
  logic [SUM_BITS-1:0] corrected_sum_q;
  logic [SUM_BITS-1:0] uncorrected_sum_q;

  logic [7:0] uncorrected_any;
  logic several;
  logic replica_dropped;
  logic [2:0] first;
  logic recorded;
  logic location_valid;
  logic location_dropped;
  logic [2:0] location_pipeline;
  logic [3:0] location_target;
  logic [7:0] location_row;

  // Count the flags of each replica
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      corrected_flags[p] = '0;
      uncorrected_flags[p] = '0;
      for (int m = 0; m < MEMORIES; m++) begin
        corrected_flags[p] = corrected_flags[p] + FLAG_BITS'(err_corrected[p][m]);
        uncorrected_flags[p] = uncorrected_flags[p] + FLAG_BITS'(err_uncorrected[p][m]);
      end
    end
  end

  // Add the eight counts as a balanced tree
  assign corrected_sum = (SUM_BITS'(corrected_flags_q[0]) + SUM_BITS'(corrected_flags_q[1]))
                       + (SUM_BITS'(corrected_flags_q[2]) + SUM_BITS'(corrected_flags_q[3]))
                       + ((SUM_BITS'(corrected_flags_q[4]) + SUM_BITS'(corrected_flags_q[5]))
                       + (SUM_BITS'(corrected_flags_q[6]) + SUM_BITS'(corrected_flags_q[7])));
  assign uncorrected_sum = (SUM_BITS'(uncorrected_flags_q[0]) + SUM_BITS'(uncorrected_flags_q[1]))
                         + (SUM_BITS'(uncorrected_flags_q[2]) + SUM_BITS'(uncorrected_flags_q[3]))
                         + ((SUM_BITS'(uncorrected_flags_q[4]) + SUM_BITS'(uncorrected_flags_q[5]))
                         + (SUM_BITS'(uncorrected_flags_q[6]) + SUM_BITS'(uncorrected_flags_q[7])));

  // Register the sums and accumulate
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      corrected_flags_q <= '0;
      uncorrected_flags_q <= '0;
      corrected_sum_q <= '0;
      uncorrected_sum_q <= '0;
      corrected_count <= '0;
      uncorrected_count <= '0;
    end else begin
      corrected_flags_q <= corrected_flags;
      uncorrected_flags_q <= uncorrected_flags;
      corrected_sum_q <= corrected_sum;
      uncorrected_sum_q <= uncorrected_sum;
      corrected_count <= corrected_count + 32'(corrected_sum_q);
      uncorrected_count <= uncorrected_count + 32'(uncorrected_sum_q);
    end
  end

  // Find the lowest pipeline with an uncorrected flag
  always_comb begin
    first = '0;
    for (int p = 7; p >= 0; p--) begin
      uncorrected_any[p] = |err_uncorrected[p];
      if (uncorrected_any[p])
        first = 3'(p);
    end
  end

  assign several = (uncorrected_any & (uncorrected_any - 8'd1)) != 8'd0;
  assign replica_dropped = |(uncorrected_any & err_dropped);
  assign recorded = location_valid && !rearm;

  // Keep the first uncorrected location until a rearm
  always_ff @(posedge clk_core) begin
    if (!rst_n || (rearm && !(|uncorrected_any))) begin
      location_valid <= 1'b0;
      location_dropped <= 1'b0;
      location_pipeline <= '0;
      location_target <= '0;
      location_row <= '0;
    end else if (|uncorrected_any) begin
      location_valid <= 1'b1;
      location_dropped <= recorded || several || replica_dropped || (location_dropped && !rearm);
      if (!recorded) begin
        location_pipeline <= first;
        location_target <= err_target[first];
        location_row <= err_row[first];
      end
    end
  end

  assign location = {location_valid, location_dropped, location_pipeline, location_target, location_row};

endmodule
