// Elgafar-LPM replica testbench

`timescale 1ns/1ps

module lpm_replica_tb;

  import lpm_tb_code::*;
  import lpm_tb_table::*;

  localparam int WAYS = 5;
  localparam int MEMORIES = 9 + WAYS;
  localparam int LATENCY = 13;
  localparam int INIT_EDGES = 257;
  localparam int BUBBLE_SPACING = 16;
  localparam int HISTORY = 64;
  localparam int MAX_ERRORS = 20;
  localparam int POOL_KEYS = 500;
  localparam int BACK_SAMPLES = 3000;
  localparam int ROW_KEYS = 4;
  localparam int STEADY_WINDOW = 2000;

  // Vector end markers, all ones in the file's width
  localparam logic [139:0] ROWS_END = '1;
  localparam logic [139:0] KEYS_END = 140'({64{1'b1}});

  // Edge after the key edge at which each memory raises its flag
  localparam int FLAG_DELAY [MEMORIES] = '{2, 2, 3, 5, 7, 3, 5, 7, 13, 10, 10, 10, 10, 10};

  typedef struct packed {
    logic [3:0] target;
    logic [7:0] row;
    logic [127:0] word;
  } bubble_t;

  typedef struct packed {
    logic [31:0] address;
    logic [11:0] tag;
    logic hit;
    logic error;
    logic [23:0] next_hop;
  } expect_t;

  logic clk_core;
  logic rst_core_n;
  logic key_valid;
  wire key_ready;
  logic [31:0] key_addr;
  logic [11:0] key_tag;
  wire result_valid;
  wire [11:0] result_tag;
  wire result_hit;
  wire result_error;
  wire [23:0] result_next_hop;
  logic bubble_valid;
  logic [3:0] bubble_target;
  logic [7:0] bubble_row;
  logic [127:0] bubble_data;
  wire [MEMORIES-1:0] err_corrected;
  wire [MEMORIES-1:0] err_uncorrected;
  wire [3:0] err_target;
  wire [7:0] err_row;
  wire err_dropped;
  wire init_done;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  lpm_replica dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_addr(key_addr),
    .key_tag(key_tag),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_error(result_error),
    .result_next_hop(result_next_hop),
    .bubble_valid(bubble_valid),
    .bubble_target(bubble_target),
    .bubble_row(bubble_row),
    .bubble_data(bubble_data),
    .err_corrected(err_corrected),
    .err_uncorrected(err_uncorrected),
    .err_target(err_target),
    .err_row(err_row),
    .err_dropped(err_dropped),
    .init_done(init_done),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int seed;
  real core_period;
  real watchdog_ns;
  int edge_count;
  int errors;
  bit finished;
  bit monitor_on;
  logic [31:0] random_state;

  // Reset and init state
  bit reset_request;
  bit release_request;
  bit in_reset;
  int release_edge;
  bit running;
  bit init_bubble_request;

  // Expected results and flags, by edge
  bit taken [HISTORY];
  expect_t expected [HISTORY];
  logic [MEMORIES-1:0] flag_corrected [HISTORY];
  logic [MEMORIES-1:0] flag_uncorrected [HISTORY];
  logic [MEMORIES-1:0][7:0] flag_rows [HISTORY];
  int last_bubble_edge;
  int results_checked;
  int flags_checked;
  int bubbles_sent;

  // Stimulus queues
  bubble_t bubble_queue [$];
  logic [31:0] key_queue [$];
  int key_percent;
  bit bubbles_still;
  bit holding;
  logic [11:0] next_tag;

  // Table build
  logic [15:0] hash_front;
  logic [15:0] group_back [1024];
  bit group_reached [1024];
  logic [15:0] zero_back;
  bit zero_found;
  logic [31:0] pool [POOL_KEYS];
  logic [119:0] built_hash [WAYS][256];
  bit built_touched [WAYS][256];
  logic [31:0] row_keys [MEMORIES][256][ROW_KEYS];
  int row_key_count [MEMORIES][256];
  logic [31:0] zero_pairs [$];
  logic [31:0] select_keys [$];
  int groups_reached;
  int hit_keys;
  int multi_hit_keys;
  int tie_keys;

  int word_count;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s edge %0d (%0t): %s", test_name, edge_count, $realtime, message);
  endfunction

  function automatic logic [31:0] next_random();
    return lpm_tb_code::next_random(random_state);
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % 32'(range));
  endfunction

  // Clock and edge count
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns && errors < MAX_ERRORS && !finished)
      #(1000);
    if (!finished) begin
      if (errors < MAX_ERRORS)
        fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
      finish_run();
    end
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE latency_cycles %0d", LATENCY);
    $display("[%s] %0d results and %0d flag cycles checked, %0d bubbles, %0d errors", test_name, results_checked,
             flags_checked, bubbles_sent, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Check outputs, then drive inputs, at every falling edge
  always @(negedge clk_core) begin
    if (monitor_on) begin
      check_outputs();
      check_flags();
    end
    drive_inputs();
  end

  function automatic void check_outputs();
    int slot;
    expect_t entry;
    if ($isunknown({key_ready, init_done, result_valid, err_corrected, err_uncorrected, err_target, err_row,
                    err_dropped}))
      fail($sformatf("unknown output: key_ready %b init_done %b result_valid %b", key_ready, init_done,
                     result_valid));

    // Reset and init
    if (in_reset || !running) begin
      if (key_ready !== 1'b0 || init_done !== 1'b0)
        fail($sformatf("key_ready %b init_done %b during reset or init", key_ready, init_done));
      if (!in_reset && edge_count - release_edge + 1 == INIT_EDGES - 1)
        running = 1;
    end
    else begin
      if (init_done !== 1'b1)
        fail("init_done low after init");
      if (key_ready !== (edge_count != last_bubble_edge))
        fail($sformatf("key_ready %b, last bubble registered at edge %0d", key_ready, last_bubble_edge));
    end

    // Result of the key taken 13 edges ago
    slot = (edge_count - LATENCY) % HISTORY;
    if (edge_count >= LATENCY && taken[slot]) begin
      entry = expected[slot];
      taken[slot] = 0;
      results_checked++;
      if (result_valid !== 1'b1)
        fail($sformatf("no result for key %08h tag %03h", entry.address, entry.tag));
      else if (result_tag !== entry.tag || result_hit !== entry.hit || result_error !== entry.error
               || result_next_hop !== entry.next_hop)
        fail({$sformatf("key %08h: got tag %03h hit %b error %b next hop %06h, ", entry.address, result_tag,
                        result_hit, result_error, result_next_hop),
              $sformatf("expected tag %03h hit %b error %b next hop %06h", entry.tag, entry.hit, entry.error,
                        entry.next_hop)});
    end
    else if (result_valid !== 1'b0)
      fail($sformatf("result tag %03h with no key taken 13 edges before", result_tag));
  endfunction

  // Error flags and the reported location
  function automatic void check_flags();
    int slot;
    int target;
    logic [MEMORIES-1:0] corrected;
    logic [MEMORIES-1:0] uncorrected;
    logic [3:0] expected_target;
    logic [7:0] expected_row;
    logic expected_dropped;
    slot = edge_count % HISTORY;
    corrected = flag_corrected[slot];
    uncorrected = flag_uncorrected[slot];
    target = (uncorrected != 0) ? lowest_bit(uncorrected) : lowest_bit(corrected);
    expected_target = (target < 0) ? 4'd0 : 4'(target);
    expected_row = (target < 0) ? 8'd0 : flag_rows[slot][target];
    expected_dropped = $countones(corrected) + $countones(uncorrected) > 1;
    if (corrected != 0 || uncorrected != 0)
      flags_checked++;
    if (err_corrected !== corrected || err_uncorrected !== uncorrected || err_target !== expected_target
        || err_row !== expected_row || err_dropped !== expected_dropped)
      fail({$sformatf("error flags corrected %b uncorrected %b target %0d row %0d dropped %b, ", err_corrected,
                      err_uncorrected, err_target, err_row, err_dropped),
            $sformatf("expected %b %b %0d %0d %b", corrected, uncorrected, expected_target, expected_row,
                      expected_dropped)});
    flag_corrected[slot] = '0;
    flag_uncorrected[slot] = '0;
    flag_rows[slot] = '0;
  endfunction

  function automatic void clear_history();
    for (int i = 0; i < HISTORY; i++) begin
      taken[i] = 0;
      flag_corrected[i] = '0;
      flag_uncorrected[i] = '0;
      flag_rows[i] = '0;
    end
  endfunction

  // Note what a key taken at an edge must produce
  function automatic void note_key(int take_edge, logic [31:0] address, logic [11:0] tag);
    walk_t walk_result;
    int slot;
    walk_result = walk(address);
    slot = take_edge % HISTORY;
    taken[slot] = 1;
    expected[slot].address = address;
    expected[slot].tag = tag;
    expected[slot].hit = walk_result.hit;
    expected[slot].error = walk_result.error;
    expected[slot].next_hop = walk_result.next_hop;
    for (int m = 0; m < MEMORIES; m++)
      if (walk_result.corrected[m] || walk_result.uncorrected[m]) begin
        slot = (take_edge + FLAG_DELAY[m]) % HISTORY;
        flag_corrected[slot][m] = walk_result.corrected[m];
        flag_uncorrected[slot][m] = walk_result.uncorrected[m];
        flag_rows[slot][m] = (m < 2) ? 8'd0 : walk_result.rows[m];
      end
  endfunction

  // Drive keys, bubbles and the reset for the next rising edge
  // A key taken at the bubble's edge still sees the old row, so the walk comes before the shadow write.
  function automatic void drive_inputs();
    int next_edge;
    bubble_t bubble;
    bit take;
    next_edge = edge_count + 1;
    if (reset_request) begin
      reset_request = 0;
      rst_core_n = 1'b0;
      in_reset = 1;
      running = 0;
      clear_history();
      lpm_tb_table::clear();
    end
    else if (release_request) begin
      release_request = 0;
      rst_core_n = 1'b1;
      in_reset = 0;
      release_edge = next_edge;
    end

    // Hold a queued key until it is taken, and offer random keys in between
    if (!holding) begin
      if (key_queue.size() > 0 && pick(100) < key_percent) begin
        holding = 1;
        key_addr = key_queue.pop_front();
      end
      else
        key_addr = next_random();
    end
    key_valid = holding || pick(100) < 15;
    key_tag = next_tag;
    take = key_valid && key_ready === 1'b1 && rst_core_n === 1'b1;
    if (take) begin
      note_key(next_edge, key_addr, key_tag);
      next_tag = next_tag + 12'd1;
      holding = 0;
    end

    // Send a queued bubble at least 16 edges after the last
    // Idle bubble fields carry noise, unless a test holds them still as the top's idle broadcast does.
    bubble_valid = 1'b0;
    if (!bubbles_still) begin
      bubble_target = 4'(next_random());
      bubble_row = 8'(next_random());
      bubble_data = {next_random(), next_random(), next_random(), next_random()};
    end

    // A bubble during init must be ignored, so the shadow does not take it
    if (init_bubble_request && !running && !in_reset) begin
      init_bubble_request = 0;
      bubble_valid = 1'b1;
      bubble_target = 4'(TARGET_FRONT_ROOT);
      bubble_data = 128'h3 << 57;
    end
    else if (running && rst_core_n === 1'b1 && bubble_queue.size() > 0
        && next_edge - last_bubble_edge >= BUBBLE_SPACING) begin
      bubble = bubble_queue.pop_front();
      bubble_valid = 1'b1;
      bubble_target = bubble.target;
      bubble_row = bubble.row;
      bubble_data = bubble.word;
      last_bubble_edge = next_edge;
      bubbles_sent++;
      lpm_tb_table::write(int'(bubble.target), int'(bubble.row), bubble.word);
    end
  endfunction

  // Stimulus helpers

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((bubble_queue.size() > 0 || key_queue.size() > 0 || holding) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (bubble_queue.size() > 0 || key_queue.size() > 0)
      fail($sformatf("%0d bubbles and %0d keys still queued after %0d edges", bubble_queue.size(),
                     key_queue.size(), limit));
    wait_edges(LATENCY + 2);
  endtask

  task automatic wait_bubbles(input int limit);
    int waited;
    waited = 0;
    while (bubble_queue.size() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (bubble_queue.size() > 0)
      fail($sformatf("%0d bubbles still queued after %0d edges", bubble_queue.size(), limit));
  endtask

  function automatic void queue_bubble(int target, int row, logic [127:0] word);
    bubble_t bubble;
    bubble.target = 4'(target);
    bubble.row = 8'(row);
    bubble.word = word;
    bubble_queue.push_back(bubble);
  endfunction

  // Unused codeword bits carry garbage, which the replica must ignore
  function automatic logic [127:0] with_garbage(int target, logic [127:0] word);
    logic [127:0] garbage;
    garbage = {next_random(), next_random(), next_random(), next_random()};
    case (code_of(target, WAYS))
      CODE_NODE: return {garbage[127:64], word[63:0]};
      CODE_NEXT_HOP: return {garbage[127:32], word[31:0]};
      default: return word;
    endcase
  endfunction

  function automatic void queue_row(int target, int row, logic [119:0] data);
    int row_field;
    row_field = row;
    if (target < 2)
      row_field = pick(256);
    else if (target == 2 || target == 5)
      row_field = row | (pick(2) << 7);
    queue_bubble(target, row_field, with_garbage(target, encode(code_of(target, WAYS), data)));
  endfunction

  function automatic logic [119:0] node_data(logic [15:0] child, logic [15:0] leaf, logic [7:0] child_base,
                                             logic [9:0] leaf_base, bit back);
    return 120'({back ? leaf_base : {2'b00, leaf_base[7:0]}, child_base, leaf, child});
  endfunction

  function automatic logic [119:0] random_node(bit back, bit root);
    logic [15:0] child;
    logic [15:0] leaf;
    child = 16'(next_random());
    leaf = 16'(next_random()) & 16'(next_random() | next_random());

    // Slot 0 of each root ends with index 0, so some lookups end in front index 0 and group 0
    if (root) begin
      child[0] = 1'b0;
      leaf[0] = 1'b0;
    end
    return node_data(child, leaf, 8'(next_random()), 10'(next_random()), back);
  endfunction

  // Record keys that read each row, entry owners first
  function automatic void note_row_key(int target, int row, logic [31:0] address);
    if (row_key_count[target][row] < ROW_KEYS) begin
      for (int i = 0; i < row_key_count[target][row]; i++)
        if (row_keys[target][row][i] == address)
          return;
      row_keys[target][row][row_key_count[target][row]] = address;
      row_key_count[target][row]++;
    end
  endfunction

  function automatic void note_walk_rows(logic [31:0] address);
    walk_t walk_result;
    walk_result = walk(address);
    for (int m = 0; m < MEMORIES; m++)
      if (walk_result.used[m])
        note_row_key(m, int'(walk_result.rows[m]), address);
  endfunction

  // Fill both tries and the next-hop table with random rows
  task automatic load_tries();
    $display("[%s] loading random trie and next-hop rows", test_name);
    queue_row(TARGET_FRONT_ROOT, 0, random_node(1'b0, 1'b1));
    queue_row(TARGET_BACK_ROOT, 0, random_node(1'b1, 1'b1));
    for (int target = 2; target < 8; target++)
      for (int row = 0; row < memory_rows(target); row++)
        queue_row(target, row, random_node(target >= 5, 1'b0));
    for (int row = 1; row < 256; row++)
      queue_row(TARGET_NEXT_HOP, row, 120'({1'b0, pick(8) != 0, 24'(next_random())}));
    wait_bubbles(30000);
  endtask

  // Find the groups that back halves reach
  function automatic void sample_groups();
    walk_t walk_result;
    logic [15:0] back;
    int reached;
    reached = 0;
    zero_found = 0;
    for (int g = 0; g < 1024; g++)
      group_reached[g] = 0;
    for (int i = 0; i < BACK_SAMPLES; i++) begin
      back = 16'(next_random());
      walk_result = walk({hash_front, back});
      if (walk_result.group == 0) begin
        zero_back = back;
        zero_found = 1;
      end
      else if (!group_reached[walk_result.group]) begin
        group_reached[walk_result.group] = 1;
        group_back[walk_result.group] = back;
        reached++;
      end
    end
    groups_reached = reached;
    $display("[%s] %0d groups reached from %0d back halves", test_name, reached, BACK_SAMPLES);
  endfunction

  // Place one entry in a free slot of any way, trying the ways in a random order
  function automatic int place_entry(logic [15:0] front, logic [9:0] group, logic [4:0] length,
                                     logic [7:0] next_hop_index, logic [31:0] owner);
    logic [39:0] entry;
    logic [7:0] row;
    int first_way;
    int way;
    int free [$];
    int slot;
    entry = {pick(4) == 0, next_hop_index, length, group, front};
    first_way = pick(WAYS);
    for (int i = 0; i < WAYS; i++) begin
      way = (first_way + i) % WAYS;
      row = hash_row(way, front, group);
      free.delete();
      for (int s = 0; s < 3; s++)
        if (built_hash[way][row][40 * s + 26 +: 5] == 0)
          free.push_back(s);
      if (free.size() > 0) begin
        slot = free[pick(free.size())];
        built_hash[way][row][40 * slot +: 40] = entry;
        built_touched[way][row] = 1;
        if (owner != 0)
          note_row_key(TARGET_HASH + way, int'(row), owner);
        return 3 * way + slot;
      end
    end
    return -1;
  endfunction

  // Place one entry at a chosen way and slot, if that slot is free
  function automatic bit place_at(int position, logic [31:0] owner, logic [9:0] group, logic [4:0] length);
    int way;
    int slot;
    logic [7:0] row;
    way = position / 3;
    slot = position % 3;
    row = hash_row(way, owner[31:16], group);
    if (built_hash[way][row][40 * slot + 26 +: 5] != 0)
      return 0;
    built_hash[way][row][40 * slot +: 40] = {pick(4) == 0, random_index(), length, group, owner[31:16]};
    built_touched[way][row] = 1;
    note_row_key(TARGET_HASH + way, int'(row), owner);
    return 1;
  endfunction

  // Two hits for one key at every ordered pair of entry positions
  // The first position wins: it is one longer, or equal in length and lower.
  function automatic void place_select_pairs();
    walk_t walk_result;
    logic [31:0] address;
    logic [4:0] loser_length;
    logic [4:0] winner_length;
    int winner_way;
    int loser_way;
    logic [7:0] winner_row;
    logic [7:0] loser_row;
    int missed;
    missed = 0;
    select_keys.delete();
    for (int winner = 0; winner < 3 * WAYS; winner++)
      for (int loser = 0; loser < 3 * WAYS; loser++) begin
        if (winner == loser)
          continue;
        loser_length = 5'(1 + pick(15));
        winner_length = (winner < loser && pick(3) == 0) ? loser_length : loser_length + 5'd1;
        for (int tries = 0; tries < 200; tries++) begin
          address = next_random();
          walk_result = walk(address);
          if (walk_result.group == 0)
            continue;
          winner_way = winner / 3;
          loser_way = loser / 3;
          winner_row = hash_row(winner_way, address[31:16], walk_result.group);
          loser_row = hash_row(loser_way, address[31:16], walk_result.group);
          if (built_hash[winner_way][winner_row][40 * (winner % 3) + 26 +: 5] != 0
              || built_hash[loser_way][loser_row][40 * (loser % 3) + 26 +: 5] != 0)
            continue;
          void'(place_at(winner, address, walk_result.group, winner_length));
          void'(place_at(loser, address, walk_result.group, loser_length));
          select_keys.push_back(address);
          break;
        end
        if (select_keys.size() == 0 || select_keys[select_keys.size() - 1] != address)
          missed++;
      end
    $display("[%s] %0d keys with two hits at chosen entries, %0d pairs not placed", test_name, select_keys.size(),
             missed);
    if (missed > 0)
      fail($sformatf("%0d entry pairs not placed", missed));
  endfunction

  function automatic logic [7:0] random_index();
    return 8'(1 + pick(255));
  endfunction

  // Build the hash ways
  // One front key gets an entry for every group reached, so that a changed group changes the result. The pool
  // keys get one to four entries each, with equal lengths on some, and decoys that differ in one bit.
  task automatic load_hash();
    walk_t walk_result;
    logic [31:0] address;
    logic [4:0] length;
    int count;
    int placed;
    int failed;
    $display("[%s] building hash rows", test_name);
    for (int way = 0; way < WAYS; way++)
      for (int row = 0; row < 256; row++) begin
        built_hash[way][row] = '0;
        built_touched[way][row] = 0;
      end
    for (int m = 0; m < MEMORIES; m++)
      for (int row = 0; row < 256; row++)
        row_key_count[m][row] = 0;
    place_select_pairs();
    hash_front = 16'(next_random());
    sample_groups();
    placed = 0;
    failed = 0;
    for (int g = 1; g < 1024; g++)
      if (group_reached[g]) begin
        if (place_entry(hash_front, 10'(g), 5'(1 + pick(16)), random_index(), {hash_front, group_back[g]}) < 0)
          failed++;
        else
          placed++;
      end

    // Pool keys with several entries each
    hit_keys = 0;
    multi_hit_keys = 0;
    tie_keys = 0;
    zero_pairs.delete();
    for (int i = 0; i < POOL_KEYS; i++) begin
      address = next_random();
      if (address[31:16] == hash_front)
        address[31] = ~address[31];
      pool[i] = address;
      walk_result = walk(address);
      if (walk_result.group == 0)
        continue;
      count = 1 + ((pick(10) < 5) ? 0 : pick(4));
      length = 5'(1 + pick(16));
      hit_keys++;
      if (count > 1)
        multi_hit_keys++;
      for (int c = 0; c < count; c++) begin
        if (c > 0 && pick(3) == 0) begin
          if (c == 1)
            tie_keys++;
        end
        else if (c == 1 && pick(2) == 0)
          length = 5'(1 << pick(5)) - 5'd1;
        else if (c == 0 && count > 1 && pick(2) == 0)
          length = 5'(2 << pick(4));
        else
          length = 5'(1 + pick(16));
        if (length == 0)
          length = 5'd1;
        if (place_entry(address[31:16], walk_result.group, length, random_index(), address) < 0)
          failed++;
        else
          placed++;
      end

      // Add decoys one bit off in the front key or the group, and group 0 entries with this front key
      if (pick(4) == 0)
        void'(place_entry(address[31:16] ^ (16'h1 << pick(16)), walk_result.group, 5'(1 + pick(16)),
                          random_index(), 0));
      if (pick(4) == 0)
        void'(place_entry(address[31:16], walk_result.group ^ (10'h1 << pick(10)), 5'(1 + pick(16)),
                          random_index(), 0));
      if (zero_found && pick(4) == 0) begin
        void'(place_zero_group(address, walk_result.group));
        zero_pairs.push_back(address);
        zero_pairs.push_back({address[31:16], zero_back});
      end
    end
    $display("[%s] %0d entries placed (%0d found no slot), %0d pool keys with entries, %0d with several, %0d ties",
             test_name, placed, failed, hit_keys, multi_hit_keys, tie_keys);
    if (failed > 20)
      fail($sformatf("%0d entries found no slot", failed));

    // Write the rows
    for (int way = 0; way < WAYS; way++)
      for (int row = 0; row < 256; row++)
        if (built_touched[way][row])
          queue_row(TARGET_HASH + way, row, built_hash[way][row]);
    wait_bubbles(30000);
  endtask

  // Group 0 entry in a row that the key with a group reads, so the stale row stays at the compare for the
  // group 0 lookup behind it
  function automatic int place_zero_group(logic [31:0] address, logic [9:0] group);
    logic [7:0] row;
    int way;
    way = pick(WAYS);
    row = hash_row(way, address[31:16], group);
    for (int s = 0; s < 3; s++)
      if (built_hash[way][row][40 * s + 26 +: 5] == 0) begin
        built_hash[way][row][40 * s +: 40] = {1'b0, random_index(), 5'(1 + pick(16)), 10'd0, address[31:16]};
        built_touched[way][row] = 1;
        return s;
      end
    return -1;
  endfunction

  // Note the rows that the known keys read
  function automatic void note_all_rows();
    for (int g = 1; g < 1024; g++)
      if (group_reached[g])
        note_walk_rows({hash_front, group_back[g]});
    for (int i = 0; i < POOL_KEYS; i++)
      note_walk_rows(pool[i]);
    foreach (select_keys[i])
      note_walk_rows(select_keys[i]);
    for (int i = 0; i < 2000; i++)
      note_walk_rows(next_random());
  endfunction

  // A key that reads the same row as a base key, with a chosen nibble at the row's level
  // Front rows take a random back half, whose group is unlikely to hit. Back rows take the front key that has an
  // entry for every group, so the group decides the result.
  function automatic logic [31:0] row_variant(int target, logic [31:0] base, logic [3:0] nibble);
    int level;
    bit back;
    int top;
    logic [15:0] half;
    logic [15:0] keep;
    back = target == TARGET_BACK_ROOT || (target >= 5 && target <= 7);
    level = (target < 2) ? 0 : back ? target - 4 : target - 1;
    half = back ? base[15:0] : base[31:16];
    top = 15 - 4 * level;
    keep = (level == 0) ? 16'h0 : 16'hffff << (16 - 4 * level);
    half = (half & keep) | (16'(next_random()) & ~keep);
    half[top -: 4] = nibble;
    return back ? {hash_front, half} : {half, 16'(next_random())};
  endfunction

  // Keys that read one row: for trie rows, one for each nibble at the row's level
  function automatic void row_key_list(int target, int row, ref logic [31:0] keys [$]);
    int count;
    keys.delete();
    count = row_key_count[target][row];
    if (count == 0)
      return;
    if (target <= 7)
      for (int i = 0; i < 16; i++)
        keys.push_back(row_variant(target, row_keys[target][row][i % count], 4'(i)));
    else
      for (int i = 0; i < ROW_KEYS; i++)
        keys.push_back(row_keys[target][row][i % count]);
  endfunction

  // Whether the keys would see a data bit that was not corrected
  function automatic bit bit_observable(int target, int row, int bit_index, ref logic [31:0] keys [$]);
    walk_t clean_walk;
    walk_t flipped_walk;
    bit seen;
    seen = 0;
    foreach (keys[i]) begin
      clean_walk = walk(keys[i]);
      lpm_tb_table::data[target][row][bit_index] = ~lpm_tb_table::data[target][row][bit_index];
      flipped_walk = walk(keys[i]);
      lpm_tb_table::data[target][row][bit_index] = ~lpm_tb_table::data[target][row][bit_index];
      if ({clean_walk.hit, clean_walk.next_hop} != {flipped_walk.hit, flipped_walk.next_hop}) begin
        seen = 1;
        break;
      end
    end
    return seen;
  endfunction

  // Look up every known key
  task automatic look_up_known(input int passes);
    for (int pass = 0; pass < passes; pass++) begin
      for (int g = 1; g < 1024; g++)
        if (group_reached[g])
          key_queue.push_back({hash_front, group_back[g]});
      for (int i = 0; i < POOL_KEYS; i++)
        key_queue.push_back(pool[i]);
      foreach (select_keys[i])
        key_queue.push_back(select_keys[i]);
      wait_idle(20000);
    end
  endtask

  // Reset
  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    reset_request = 1;
    wait_edges(cycles + 1);
    release_request = 1;
    @(posedge clk_core);
    wait_edges(2);
  endtask

  task automatic wait_running(input int limit);
    int waited;
    waited = 0;
    while (!running && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!running)
      fail($sformatf("init not done %0d edges after the reset", limit));
    else
      $display("[%s] init_done and key_ready rose after edge %0d with rst_core_n high", test_name, INIT_EDGES);
  endtask

  function automatic void queue_random_keys(int count);
    for (int i = 0; i < count; i++)
      key_queue.push_back(next_random());
  endfunction

  // Read a vector file up to its end marker
  task automatic load_words(input string path, input logic [139:0] marker);
    if (!read_lines(path, marker, word_count))
      fail($sformatf("%s has no end marker", path));
    $display("[%s] %s: %0d lines", test_name, path, word_count);
  endtask

  // Tests

  // Sustained lookups, one key every cycle, on the table of the large vector set
  task automatic test_workload();
    logic [31:0] keys [$];
    walk_t walk_result;
    int mismatches;
    int results;

    // Load the rows in push order
    load_words("tests/cases/large.rows", ROWS_END);
    for (int i = 0; i < word_count; i++)
      queue_row(int'(lines[i][139:136]), int'(lines[i][135:128]), lines[i][119:0]);
    wait_bubbles(40000);
    wait_edges(LATENCY + 2);

    // Check the key file against the shadow rows
    load_words("tests/cases/large.keys", KEYS_END);
    mismatches = 0;
    for (int i = 0; i < word_count; i++) begin
      keys.push_back(lines[i][63:32]);
      walk_result = walk(lines[i][63:32]);
      if ({walk_result.hit, walk_result.next_hop} !== lines[i][24:0] || walk_result.error) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("key %08h: key file expects %07h, walk over the rows gives %07h", lines[i][63:32],
                         lines[i][24:0], {walk_result.hit, walk_result.next_hop}));
      end
    end
    $display("[%s] %0d keys walked over the shadow rows, %0d differ from the key file", test_name, keys.size(),
             mismatches);

    // Look up every key once, with the broadcast idle and still
    key_percent = 100;
    bubbles_still = 1;
    foreach (keys[i])
      key_queue.push_back(keys[i]);
    wait_idle(20000);

    // Measure the steady window
    foreach (keys[i])
      key_queue.push_back(keys[i]);
    wait_edges(LATENCY + 2);
    results = 0;
    $display("FIGURE steady_start_ns %0.0f", $realtime);
    repeat (STEADY_WINDOW) begin
      @(negedge clk_core);
      if (result_valid === 1'b1)
        results++;
    end
    $display("FIGURE steady_end_ns %0.0f", $realtime);
    $display("FIGURE lookups_per_cycle %0.3f", real'(results) / real'(STEADY_WINDOW));
    if (results != STEADY_WINDOW)
      fail($sformatf("%0d results in a %0d-cycle window, expected one a cycle", results, STEADY_WINDOW));
    wait_idle(20000);
  endtask

  task automatic test_walk();
    int keys_before;
    load_tries();
    load_hash();
    note_all_rows();

    // Known keys, then known keys while rows change
    $display("[%s] looking up %0d pool keys, %0d keys with two hits and the keys of %0d groups", test_name,
             POOL_KEYS, select_keys.size(), groups_reached);
    key_percent = 100;
    look_up_known(2);
    $display("[%s] rewriting rows in traffic", test_name);
    for (int i = 0; i < 300; i++) begin
      int target;
      int row;
      target = pick(16);
      row = pick(256);
      if (target >= MEMORIES)
        queue_bubble(target, row, {next_random(), next_random(), next_random(), next_random()});
      else if (target < TARGET_NEXT_HOP)
        queue_row(target, row, random_node(target == 1 || target >= 5, target < 2));
      else if (target == TARGET_NEXT_HOP)
        queue_row(target, (row == 0) ? 1 : row, 120'({1'b0, pick(8) != 0, 24'(next_random())}));
      else
        queue_row(target, row, built_hash[target - TARGET_HASH][row] ^ (120'h1 << (40 * pick(3) + 16 + pick(10))));
    end
    key_percent = 80;
    while (bubble_queue.size() > 0) begin
      for (int i = 0; i < 8; i++)
        key_queue.push_back(pool[pick(POOL_KEYS)]);
      queue_random_keys(4);
      wait_edges(12);
    end
    wait_idle(20000);

    // Group 0 lookups right behind a lookup that read a group 0 entry
    $display("[%s] %0d group 0 lookups behind a stale hash row", test_name, zero_pairs.size() / 2);
    key_percent = 100;
    foreach (zero_pairs[i])
      key_queue.push_back(zero_pairs[i]);
    wait_idle(5000);

    // Reset in traffic, then look up on the empty table
    $display("[%s] 3-cycle core reset in traffic", test_name);
    queue_random_keys(200);
    wait_edges(40);
    core_reset(3);
    key_queue.delete();
    wait_edges(100);
    init_bubble_request = 1;
    wait_running(400);
    keys_before = results_checked;
    queue_random_keys(500);
    for (int i = 0; i < POOL_KEYS; i++)
      key_queue.push_back(pool[i]);
    wait_idle(5000);
    $display("[%s] %0d keys on the empty table", test_name, results_checked - keys_before);
  endtask

  // Single-bit errors in every bit of every memory
  // Each bit goes to a row where the keys queued behind it would see the bit if it were not corrected,
  // where such a row exists. Check bits and bits that no field uses can only be seen in the flags.
  task automatic test_single_bits();
    int rows [$];
    logic [31:0] keys [$];
    int row;
    int width;
    int data_bits;
    int start;
    int unseen;
    int found;
    int last;
    bit seen;
    logic [127:0] clean;
    $display("[%s] single-bit errors in every bit of every memory", test_name);
    for (int m = 0; m < MEMORIES; m++) begin
      rows.delete();
      for (int r = 0; r < memory_rows(m); r++)
        if (row_key_count[m][r] > 0 && (m < TARGET_HASH || built_touched[m - TARGET_HASH][r]))
          rows.push_back(r);
      if (rows.size() == 0) begin
        fail($sformatf("no known key reads memory %0d", m));
        continue;
      end
      width = word_bits(code_of(m, WAYS));
      data_bits = DATA_BITS[code_of(m, WAYS)];
      unseen = 0;
      for (int b = 0; b < width; b++) begin
        start = pick(rows.size());
        found = 0;
        last = ((rows.size() < 32) ? rows.size() : 32) - 1;
        for (int t = 0; t <= last && found < 2; t++) begin
          row = rows[(start + t) % rows.size()];
          row_key_list(m, row, keys);
          seen = b >= data_bits || bit_observable(m, row, b, keys);
          if (!seen && (t < last || found > 0))
            continue;
          if (!seen)
            unseen++;
          found++;
          clean = encode(code_of(m, WAYS), lpm_tb_table::data[m][row]);
          queue_bubble(m, row, clean ^ (128'h1 << b));
          wait_bubbles(100);
          foreach (keys[i])
            key_queue.push_back(keys[i]);
          if (b >= data_bits)
            break;
        end
      end
      wait_idle(2000);
      foreach (rows[i])
        if (lpm_tb_table::status[m][rows[i]] != STATUS_CLEAN)
          queue_row(m, rows[i], lpm_tb_table::data[m][rows[i]]);
      wait_bubbles(5000);
      $display("[%s] memory %0d: %0d bits on %0d rows, %0d data bits seen in the flags only", test_name, m, width,
               rows.size(), unseen);
    end
  endtask

  // Corrected and uncorrectable rows in several memories at once
  task automatic test_mixed_errors();
    logic [31:0] keys [$];
    int targets [$];
    int rows [$];
    logic [119:0] saved [$];
    int count;
    int target;
    int row;
    int first;
    int second;
    int width;
    logic [127:0] clean;
    $display("[%s] corrected and uncorrectable rows in several memories at once", test_name);
    for (int round = 0; round < 60; round++) begin
      targets.delete();
      rows.delete();
      saved.delete();
      count = 2 + pick(3);
      for (int i = 0; i < count; i++) begin
        target = pick(MEMORIES);
        row = pick(memory_rows(target));
        for (int tries = 0; tries < 50 && row_key_count[target][row] == 0; tries++)
          row = pick(memory_rows(target));
        if (row_key_count[target][row] == 0)
          continue;
        width = word_bits(code_of(target, WAYS));
        first = pick(width);
        second = (first + 1 + pick(width - 1)) % width;
        clean = encode(code_of(target, WAYS), lpm_tb_table::data[target][row]);
        if (pick(2) == 0)
          queue_bubble(target, row, clean ^ (128'h1 << first));
        else
          queue_bubble(target, row, clean ^ (128'h1 << first) ^ (128'h1 << second));
        targets.push_back(target);
        rows.push_back(row);
        saved.push_back(lpm_tb_table::data[target][row]);
      end
      wait_bubbles(200);
      foreach (targets[i]) begin
        row_key_list(targets[i], rows[i], keys);
        foreach (keys[k])
          key_queue.push_back(keys[k]);
      end
      wait_idle(2000);
      for (int i = targets.size() - 1; i >= 0; i--)
        queue_row(targets[i], rows[i], saved[i]);
      wait_bubbles(500);
    end
  endtask

  // Rows of one key in error together, looked up in consecutive cycles so that the flags of its stages meet
  task automatic test_error_combinations();
    logic [31:0] candidates [$];
    logic [31:0] address;
    walk_t walk_result;
    int changed [$];
    logic [119:0] saved [MEMORIES];
    int choice;
    int width;
    int first;
    logic [127:0] clean;
    $display("[%s] rows of one key in error together", test_name);
    for (int i = 0; i < POOL_KEYS; i++) begin
      walk_result = walk(pool[i]);
      if (walk_result.used[4] && walk_result.used[7] && walk_result.group != 0 && walk_result.final_index != 0)
        candidates.push_back(pool[i]);
    end
    foreach (select_keys[i]) begin
      walk_result = walk(select_keys[i]);
      if (walk_result.used[4] && walk_result.used[7] && walk_result.final_index != 0)
        candidates.push_back(select_keys[i]);
    end
    if (candidates.size() == 0) begin
      fail("no key reads level 3 of both tries, a group and a next-hop row");
      return;
    end
    for (int round = 0; round < 80; round++) begin
      address = candidates[pick(candidates.size())];
      walk_result = walk(address);
      changed.delete();
      for (int m = 0; m < MEMORIES; m++) begin
        choice = pick(8);
        if (!walk_result.used[m] || choice < 3)
          continue;
        width = word_bits(code_of(m, WAYS));
        first = pick(width);
        saved[m] = lpm_tb_table::data[m][walk_result.rows[m]];
        clean = encode(code_of(m, WAYS), saved[m]);
        clean ^= 128'h1 << first;
        if (choice >= 6)
          clean ^= 128'h1 << ((first + 1 + pick(width - 1)) % width);
        queue_bubble(m, int'(walk_result.rows[m]), clean);
        changed.push_back(m);
      end
      wait_bubbles(400);
      repeat (4)
        key_queue.push_back(address);
      wait_idle(200);
      foreach (changed[i])
        queue_row(changed[i], int'(walk_result.rows[changed[i]]), saved[changed[i]]);
      wait_bubbles(400);
    end
  endtask

  task automatic test_errors();
    load_tries();
    load_hash();
    note_all_rows();
    key_percent = 100;
    look_up_known(1);
    test_single_bits();
    test_error_combinations();
    test_mixed_errors();
    look_up_known(1);
  endtask

  // Main sequence
  initial begin
    rst_core_n = 1'b0;
    key_valid = 1'b0;
    key_addr = '0;
    key_tag = '0;
    bubble_valid = 1'b0;
    bubble_target = '0;
    bubble_row = '0;
    bubble_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    edge_count = 0;
    errors = 0;
    finished = 0;
    monitor_on = 0;
    reset_request = 0;
    release_request = 0;
    init_bubble_request = 0;
    holding = 0;
    in_reset = 1;
    release_edge = 0;
    running = 0;
    last_bubble_edge = -1000;
    results_checked = 0;
    flags_checked = 0;
    bubbles_sent = 0;
    key_percent = 100;
    next_tag = 12'h3a5;
    clear_history();
    build_codes();
    lpm_tb_table::hash_ways = WAYS;
    lpm_tb_table::clear();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "walk";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    watchdog_ns = 4.0e5;
    $display("[%s] seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

    // Reset and init
    wait_edges(3);
    monitor_on = 1;
    wait_edges(5);
    release_request = 1;
    wait_running(400);

    case (test_name)
      "workload": test_workload();
      "walk": test_walk();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(20);
    finish_run();
  end

endmodule
