// Lookup replica

module lpm_replica
  import lpm_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,

  input  logic                key_valid,
  output logic                key_ready,
  input  logic [31:0]         key_addr,
  input  logic [11:0]         key_tag,

  output logic                result_valid,
  output logic [11:0]         result_tag,
  output logic                result_hit,
  output logic                result_error,
  output logic [23:0]         result_next_hop,

  input  logic                bubble_valid,
  input  logic [3:0]          bubble_target,
  input  logic [7:0]          bubble_row,
  input  logic [127:0]        bubble_data,

  output logic [MEMORIES-1:0] err_corrected,
  output logic [MEMORIES-1:0] err_uncorrected,
  output logic [3:0]          err_target,
  output logic [7:0]          err_row,
  output logic                err_dropped,

  output logic                init_done,

  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  logic                       init_write;
  logic [7:0]                 init_row;
  logic                       init_finishing;
  logic [MEMORIES-1:0]        write_enable;
  logic [7:0]                 write_row;
  logic [127:0]               write_data;

  logic [12:0]                valid_q;
  logic [11:0]                tag_q [13];
  logic [15:0]                front_key_q [10];
  logic [15:0]                back_key_q;
  logic [11:0]                back_key1_q;
  logic [11:0]                back_key2_q;
  logic [7:0]                 back_key3_q;
  logic [7:0]                 back_key4_q;
  logic [3:0]                 back_key5_q;
  logic [3:0]                 back_key6_q;

  logic [7:0]                 front_index;
  logic [9:0]                 group;
  logic [7:0]                 front_index8_q;
  logic [7:0]                 front_index9_q;
  logic [9:0]                 group8_q;
  logic [9:0]                 group9_q;
  ecc_status_t [3:0]          front_status;
  ecc_status_t [3:0]          back_status;
  logic [3:1][7:0]            front_row;
  logic [3:1][7:0]            back_row;

  logic                       hash_used;
  logic [ENTRIES-1:0][15:0]   entry_key;
  logic [ENTRIES-1:0][9:0]    entry_group;
  logic [ENTRIES-1:0][4:0]    entry_length;
  logic [ENTRIES-1:0][7:0]    entry_next_hop;
  ecc_status_t [HASH_WAYS-1:0] hash_status;
  logic [HASH_WAYS-1:0][7:0]  hash_row;
  logic [7:0]                 final_index;
  ecc_status_t                next_hop_status;
  logic [7:0]                 next_hop_row;

  logic                       hash_error;
  logic [12:2]                error_q;
  ecc_status_t [MEMORIES-1:0] status;
  logic [MEMORIES-1:0][7:0]   row;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Table clear and bubbles
  lpm_replica_init u_init (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .write_q(init_write),
    .row_q(init_row),
    .done_q(init_done),
    .finishing(init_finishing)
  );

  lpm_replica_bubble u_bubble (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .bubble_valid(bubble_valid),
    .bubble_target(bubble_target),
    .bubble_row(bubble_row),
    .bubble_data(bubble_data),
    .init_write(init_write),
    .init_row(init_row),
    .init_done(init_done),
    .init_finishing(init_finishing),
    .key_ready_q(key_ready),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data)
  );

  // Lookup valid and tag
  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[11:0], key_valid & key_ready};
  end

  always_ff @(posedge clk_core) begin
    tag_q[0] <= key_tag;
    for (int stage = 1; stage < 13; stage++)
      tag_q[stage] <= tag_q[stage-1];
  end

  // Key halves, each kept until its last use
  always_ff @(posedge clk_core) begin
    front_key_q[0] <= key_addr[31:16];
    for (int stage = 1; stage < 10; stage++)
      front_key_q[stage] <= front_key_q[stage-1];
    back_key_q <= key_addr[15:0];
    back_key1_q <= back_key_q[11:0];
    back_key2_q <= back_key1_q;
    back_key3_q <= back_key2_q[7:0];
    back_key4_q <= back_key3_q;
    back_key5_q <= back_key4_q[3:0];
    back_key6_q <= back_key5_q;
  end

  // Front and back tries
  lpm_replica_trie #(
    .INDEX_BITS(8)
  ) u_front (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .lookup_valid(valid_q[0]),
    .root_nibble(front_key_q[0][15:12]),
    .level1_nibble(front_key_q[2][11:8]),
    .level2_nibble(front_key_q[4][7:4]),
    .level3_nibble(front_key_q[6][3:0]),
    .write_enable({write_enable[TARGET_FRONT_LEVEL3], write_enable[TARGET_FRONT_LEVEL2],
                   write_enable[TARGET_FRONT_LEVEL1], write_enable[TARGET_FRONT_ROOT]}),
    .write_row(write_row),
    .write_data(write_data[63:0]),
    .index_q(front_index),
    .status_q(front_status),
    .row_q(front_row)
  );

  lpm_replica_trie #(
    .INDEX_BITS(10)
  ) u_back (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .lookup_valid(valid_q[0]),
    .root_nibble(back_key_q[15:12]),
    .level1_nibble(back_key2_q[11:8]),
    .level2_nibble(back_key4_q[7:4]),
    .level3_nibble(back_key6_q[3:0]),
    .write_enable({write_enable[TARGET_BACK_LEVEL3], write_enable[TARGET_BACK_LEVEL2],
                   write_enable[TARGET_BACK_LEVEL1], write_enable[TARGET_BACK_ROOT]}),
    .write_row(write_row),
    .write_data(write_data[63:0]),
    .index_q(group),
    .status_q(back_status),
    .row_q(back_row)
  );

  // Hash ways
  lpm_replica_hash u_hash (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .lookup_valid(valid_q[7]),
    .front_key(front_key_q[7]),
    .group(group),
    .write_enable(write_enable[TARGET_HASH0 +: HASH_WAYS]),
    .write_row(write_row),
    .write_data(write_data),
    .used_q(hash_used),
    .entry_key_q(entry_key),
    .entry_group_q(entry_group),
    .entry_length_q(entry_length),
    .entry_next_hop_q(entry_next_hop),
    .status_q(hash_status),
    .row_q(hash_row)
  );

  always_ff @(posedge clk_core) begin
    front_index8_q <= front_index;
    front_index9_q <= front_index8_q;
    group8_q <= group;
    group9_q <= group8_q;
  end

  // Compare and select
  lpm_replica_select u_select (
    .clk(clk_core),
    .used(hash_used),
    .front_key(front_key_q[9]),
    .group(group9_q),
    .front_index(front_index9_q),
    .entry_key(entry_key),
    .entry_group(entry_group),
    .entry_length(entry_length),
    .entry_next_hop(entry_next_hop),
    .index(final_index)
  );

  // Uncorrectable rows along the walk
  always_comb begin
    hash_error = 1'b0;
    for (int way = 0; way < HASH_WAYS; way++)
      hash_error = hash_error | hash_status[way].uncorrectable;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      error_q <= '0;
    end else begin
      error_q[2] <= front_status[0].uncorrectable | back_status[0].uncorrectable;
      error_q[3] <= error_q[2] | front_status[1].uncorrectable | back_status[1].uncorrectable;
      error_q[4] <= error_q[3];
      error_q[5] <= error_q[4] | front_status[2].uncorrectable | back_status[2].uncorrectable;
      error_q[6] <= error_q[5];
      error_q[7] <= error_q[6] | front_status[3].uncorrectable | back_status[3].uncorrectable;
      error_q[8] <= error_q[7];
      error_q[9] <= error_q[8];
      error_q[10] <= error_q[9] | hash_error;
      error_q[11] <= error_q[10];
      error_q[12] <= error_q[11];
    end
  end

  // Next hop and result
  lpm_replica_next_hop u_next_hop (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .lookup_valid(valid_q[10]),
    .index(final_index),
    .write_enable(write_enable[TARGET_NEXT_HOP]),
    .write_row(write_row),
    .write_data(write_data[31:0]),
    .result_valid(valid_q[12]),
    .result_tag(tag_q[12]),
    .lookup_error(error_q[12]),
    .status_q(next_hop_status),
    .row_q(next_hop_row),
    .result_valid_q(result_valid),
    .result_tag_q(result_tag),
    .result_hit_q(result_hit),
    .result_error_q(result_error),
    .result_next_hop_q(result_next_hop)
  );

  // Error flags by target
  always_comb begin
    status[TARGET_FRONT_ROOT] = front_status[0];
    status[TARGET_BACK_ROOT] = back_status[0];
    status[TARGET_FRONT_LEVEL1] = front_status[1];
    status[TARGET_FRONT_LEVEL2] = front_status[2];
    status[TARGET_FRONT_LEVEL3] = front_status[3];
    status[TARGET_BACK_LEVEL1] = back_status[1];
    status[TARGET_BACK_LEVEL2] = back_status[2];
    status[TARGET_BACK_LEVEL3] = back_status[3];
    status[TARGET_NEXT_HOP] = next_hop_status;
    row[TARGET_FRONT_ROOT] = '0;
    row[TARGET_BACK_ROOT] = '0;
    row[TARGET_FRONT_LEVEL1] = front_row[1];
    row[TARGET_FRONT_LEVEL2] = front_row[2];
    row[TARGET_FRONT_LEVEL3] = front_row[3];
    row[TARGET_BACK_LEVEL1] = back_row[1];
    row[TARGET_BACK_LEVEL2] = back_row[2];
    row[TARGET_BACK_LEVEL3] = back_row[3];
    row[TARGET_NEXT_HOP] = next_hop_row;
    for (int way = 0; way < HASH_WAYS; way++) begin
      status[int'(TARGET_HASH0) + way] = hash_status[way];
      row[int'(TARGET_HASH0) + way] = hash_row[way];
    end
  end

  lpm_replica_error_report u_error_report (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .status(status),
    .row(row),
    .err_corrected(err_corrected),
    .err_uncorrected(err_uncorrected),
    .err_target(err_target),
    .err_row(err_row),
    .err_dropped(err_dropped)
  );

endmodule
