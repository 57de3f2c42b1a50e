// Hash compare and length-priority select

module lpm_replica_select
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     used,
  input  logic [15:0]              front_key,
  input  logic [9:0]               group,
  input  logic [7:0]               front_index,
  input  logic [ENTRIES-1:0][15:0] entry_key,
  input  logic [ENTRIES-1:0][9:0]  entry_group,
  input  logic [ENTRIES-1:0][4:0]  entry_length,
  input  logic [ENTRIES-1:0][7:0]  entry_next_hop,
  output logic [7:0]               index
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit of the pair (first, second), first < second, in the order vector
  function automatic int pair(input int first, input int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [ENTRIES-1:0]            hit;
  logic [PAIRS-1:0]              ahead;
  logic [ENTRIES-1:0]            hit_q;
  logic [PAIRS-1:0]              ahead_q;
  logic [ENTRIES-1:0][7:0]       next_hop_q;
  logic [7:0]                    front_index_q;
  logic [ENTRIES-1:0]            win;
  logic [7:0]                    winner_next_hop;

  // Compare every entry with the lookup
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      hit[e] = used & (|entry_length[e]) & (entry_key[e] == front_key) & (entry_group[e] == group);
  end

  // Order every pair by length, the lower entry ahead on a tie
  always_comb begin
    for (int first = 0; first < ENTRIES; first++)
      for (int second = first + 1; second < ENTRIES; second++)
        ahead[pair(first, second)] = entry_length[first] >= entry_length[second];
  end

  always_ff @(posedge clk) begin
    hit_q <= hit;
    ahead_q <= ahead;
    next_hop_q <= entry_next_hop;
    front_index_q <= front_index;
  end

  // Pick the one hit that no other hit is ahead of
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      win[e] = hit_q[e];
      for (int other = 0; other < e; other++)
        win[e] = win[e] & ~(hit_q[other] & ahead_q[pair(other, e)]);
      for (int other = e + 1; other < ENTRIES; other++)
        win[e] = win[e] & ~(hit_q[other] & ~ahead_q[pair(e, other)]);
    end
  end

  always_comb begin
    winner_next_hop = '0;
    for (int e = 0; e < ENTRIES; e++)
      winner_next_hop = winner_next_hop | ({8{win[e]}} & next_hop_q[e]);
  end

  assign index = (|hit_q) ? winner_next_hop : front_index_q;

endmodule
