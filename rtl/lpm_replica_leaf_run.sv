// Leaf run index of one node

module lpm_replica_leaf_run #(
  parameter int INDEX_BITS = 8
) (
  input  logic                  used,
  input  logic [15:0]           leaf_bitmap,
  input  logic [INDEX_BITS-1:0] leaf_base,
  input  logic [3:0]            nibble,
  input  logic [INDEX_BITS-1:0] carry,
  output logic [INDEX_BITS-1:0] index
);

  logic [15:0]           at_or_below;
  logic [15:0]           starts;
  logic [4:0]            start_count;
  logic [INDEX_BITS-1:0] base_less_one;

  // Mask the leaf bits at or below the nibble
  always_comb begin
    for (int slot = 0; slot < 16; slot++)
      at_or_below[slot] = 4'(slot) <= nibble;
  end

  assign starts = leaf_bitmap & at_or_below;

  lpm_replica_popcount u_count (
    .bits(starts),
    .count(start_count)
  );

  // Take the one off the base while the popcount settles
  assign base_less_one = leaf_base - 1'b1;

  assign index = (used && |starts) ? base_less_one + INDEX_BITS'(start_count) : carry;

endmodule
