// Elgafar-LPM shared definitions

package lpm_pkg;

  // Sizes
  localparam int HASH_WAYS = 5;
  localparam int MEMORIES = 9 + HASH_WAYS;
  localparam int ENTRIES = 3 * HASH_WAYS;

  // Bubble targets
  localparam logic [3:0] TARGET_FRONT_ROOT = 4'd0;
  localparam logic [3:0] TARGET_BACK_ROOT = 4'd1;
  localparam logic [3:0] TARGET_FRONT_LEVEL1 = 4'd2;
  localparam logic [3:0] TARGET_FRONT_LEVEL2 = 4'd3;
  localparam logic [3:0] TARGET_FRONT_LEVEL3 = 4'd4;
  localparam logic [3:0] TARGET_BACK_LEVEL1 = 4'd5;
  localparam logic [3:0] TARGET_BACK_LEVEL2 = 4'd6;
  localparam logic [3:0] TARGET_BACK_LEVEL3 = 4'd7;
  localparam logic [3:0] TARGET_NEXT_HOP = 4'd8;
  localparam logic [3:0] TARGET_HASH0 = 4'd9;

  // Code sizes: node, next-hop and hash rows
  localparam int NODE_DATA = 57;
  localparam int NODE_CHECK = 7;
  localparam int NEXT_HOP_DATA = 26;
  localparam int NEXT_HOP_CHECK = 6;
  localparam int HASH_DATA = 120;
  localparam int HASH_CHECK = 8;

  // Node fields
  typedef struct packed {
    logic [9:0] leaf_base;
    logic [7:0] child_base;
    logic [15:0] leaf_bitmap;
    logic [15:0] child_bitmap;
  } node_t;

  // Hash entry fields
  typedef struct packed {
    logic pending;
    logic [7:0] next_hop_index;
    logic [4:0] back_length;
    logic [9:0] group;
    logic [15:0] front_key;
  } hash_entry_t;

  typedef struct packed {
    logic uncorrectable;
    logic corrected;
  } ecc_status_t;

  function automatic int count_ones(input logic [31:0] value);
    int total = 0;
    for (int i = 0; i < 32; i++)
      total += int'(value[i]);
    return total;
  endfunction

  // Hsiao check masks: data bit i feeds check bit j when bit j of its column is set.
  // Columns are the r-bit values of weight 3, then 5, then 7, each in increasing order.
  function automatic logic [7:0][119:0] hsiao_masks(input int check_bits, input int data_bits);
    logic [7:0][119:0] masks = '0;
    int index = 0;
    for (int weight = 3; weight <= check_bits; weight += 2)
      for (int column = 0; column < (1 << check_bits); column++)
        if (count_ones(column) == weight && index < data_bits) begin
          for (int j = 0; j < check_bits; j++)
            masks[j][index] = column[j];
          index++;
        end
    return masks;
  endfunction

  localparam logic [7:0][119:0] NODE_MASKS = hsiao_masks(NODE_CHECK, NODE_DATA);
  localparam logic [7:0][119:0] NEXT_HOP_MASKS = hsiao_masks(NEXT_HOP_CHECK, NEXT_HOP_DATA);
  localparam logic [7:0][119:0] HASH_MASKS = hsiao_masks(HASH_CHECK, HASH_DATA);

  // Check bits of a data word under one code's masks (unused check bits are 0)
  function automatic logic [7:0] hsiao_check(input logic [119:0] data, input logic [7:0][119:0] masks);
    logic [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & masks[j]);
    return check;
  endfunction

  // Hash matrices: row bit j of way w is the parity of HASH_MATRIX[w][j] & {front key, group}
  localparam logic [25:0] HASH_MATRIX [5][8] = '{
    '{26'h3a3bf14, 26'h116bdb2, 26'h07ac2fe, 26'h3629cac, 26'h1685798, 26'h1207762, 26'h16d81b0, 26'h243a7ae},
    '{26'h17a50ba, 26'h20ed6c8, 26'h2871774, 26'h1837d12, 26'h0ccf6e0, 26'h0ca185e, 26'h3565c6a, 26'h0ff81f8},
    '{26'h0031dbe, 26'h202d56c, 26'h12c57ca, 26'h26f5c58, 26'h1eba604, 26'h3525e70, 26'h152b19c, 26'h32c477a},
    '{26'h0a8ade8, 26'h0373aa6, 26'h23a9b32, 26'h132787e, 26'h25dce2c, 26'h23dde8a, 26'h04cd956, 26'h03af4e2},
    '{26'h2f190aa, 26'h1b98d76, 26'h0b557e4, 26'h3ca8e50, 26'h357554e, 26'h2ced768, 26'h0d278b2, 26'h2ef6c0a}
  };

endpackage
