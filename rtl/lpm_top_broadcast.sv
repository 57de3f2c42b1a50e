// Bubble broadcast and error return

module lpm_top_broadcast
  import lpm_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,

  input  logic                     send,
  input  logic [139:0]             send_word,

  output logic [7:0]               replica_rst_n,
  output logic [7:0]               replica_open,
  output logic [7:0]               bubble_valid,
  output logic [7:0][3:0]          bubble_target,
  output logic [7:0][7:0]          bubble_row,
  output logic [7:0][127:0]        bubble_data,

  input  logic [7:0][MEMORIES-1:0] err_corrected,
  input  logic [7:0][MEMORIES-1:0] err_uncorrected,
  input  logic [7:0][3:0]          err_target,
  input  logic [7:0][7:0]          err_row,
  input  logic [7:0]               err_dropped,
  input  logic [7:0]               init_done,

  output logic [7:0][MEMORIES-1:0] return_corrected,
  output logic [7:0][MEMORIES-1:0] return_uncorrected,
  output logic [7:0][3:0]          return_target,
  output logic [7:0][7:0]          return_row,
  output logic [7:0]               return_dropped,
  output logic [7:0]               return_init_done
);

  logic root_rst_n;
  logic root_valid;
  logic [139:0] root_word;
  logic [1:0] half_rst_n;
  logic [1:0] half_valid;
  logic [1:0][139:0] half_word;
  logic [3:0] column_rst_n;
  logic [3:0] column_valid;
  logic [3:0][139:0] column_word;

  logic [7:0][MEMORIES-1:0] column_corrected;
  logic [7:0][MEMORIES-1:0] column_uncorrected;
  logic [7:0][3:0] column_target;
  logic [7:0][7:0] column_row;
  logic [7:0] column_dropped;
  logic [7:0] column_init_done;

  // Root stage
  always_ff @(posedge clk_core) begin
    root_rst_n <= rst_n;
    if (!rst_n)
      root_valid <= 1'b0;
    else
      root_valid <= send;
  end

  always_ff @(posedge clk_core) begin
    if (send)
      root_word <= send_word;
  end

  // Half stage, west (columns 0 and 1) and east (columns 2 and 3)
  always_ff @(posedge clk_core) begin
    for (int h = 0; h < 2; h++) begin
      half_rst_n[h] <= root_rst_n;
      half_word[h] <= root_word;
      if (!root_rst_n)
        half_valid[h] <= 1'b0;
      else
        half_valid[h] <= root_valid;
    end
  end

  // Column stage, one for pipelines c and c+4
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      column_rst_n[c] <= half_rst_n[c / 2];
      column_word[c] <= half_word[c / 2];
      if (!half_rst_n[c / 2])
        column_valid[c] <= 1'b0;
      else
        column_valid[c] <= half_valid[c / 2];
    end
  end

  // Open each pipeline's key port only once every reset stage on its way is high
  // The flag falls one cycle before the replica's reset and sits beside the replica,
  // so the port gates see a short wire.
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++)
      replica_open[p] <= root_rst_n & half_rst_n[(p % 4) / 2] & column_rst_n[p % 4];
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      replica_rst_n[p] = column_rst_n[p % 4];
      bubble_valid[p] = column_valid[p % 4];
      {bubble_target[p], bubble_row[p], bubble_data[p]} = column_word[p % 4];
    end
  end

  // Return errors through the column stage
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      column_target[p] <= err_target[p];
      column_row[p] <= err_row[p];
      if (!column_rst_n[p % 4]) begin
        column_corrected[p] <= '0;
        column_uncorrected[p] <= '0;
        column_dropped[p] <= 1'b0;
        column_init_done[p] <= 1'b0;
      end else begin
        column_corrected[p] <= err_corrected[p];
        column_uncorrected[p] <= err_uncorrected[p];
        column_dropped[p] <= err_dropped[p];
        column_init_done[p] <= init_done[p];
      end
    end
  end

  // Return errors through the half stage
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      return_target[p] <= column_target[p];
      return_row[p] <= column_row[p];
      if (!half_rst_n[(p % 4) / 2]) begin
        return_corrected[p] <= '0;
        return_uncorrected[p] <= '0;
        return_dropped[p] <= 1'b0;
        return_init_done[p] <= 1'b0;
      end else begin
        return_corrected[p] <= column_corrected[p];
        return_uncorrected[p] <= column_uncorrected[p];
        return_dropped[p] <= column_dropped[p];
        return_init_done[p] <= column_init_done[p];
      end
    end
  end

endmodule
