// Testbench table shadow and walk

package lpm_tb_table;

  import lpm_tb_code::*;

  // Read stage of each memory, which orders the error events of one lookup
  localparam int MEMORY_STAGE [16] = '{1, 1, 2, 4, 6, 2, 4, 6, 12, 9, 9, 9, 9, 9, 0, 0};

  typedef struct packed {
    logic hit;
    logic error;
    logic [23:0] next_hop;
    logic [7:0] front_index;
    logic [9:0] group;
    logic [7:0] final_index;
    logic [15:0] used;
    logic [15:0] corrected;
    logic [15:0] uncorrected;
    logic [15:0][7:0] rows;
  } walk_t;

  int hash_ways = 4;

  logic [119:0] data [16][256];
  logic [1:0] status [16][256];

  function automatic int memory_rows(int target);
    if (target <= TARGET_BACK_ROOT)
      return 1;
    if (target == 2 || target == 5)
      return 128;
    return 256;
  endfunction

  function automatic void clear();
    for (int target = 0; target < 16; target++)
      for (int row = 0; row < 256; row++) begin
        data[target][row] = '0;
        status[target][row] = STATUS_CLEAN;
      end
  endfunction

  // Write a codeword as a bubble does
  function automatic void write(int target, int row, logic [127:0] codeword);
    int code;
    int index;
    decoded_t word;
    code = code_of(target, hash_ways);
    if (code == CODE_NONE)
      return;
    index = row % memory_rows(target);
    word = decode(code, codeword);
    data[target][index] = word.data;
    status[target][index] = word.status;
  endfunction

  function automatic void note_use(inout walk_t result, input int target, input int row);
    result.used[target] = 1'b1;
    result.rows[target] = 8'(row);
    if (status[target][row] == STATUS_CORRECTED)
      result.corrected[target] = 1'b1;
    if (status[target][row] == STATUS_UNCORRECTABLE)
      result.uncorrected[target] = 1'b1;
  endfunction

  // Walk one trie
  function automatic int walk_trie(inout walk_t result, input logic [15:0] half, input bit back);
    int target;
    int row;
    int carried;
    int run;
    int width;
    logic [15:0] child;
    logic [15:0] leaf;
    logic [15:0] below;
    logic [7:0] child_base;
    logic [9:0] leaf_base;
    logic [3:0] nibble;
    width = back ? 1024 : 256;
    target = back ? TARGET_BACK_ROOT : TARGET_FRONT_ROOT;
    row = 0;
    carried = 0;
    for (int level = 0; level < 4; level++) begin
      note_use(result, target, row);
      child = data[target][row][15:0];
      leaf = data[target][row][31:16];
      child_base = data[target][row][39:32];
      leaf_base = back ? data[target][row][49:40] : {2'b00, data[target][row][47:40]};
      nibble = half[15 - 4 * level -: 4];
      below = 16'((32'h2 << nibble) - 1);
      if ((leaf & below) != 0)
        run = (int'(leaf_base) + $countones(leaf & below) - 1) % width;
      else
        run = carried;
      if (level == 3 || !child[nibble])
        return run;
      below = 16'((32'h1 << nibble) - 1);
      row = (int'(child_base) + $countones(child & below)) % 256;
      if (level == 0)
        row = row % 128;
      target = (back ? 5 : 2) + level;
      carried = run;
    end
    return carried;
  endfunction

  // Predict one lookup from the rows written so far
  function automatic walk_t walk(logic [31:0] key);
    walk_t result;
    int best_length;
    int final_index;
    logic [39:0] entry;
    logic [7:0] row;
    result = '0;
    result.front_index = 8'(walk_trie(result, key[31:16], 1'b0));
    result.group = 10'(walk_trie(result, key[15:0], 1'b1));
    final_index = result.front_index;
    best_length = 0;
    if (result.group != 0) begin
      for (int way = 0; way < hash_ways; way++) begin
        row = hash_row(way, key[31:16], result.group);
        note_use(result, TARGET_HASH + way, row);
        for (int slot = 0; slot < 3; slot++) begin
          entry = data[TARGET_HASH + way][row][40 * slot +: 40];
          if (entry[30:26] != 0 && entry[15:0] == key[31:16] && entry[25:16] == result.group
              && int'(entry[30:26]) > best_length) begin
            best_length = entry[30:26];
            final_index = entry[38:31];
          end
        end
      end
    end
    result.final_index = 8'(final_index);
    if (final_index != 0)
      note_use(result, TARGET_NEXT_HOP, final_index);
    result.error = result.uncorrected != 0;
    result.hit = final_index != 0 && data[TARGET_NEXT_HOP][final_index][24] && !result.error;
    result.next_hop = result.hit ? data[TARGET_NEXT_HOP][final_index][23:0] : 24'd0;
    return result;
  endfunction

  // Vector file buffer
  // The buffer is filled before each read with a word that no file holds, so a missing end marker is found.
  localparam int MAX_LINES = 8192;
  localparam logic [139:0] LINES_FILL = {4'hd, 8'h5a, {4{32'hdeadbeef}}};

  logic [139:0] lines [MAX_LINES];

  // Read a vector file and count the lines before its end marker
  // A file without the marker counts as empty, and the function returns 0.
  function automatic bit read_lines(string path, logic [139:0] marker, output int count);
    for (int i = 0; i < MAX_LINES; i++)
      lines[i] = LINES_FILL;
    $readmemh(path, lines);
    count = 0;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (lines[i] === marker) begin
        count = i;
        return 1;
      end
      if (lines[i] === LINES_FILL || $isunknown(lines[i]))
        break;
    end
    return 0;
  endfunction

endpackage
