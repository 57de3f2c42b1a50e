// Write bubble register and schedule

module lpm_replica_bubble
  import lpm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bubble_valid,
  input  logic [3:0]          bubble_target,
  input  logic [7:0]          bubble_row,
  input  logic [127:0]        bubble_data,
  input  logic                init_write,
  input  logic [7:0]          init_row,
  input  logic                init_done,
  input  logic                init_finishing,
  output logic                key_ready_q,
  output logic [MEMORIES-1:0] write_enable,
  output logic [7:0]          write_row,
  output logic [127:0]        write_data
);

  // Cycles from the bubble's edge to the edge before its target's write. The roots are written a cycle
  // ahead of their slot because their readers see the decode registered a cycle later.
  function automatic logic [3:0] write_age(input logic [3:0] target);
    case (target)
      TARGET_FRONT_ROOT, TARGET_BACK_ROOT: return 4'd0;
      TARGET_FRONT_LEVEL1, TARGET_BACK_LEVEL1: return 4'd1;
      TARGET_FRONT_LEVEL2, TARGET_BACK_LEVEL2: return 4'd3;
      TARGET_FRONT_LEVEL3, TARGET_BACK_LEVEL3: return 4'd5;
      TARGET_NEXT_HOP: return 4'd11;
      default: return 4'd8;
    endcase
  endfunction

  logic         accept;
  logic         gated_clk;
  logic [3:0]   target_q;
  logic [7:0]   row_q;
  logic [127:0] data_q;
  logic         active_q;
  logic [3:0]   age_q;

  assign accept = bubble_valid & init_done;

  // Hold the bubble until its last write
  lpm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      target_q <= '0;
      row_q <= '0;
      data_q <= '0;
    end else begin
      target_q <= bubble_target;
      row_q <= bubble_row;
      data_q <= bubble_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      age_q <= '0;
    end else if (accept) begin
      active_q <= 1'b1;
      age_q <= '0;
    end else begin
      active_q <= active_q & (age_q != 4'd11);
      age_q <= age_q + 4'(active_q);
    end
  end

  // Leave the slot after the bubble empty
  always_ff @(posedge clk) begin
    if (!rst_n)
      key_ready_q <= 1'b0;
    else
      key_ready_q <= (init_done | init_finishing) & ~bubble_valid;
  end

  // Write each target when the empty slot reaches it, and every memory but the roots while clearing
  always_comb begin
    for (int m = 0; m < MEMORIES; m++)
      write_enable[m] = (active_q & (target_q == 4'(m)) & (age_q == write_age(4'(m)))) | (init_write & (m > 1));
  end

  // The bubble register stays clear until the table clear ends, and the clear row returns to 0, so
  // an OR merges the two rows and the clear writes the empty codeword from the bubble register.
  assign write_row = row_q | init_row;
  assign write_data = data_q;

endmodule
