// Testbench SEC-DED codes and hash

package lpm_tb_code;

  localparam int CODE_NODE = 0;
  localparam int CODE_NEXT_HOP = 1;
  localparam int CODE_HASH = 2;
  localparam int CODE_NONE = 3;

  localparam int TARGET_FRONT_ROOT = 0;
  localparam int TARGET_BACK_ROOT = 1;
  localparam int TARGET_NEXT_HOP = 8;
  localparam int TARGET_HASH = 9;

  localparam int STATUS_CLEAN = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_UNCORRECTABLE = 2;

  // Data and check widths by code
  localparam int DATA_BITS [3] = '{57, 26, 120};
  localparam int CHECK_BITS [3] = '{7, 6, 8};

  // Hash matrices by way and row bit
  localparam logic [25:0] HASH_MATRIX [5][8] = '{
    '{26'h3a3bf14, 26'h116bdb2, 26'h07ac2fe, 26'h3629cac, 26'h1685798, 26'h1207762, 26'h16d81b0, 26'h243a7ae},
    '{26'h17a50ba, 26'h20ed6c8, 26'h2871774, 26'h1837d12, 26'h0ccf6e0, 26'h0ca185e, 26'h3565c6a, 26'h0ff81f8},
    '{26'h0031dbe, 26'h202d56c, 26'h12c57ca, 26'h26f5c58, 26'h1eba604, 26'h3525e70, 26'h152b19c, 26'h32c477a},
    '{26'h0a8ade8, 26'h0373aa6, 26'h23a9b32, 26'h132787e, 26'h25dce2c, 26'h23dde8a, 26'h04cd956, 26'h03af4e2},
    '{26'h2f190aa, 26'h1b98d76, 26'h0b557e4, 26'h3ca8e50, 26'h357554e, 26'h2ced768, 26'h0d278b2, 26'h2ef6c0a}
  };

  typedef struct packed {
    logic [119:0] data;
    logic [1:0] status;
  } decoded_t;

  logic [7:0] columns [3][120];
  logic [119:0] check_masks [3][8];
  int syndrome_bit [3][256];

  function automatic int code_of(int target, int hash_ways);
    if (target < TARGET_NEXT_HOP)
      return CODE_NODE;
    if (target == TARGET_NEXT_HOP)
      return CODE_NEXT_HOP;
    if (target < TARGET_HASH + hash_ways)
      return CODE_HASH;
    return CODE_NONE;
  endfunction

  // Build the Hsiao columns
  function automatic void build_codes();
    for (int code = 0; code < 3; code++) begin
      int count;
      count = 0;
      for (int weight = 3; weight <= 7; weight += 2) begin
        for (int value = 1; value < (1 << CHECK_BITS[code]); value++) begin
          if ($countones(value) == weight && count < DATA_BITS[code]) begin
            columns[code][count] = 8'(value);
            count++;
          end
        end
      end
      if (count != DATA_BITS[code])
        $display("BENCH FAIL code %0d has %0d columns, expected %0d", code, count, DATA_BITS[code]);
      for (int j = 0; j < 8; j++) begin
        check_masks[code][j] = '0;
        for (int i = 0; i < DATA_BITS[code]; i++)
          check_masks[code][j][i] = columns[code][i][j];
      end
      for (int s = 0; s < 256; s++)
        syndrome_bit[code][s] = -1;
      for (int i = 0; i < DATA_BITS[code]; i++)
        syndrome_bit[code][columns[code][i]] = i;
    end
  endfunction

  function automatic logic [7:0] check_of(int code, logic [119:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < CHECK_BITS[code]; j++)
      check[j] = ^(data & check_masks[code][j]);
    return check;
  endfunction

  // Codeword width by code
  function automatic int word_bits(int code);
    case (code)
      CODE_NODE: return 64;
      CODE_NEXT_HOP: return 32;
      default: return 128;
    endcase
  endfunction

  function automatic logic [119:0] data_mask(int code);
    return (120'b1 << DATA_BITS[code]) - 120'b1;
  endfunction

  // Place data and check bits into a codeword
  function automatic logic [127:0] encode(int code, logic [119:0] data);
    logic [119:0] bits;
    logic [7:0] check;
    logic [127:0] word;
    bits = data & data_mask(code);
    check = check_of(code, bits);
    word = '0;
    case (code)
      CODE_NODE: word[63:0] = {check[6:0], bits[56:0]};
      CODE_NEXT_HOP: word[31:0] = {check[5:0], bits[25:0]};
      CODE_HASH: word = {check, bits};
      default: word = '0;
    endcase
    return word;
  endfunction

  function automatic decoded_t decode(int code, logic [127:0] word);
    decoded_t result;
    logic [119:0] bits;
    logic [7:0] stored;
    logic [7:0] syndrome;
    int position;
    bits = '0;
    stored = '0;
    case (code)
      CODE_NODE: begin
        bits[56:0] = word[56:0];
        stored[6:0] = word[63:57];
      end
      CODE_NEXT_HOP: begin
        bits[25:0] = word[25:0];
        stored[5:0] = word[31:26];
      end
      default: begin
        bits = word[119:0];
        stored = word[127:120];
      end
    endcase
    syndrome = stored ^ check_of(code, bits);
    position = syndrome_bit[code][syndrome];
    result.data = bits;
    if (syndrome == 0)
      result.status = STATUS_CLEAN;
    else if (position >= 0) begin
      result.data[position] = ~bits[position];
      result.status = STATUS_CORRECTED;
    end
    else if ($countones(syndrome) == 1)
      result.status = STATUS_CORRECTED;
    else
      result.status = STATUS_UNCORRECTABLE;
    return result;
  endfunction

  // Hash one way
  function automatic logic [7:0] hash_row(int way, logic [15:0] front, logic [9:0] group);
    logic [25:0] vector;
    logic [7:0] row;
    vector = {front, group};
    for (int j = 0; j < 8; j++)
      row[j] = ^(HASH_MATRIX[way][j] & vector);
    return row;
  endfunction

  // Step a xorshift generator
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int lowest_bit(logic [15:0] bits);
    for (int i = 0; i < 16; i++)
      if (bits[i])
        return i;
    return -1;
  endfunction

endpackage
