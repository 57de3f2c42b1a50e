// Child row address of one node

module lpm_replica_child_address (
  input  logic [15:0] child_bitmap,
  input  logic [7:0]  child_base,
  input  logic [3:0]  nibble,
  output logic        present,
  output logic [7:0]  address
);

  logic [15:0] below;
  logic [4:0]  child_count;

  // Mask the child bits strictly below the nibble
  always_comb begin
    for (int slot = 0; slot < 16; slot++)
      below[slot] = 4'(slot) < nibble;
  end

  lpm_replica_popcount u_count (
    .bits(child_bitmap & below),
    .count(child_count)
  );

  assign present = child_bitmap[nibble];
  assign address = child_base + 8'(child_count);

endmodule
