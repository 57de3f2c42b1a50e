// Bitmap popcount

module lpm_replica_popcount (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [7:0][1:0] pair_sum;
  logic [3:0][2:0] quad_sum;
  logic [1:0][3:0] octet_sum;

  // Add in a balanced tree
  always_comb begin
    for (int i = 0; i < 8; i++)
      pair_sum[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 4; i++)
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    for (int i = 0; i < 2; i++)
      octet_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
  end

  assign count = {1'b0, octet_sum[0]} + {1'b0, octet_sum[1]};

endmodule
