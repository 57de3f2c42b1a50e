// Command row encoder

module lpm_top_encoder
  import lpm_pkg::*;
(
  input  logic [3:0]   target,
  input  logic         raw,
  input  logic [127:0] data,
  output logic [127:0] codeword
);

  logic [NODE_CHECK-1:0] node_check;
  logic [NEXT_HOP_CHECK-1:0] next_hop_check;
  logic [HASH_CHECK-1:0] hash_check;

  // Compute the check bits of each code
  assign node_check = NODE_CHECK'(hsiao_check({63'b0, data[NODE_DATA-1:0]}, NODE_MASKS));
  assign next_hop_check = NEXT_HOP_CHECK'(hsiao_check({94'b0, data[NEXT_HOP_DATA-1:0]}, NEXT_HOP_MASKS));
  assign hash_check = hsiao_check(data[HASH_DATA-1:0], HASH_MASKS);

  // Pick the target's code, or the words as written
  always_comb begin
    if (raw)
      codeword = data;
    else if (target < TARGET_NEXT_HOP)
      codeword = {64'b0, node_check, data[NODE_DATA-1:0]};
    else if (target == TARGET_NEXT_HOP)
      codeword = {96'b0, next_hop_check, data[NEXT_HOP_DATA-1:0]};
    else
      codeword = {hash_check, data[HASH_DATA-1:0]};
  end

endmodule
