// Memory error report

module lpm_replica_error_report
  import lpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  ecc_status_t [MEMORIES-1:0] status,
  input  logic [MEMORIES-1:0][7:0]   row,
  output logic [MEMORIES-1:0]        err_corrected,
  output logic [MEMORIES-1:0]        err_uncorrected,
  output logic [3:0]                 err_target,
  output logic [7:0]                 err_row,
  output logic                       err_dropped
);

  logic [MEMORIES-1:0]   corrected;
  logic [MEMORIES-1:0]   uncorrectable;
  logic [MEMORIES-1:0]   first_uncorrectable;
  logic [MEMORIES-1:0]   first_corrected;
  logic [MEMORIES-1:0]   chosen;
  logic [2*MEMORIES-1:0] flags;
  logic [5:0][31:0]      any_set;
  logic [5:0][31:0]      several_set;
  logic [3:0]            target;
  logic [7:0]            location;

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      corrected[m] = status[m].corrected;
      uncorrectable[m] = status[m].uncorrectable;
    end
  end

  // Find the lowest memory of each kind
  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      first_uncorrectable[m] = uncorrectable[m];
      first_corrected[m] = corrected[m];
      for (int lower = 0; lower < m; lower++) begin
        first_uncorrectable[m] = first_uncorrectable[m] & ~uncorrectable[lower];
        first_corrected[m] = first_corrected[m] & ~corrected[lower];
      end
    end
  end

  assign chosen = (|uncorrectable) ? first_uncorrectable : first_corrected;

  always_comb begin
    target = '0;
    location = '0;
    for (int m = 0; m < MEMORIES; m++) begin
      target = target | ({4{chosen[m]}} & 4'(m));
      location = location | ({8{chosen[m]}} & row[m]);
    end
  end

  // Flag a lost location when two or more flags are set, counting in a tree
  assign flags = {uncorrectable, corrected};

  always_comb begin
    any_set = '0;
    several_set = '0;
    any_set[0] = 32'(flags);
    for (int level = 1; level < 6; level++)
      for (int i = 0; i < (32 >> level); i++) begin
        any_set[level][i] = any_set[level-1][2*i] | any_set[level-1][2*i+1];
        several_set[level][i] = several_set[level-1][2*i] | several_set[level-1][2*i+1]
                              | (any_set[level-1][2*i] & any_set[level-1][2*i+1]);
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corrected <= '0;
      err_uncorrected <= '0;
      err_target <= '0;
      err_row <= '0;
      err_dropped <= 1'b0;
    end else begin
      err_corrected <= corrected;
      err_uncorrected <= uncorrectable;
      err_target <= target;
      err_row <= location;
      err_dropped <= several_set[5][0];
    end
  end

endmodule
