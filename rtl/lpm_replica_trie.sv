// Four-level trie walk

module lpm_replica_trie
  import lpm_pkg::*;
#(
  parameter int INDEX_BITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  lookup_valid,
  input  logic [3:0]            root_nibble,
  input  logic [3:0]            level1_nibble,
  input  logic [3:0]            level2_nibble,
  input  logic [3:0]            level3_nibble,
  input  logic [3:0]            write_enable,
  input  logic [7:0]            write_row,
  input  logic [63:0]           write_data,
  output logic [INDEX_BITS-1:0] index_q,
  output ecc_status_t [3:0]     status_q,
  output logic [3:1][7:0]       row_q
);

  logic [INDEX_BITS-1:0] root_run;
  logic                  root_child;

  node_t                 level1_node;
  logic                  level1_used;
  logic [INDEX_BITS-1:0] level1_carry;
  logic [INDEX_BITS-1:0] level1_run;
  logic                  level1_child;
  logic [7:0]            level1_child_address;

  node_t                 level2_node;
  logic                  level2_used;
  logic [INDEX_BITS-1:0] level2_carry;
  logic [INDEX_BITS-1:0] level2_run;
  logic                  level2_child;
  logic [7:0]            level2_child_address;

  logic                  level3_used;
  logic [INDEX_BITS-1:0] level3_carry;
  logic [INDEX_BITS-1:0] level3_run;

  // Level 1 has 128 rows, the front trie uses 8 leaf base bits and level 3 has no children, so some
  // bits of these stay unread
  node_t                 root_node;
  logic [7:0]            root_child_address;
  node_t                 level3_node;

  // Root
  lpm_replica_root #(
    .INDEX_BITS(INDEX_BITS)
  ) u_root (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(write_enable[0]),
    .write_data(write_data),
    .lookup_valid(lookup_valid),
    .node(root_node),
    .status_q(status_q[0])
  );

  lpm_replica_leaf_run #(
    .INDEX_BITS(INDEX_BITS)
  ) u_root_run (
    .used(1'b1),
    .leaf_bitmap(root_node.leaf_bitmap),
    .leaf_base(root_node.leaf_base[INDEX_BITS-1:0]),
    .nibble(root_nibble),
    .carry('0),
    .index(root_run)
  );

  lpm_replica_child_address u_root_child (
    .child_bitmap(root_node.child_bitmap),
    .child_base(root_node.child_base),
    .nibble(root_nibble),
    .present(root_child),
    .address(root_child_address)
  );

  // Level 1
  lpm_replica_trie_level #(
    .ADDRESS_BITS(7),
    .INDEX_BITS(INDEX_BITS)
  ) u_level1 (
    .clk(clk),
    .rst_n(rst_n),
    .read(lookup_valid & root_child),
    .read_address(root_child_address[6:0]),
    .carry(root_run),
    .write_enable(write_enable[1]),
    .write_row(write_row[6:0]),
    .write_data(write_data),
    .node(level1_node),
    .used_q(level1_used),
    .carry_q(level1_carry),
    .status_q(status_q[1]),
    .row_q(row_q[1])
  );

  lpm_replica_leaf_run #(
    .INDEX_BITS(INDEX_BITS)
  ) u_level1_run (
    .used(level1_used),
    .leaf_bitmap(level1_node.leaf_bitmap),
    .leaf_base(level1_node.leaf_base[INDEX_BITS-1:0]),
    .nibble(level1_nibble),
    .carry(level1_carry),
    .index(level1_run)
  );

  lpm_replica_child_address u_level1_child (
    .child_bitmap(level1_node.child_bitmap),
    .child_base(level1_node.child_base),
    .nibble(level1_nibble),
    .present(level1_child),
    .address(level1_child_address)
  );

  // Level 2
  lpm_replica_trie_level #(
    .ADDRESS_BITS(8),
    .INDEX_BITS(INDEX_BITS)
  ) u_level2 (
    .clk(clk),
    .rst_n(rst_n),
    .read(level1_used & level1_child),
    .read_address(level1_child_address),
    .carry(level1_run),
    .write_enable(write_enable[2]),
    .write_row(write_row),
    .write_data(write_data),
    .node(level2_node),
    .used_q(level2_used),
    .carry_q(level2_carry),
    .status_q(status_q[2]),
    .row_q(row_q[2])
  );

  lpm_replica_leaf_run #(
    .INDEX_BITS(INDEX_BITS)
  ) u_level2_run (
    .used(level2_used),
    .leaf_bitmap(level2_node.leaf_bitmap),
    .leaf_base(level2_node.leaf_base[INDEX_BITS-1:0]),
    .nibble(level2_nibble),
    .carry(level2_carry),
    .index(level2_run)
  );

  lpm_replica_child_address u_level2_child (
    .child_bitmap(level2_node.child_bitmap),
    .child_base(level2_node.child_base),
    .nibble(level2_nibble),
    .present(level2_child),
    .address(level2_child_address)
  );

  // Level 3 ends every walk
  lpm_replica_trie_level #(
    .ADDRESS_BITS(8),
    .INDEX_BITS(INDEX_BITS),
    .CHILDREN(1'b0)
  ) u_level3 (
    .clk(clk),
    .rst_n(rst_n),
    .read(level2_used & level2_child),
    .read_address(level2_child_address),
    .carry(level2_run),
    .write_enable(write_enable[3]),
    .write_row(write_row),
    .write_data(write_data),
    .node(level3_node),
    .used_q(level3_used),
    .carry_q(level3_carry),
    .status_q(status_q[3]),
    .row_q(row_q[3])
  );

  lpm_replica_leaf_run #(
    .INDEX_BITS(INDEX_BITS)
  ) u_level3_run (
    .used(level3_used),
    .leaf_bitmap(level3_node.leaf_bitmap),
    .leaf_base(level3_node.leaf_base[INDEX_BITS-1:0]),
    .nibble(level3_nibble),
    .carry(level3_carry),
    .index(level3_run)
  );

  always_ff @(posedge clk) begin
    index_q <= level3_run;
  end

endmodule
