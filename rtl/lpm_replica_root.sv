// Trie root node

module lpm_replica_root
  import lpm_pkg::*;
#(
  parameter int INDEX_BITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  input  logic        lookup_valid,
  output node_t       node,
  output ecc_status_t status_q
);

  logic                  gated_clk;
  logic [63:0]           codeword_q;
  logic [49:0]           data;
  node_t                 decoded;
  ecc_status_t           status;
  ecc_status_t           decoded_status_q;
  logic [15:0]           child_bitmap_q;
  logic [15:0]           leaf_bitmap_q;
  logic [6:0]            child_base_q;
  logic [INDEX_BITS-1:0] leaf_base_q;

  // Clock the codeword only on a write or in reset
  lpm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(write_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      codeword_q <= '0;
    else
      codeword_q <= write_data;
  end

  lpm_secded_decoder #(
    .DATA_BITS(NODE_DATA),
    .CHECK_BITS(NODE_CHECK),
    .MASKS(NODE_MASKS),
    .USED_BITS(50)
  ) u_decoder (
    .codeword(codeword_q),
    .data(data),
    .status(status)
  );

  assign decoded = data;

  // The decode is registered a cycle ahead of the lookups to keep it out of the level 1 address path,
  // and the bubble writes the root one cycle early to match. These flops reload on every cycle, unlike
  // the codeword, so an upset in either register lasts one cycle at most.
  always_ff @(posedge clk) begin
    child_bitmap_q <= decoded.child_bitmap;
    leaf_bitmap_q <= decoded.leaf_bitmap;
    child_base_q <= decoded.child_base[6:0];
    leaf_base_q <= decoded.leaf_base[INDEX_BITS-1:0];
    decoded_status_q <= status;
  end

  // Level 1 has 128 rows, so the top child base bit goes unused
  assign node.child_bitmap = child_bitmap_q;
  assign node.leaf_bitmap = leaf_bitmap_q;
  assign node.child_base = 8'(child_base_q);
  assign node.leaf_base = 10'(leaf_base_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_q <= '0;
    else
      status_q <= lookup_valid ? decoded_status_q : '0;
  end

endmodule
