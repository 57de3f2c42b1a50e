// Elgafar-LPM top-level testbench

`timescale 1ns/1ps

module elgafar_lpm_tb;

  import lpm_tb_code::*;
  import lpm_tb_table::*;

  localparam int PIPELINES = 8;
  localparam int LATENCY = 13;
  localparam int QUEUE = 64;
  localparam int COMMANDS = 1024;
  localparam int MAX_ROWS = 8192;
  localparam int MAX_ROUTES = 8192;
  localparam int MAX_POOL = 16384;
  localparam int MAX_ERRORS = 20;
  localparam real PCLK_PERIOD = 10.0;
  localparam int CLOSE_WINDOW = 10;

  // Register offsets
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] CMD_DATA0 = 12'h010;
  localparam logic [11:0] CMD_TARGET = 12'h020;
  localparam logic [11:0] CMD_PUSH = 12'h024;
  localparam logic [11:0] CORRECTED_COUNT = 12'h030;
  localparam logic [11:0] UNCORRECTED_COUNT = 12'h034;
  localparam logic [11:0] ERR_LOCATION = 12'h038;

  // Vector end markers, all ones in the file's width
  localparam logic [139:0] ROWS_END = '1;
  localparam logic [139:0] WORDS_END = 140'({64{1'b1}});

  // Expected result and queued command
  typedef struct packed {
    logic [31:0] cycle;
    logic [31:0] address;
    logic [11:0] tag;
    logic hit;
    logic error;
    logic [23:0] next_hop;
    logic reference;
    logic reference_hit;
    logic [23:0] reference_next_hop;
  } expect_t;

  typedef struct packed {
    logic [3:0] target;
    logic [7:0] row;
    logic [127:0] word;
    logic optional;
  } command_t;

  // Clocks, resets and ports
  logic clk_core;
  logic pclk;
  logic rst_core_n;
  logic presetn;

  logic [7:0] key_valid;
  wire [7:0] key_ready;
  logic [7:0][31:0] key_addr;
  logic [7:0][11:0] key_tag;
  wire [7:0] result_valid;
  wire [7:0][11:0] result_tag;
  wire [7:0] result_hit;
  wire [7:0] result_error;
  wire [7:0][23:0] result_next_hop;

  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  logic scan_en;
  logic test_mode;
  logic [5:0] scan_in;
  wire [5:0] scan_out;

  elgafar_lpm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pclk(pclk),
    .presetn(presetn),
    .key0_valid(key_valid[0]), .key0_ready(key_ready[0]), .key0_addr(key_addr[0]), .key0_tag(key_tag[0]),
    .result0_valid(result_valid[0]), .result0_tag(result_tag[0]), .result0_hit(result_hit[0]),
    .result0_error(result_error[0]), .result0_next_hop(result_next_hop[0]),
    .key1_valid(key_valid[1]), .key1_ready(key_ready[1]), .key1_addr(key_addr[1]), .key1_tag(key_tag[1]),
    .result1_valid(result_valid[1]), .result1_tag(result_tag[1]), .result1_hit(result_hit[1]),
    .result1_error(result_error[1]), .result1_next_hop(result_next_hop[1]),
    .key2_valid(key_valid[2]), .key2_ready(key_ready[2]), .key2_addr(key_addr[2]), .key2_tag(key_tag[2]),
    .result2_valid(result_valid[2]), .result2_tag(result_tag[2]), .result2_hit(result_hit[2]),
    .result2_error(result_error[2]), .result2_next_hop(result_next_hop[2]),
    .key3_valid(key_valid[3]), .key3_ready(key_ready[3]), .key3_addr(key_addr[3]), .key3_tag(key_tag[3]),
    .result3_valid(result_valid[3]), .result3_tag(result_tag[3]), .result3_hit(result_hit[3]),
    .result3_error(result_error[3]), .result3_next_hop(result_next_hop[3]),
    .key4_valid(key_valid[4]), .key4_ready(key_ready[4]), .key4_addr(key_addr[4]), .key4_tag(key_tag[4]),
    .result4_valid(result_valid[4]), .result4_tag(result_tag[4]), .result4_hit(result_hit[4]),
    .result4_error(result_error[4]), .result4_next_hop(result_next_hop[4]),
    .key5_valid(key_valid[5]), .key5_ready(key_ready[5]), .key5_addr(key_addr[5]), .key5_tag(key_tag[5]),
    .result5_valid(result_valid[5]), .result5_tag(result_tag[5]), .result5_hit(result_hit[5]),
    .result5_error(result_error[5]), .result5_next_hop(result_next_hop[5]),
    .key6_valid(key_valid[6]), .key6_ready(key_ready[6]), .key6_addr(key_addr[6]), .key6_tag(key_tag[6]),
    .result6_valid(result_valid[6]), .result6_tag(result_tag[6]), .result6_hit(result_hit[6]),
    .result6_error(result_error[6]), .result6_next_hop(result_next_hop[6]),
    .key7_valid(key_valid[7]), .key7_ready(key_ready[7]), .key7_addr(key_addr[7]), .key7_tag(key_tag[7]),
    .result7_valid(result_valid[7]), .result7_tag(result_tag[7]), .result7_hit(result_hit[7]),
    .result7_error(result_error[7]), .result7_next_hop(result_next_hop[7]),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int seed;
  real core_period;
  real pclk_phase;
  int cycle;
  int errors;
  bit finished;
  bit test_started;
  string tests [$];
  bit test_finished;
  real watchdog_ns;

  logic [31:0] traffic_random;
  logic [31:0] sequence_random;

  // Monitor state
  bit monitor_on;
  bit core_in_reset;
  bit running;
  bit init_reported;
  int release_cycle;
  bit ready_was_low;
  int last_slot;
  int slots_seen;
  int max_latency;
  int results_seen;
  bit reset_request;
  bit reset_done;
  bit reset_released;
  int reset_pulse_cycles;
  bit reset_pulse_short;
  real reset_lead;

  // Key port close after a core reset
  bit closing;
  int fall_cycle;
  int closes_done;
  int close_last_open [PIPELINES];
  int close_last_ready [PIPELINES];
  int close_missing [PIPELINES];
  bit close_command_pending [CLOSE_WINDOW + 1];
  bit close_low_before;
  int close_edges_min;
  int close_edges_max;
  int close_earliest;
  int close_latest;
  int ready_rise_exact;
  realtime fall_time;
  realtime core_edge_time;
  real fall_lead;

  // Reset edges counted in pclk cycles
  int pclk_count;
  int core_fall_pclk;
  int core_rise_pclk;
  int apb_fall_pclk;
  int apb_rise_pclk;
  int pready_watch;
  int pready_fall_earliest;
  int pready_fall_latest;
  int pready_rise_earliest;
  int pready_rise_latest;
  realtime apb_reset_time;
  real apb_reset_length;
  bit irq_must_stay_low;

  // Throughput window
  int window_first;
  int window_last;
  int window_results;

  expect_t expected [PIPELINES][QUEUE];
  int expect_head [PIPELINES];
  int expect_tail [PIPELINES];

  command_t commands [COMMANDS];
  int command_head;
  int command_tail;

  // Error collector model
  logic [15:0] event_corrected [32][PIPELINES];
  logic [15:0] event_uncorrected [32][PIPELINES];
  logic [15:0][7:0] event_rows [32][PIPELINES];
  logic [31:0] model_corrected;
  logic [31:0] model_uncorrected;
  bit location_valid;
  bit location_dropped;
  bit location_cleared;
  logic [2:0] location_pipeline;
  logic [3:0] location_target;
  logic [7:0] location_row;
  bit sticky_corrected;
  bit sticky_uncorrected;

  // Bench-built hash rows
  logic [119:0] built_hash [5][256];
  bit built_touched [5][256];

  // APB register model
  logic [31:0] staged_data [4];
  logic [31:0] staged_target;
  logic [31:0] irq_enable;
  realtime apb_edge_time;
  int apb_requested;
  int apb_served;
  bit job_write;
  logic [11:0] job_address;
  logic [31:0] job_data;
  int job_follow_up;
  bit job_check;
  logic [31:0] job_value;
  logic [31:0] job_mask;
  string job_what;
  logic [31:0] job_read_data;
  logic job_error;
  int job_window;
  int job_closes;
  int job_edge;
  int push_requested;
  int push_served;
  int push_target;
  int push_row;
  logic [127:0] push_payload;
  bit push_raw;
  int push_follow_up;
  bit push_flip_shadow;
  int check_requested;
  int check_served;
  string check_where;
  logic push_error;
  int push_edge;

  // Traffic
  bit traffic_on;
  logic [7:0] traffic_pipes;
  int traffic_percent;
  int random_percent;
  bit use_reference;
  logic [7:0] directed_pending;
  logic [31:0] directed_address [PIPELINES];
  int pool_position [PIPELINES];
  bit pool_held [PIPELINES];
  bit held_reference [PIPELINES];
  logic [24:0] held_expect [PIPELINES];
  logic [11:0] next_tag [PIPELINES];

  int pool_size;
  logic [31:0] pool_address [MAX_POOL];
  bit pool_reference [MAX_POOL];
  logic [24:0] pool_expect [MAX_POOL];

  // Vectors
  logic [139:0] row_words [MAX_ROWS];
  int row_count;
  int word_count;
  int route_count;
  logic [31:0] route_prefix [MAX_ROUTES];
  int route_length [MAX_ROUTES];
  logic [23:0] route_next_hop [MAX_ROUTES];

  // Report a failure
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
  endfunction

  function automatic logic [31:0] sequence_word();
    return next_random(sequence_random);
  endfunction

  function automatic string edge_range(int earliest, int latest);
    if (earliest == latest)
      return $sformatf("%0d", earliest);
    return $sformatf("%0d or %0d", earliest, latest);
  endfunction

  // Clocks
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    pclk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pclk_phase = (seed % 2 == 0) ? 0.8 : 0.3;
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_edge_time = $realtime;
  end

  always @(posedge pclk)
    pclk_count <= pclk_count + 1;

  // Hold the key handshakes steady between rising edges
  // The value just after each edge is compared at points inside the cycle, up to 30 ps before the next edge.
  always @(posedge clk_core) begin
    logic [15:0] settled;
    real points [4];
    real passed;
    points = '{0.35, 0.6, 0.85, 0.97};
    #(core_period * 0.1);
    passed = 0.1;
    settled = {key_ready, result_valid};
    foreach (points[i]) begin
      #(core_period * (points[i] - passed));
      passed = points[i];
      if (!$isunknown(settled) && {key_ready, result_valid} !== settled)
        fail($sformatf("key_ready %b result_valid %b at %0.0f%% of the cycle, %b and %b just after the edge",
                       key_ready, result_valid, 100.0 * points[i], settled[15:8], settled[7:0]));
    end
  end

  // Hold scan_en low in every run
  // The functional constraints drop the hold checks at the SI pins of pclk flops because scan_en is 0 in that
  // mode. Every change of scan_en and every clock edge is checked, so a pulse between edges is caught too.
  always @(scan_en or posedge clk_core or posedge pclk)
    assert (scan_en === 1'b0)
    else fail($sformatf("scan_en %b in a functional run", scan_en));

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns && errors < MAX_ERRORS)
      #(1000);
    if (errors < MAX_ERRORS)
      fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE latency_cycles %0d", max_latency);
    if (test_name == "workload") begin
      if (window_last > window_first)
        $display("FIGURE lookups_per_cycle %0.3f", real'(window_results) / real'(window_last - window_first + 1));
      else
        fail("no steady window was measured");
    end
    if (close_edges_max > 0)
      $display("[%s] key ports closed %0d to %0d edges after each fall of rst_core_n", test_name, close_edges_min,
               close_edges_max);
    $display("[%s] %0d results checked, %0d bubble slots, %0d errors", test_name, results_seen, slots_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Check and drive keys
  // Outputs are sampled at the falling edge and inputs change there, so nothing races the rising edge.
  always @(negedge clk_core) begin
    if (monitor_on) begin
      check_known();
      check_results();
      collect_errors();
      track_ready();
    end
    drive_keys();
  end

  // Pulse the core reset
  // rst_core_n falls reset_lead of a period before a rising edge. A short pulse also rises before that edge.
  initial begin
    forever begin
      wait (reset_request);
      reset_request = 0;
      @(posedge clk_core);
      #(core_period * (1.0 - reset_lead));
      core_reset_drop();
      if (reset_pulse_short) begin
        #((reset_lead < 0.25) ? core_period * reset_lead * 0.8 : core_period / 5.0);
        core_reset_raise();
        reset_released = 1;
      end
      else if (reset_pulse_cycles > 0) begin
        #(reset_pulse_cycles * core_period);
        core_reset_raise();
        reset_released = 1;
      end
    end
  end

  // Drop rst_core_n and start watching the key ports close
  // Keys are still taken and results still leave until the ports close, so the expectations stay.
  function automatic void core_reset_drop();
    rst_core_n = 1'b0;
    core_in_reset = 1;
    core_fall_pclk = pclk_count;
    init_reported = 0;
    reset_done = 1;
    if (!running) begin
      end_close();
      return;
    end
    running = 0;
    closing = 1;
    fall_cycle = cycle;
    fall_time = $realtime;
    close_low_before = 0;
    for (int p = 0; p < PIPELINES; p++) begin
      close_last_open[p] = 0;
      close_last_ready[p] = 0;
      close_missing[p] = 0;
    end
    for (int i = 0; i <= CLOSE_WINDOW; i++)
      close_command_pending[i] = 0;
  endfunction

  function automatic void core_reset_raise();
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_rise_pclk = pclk_count;
    release_cycle = cycle;
  endfunction

  // Drop what the core reset clears
  function automatic void end_close();
    for (int p = 0; p < PIPELINES; p++)
      expect_head[p] = expect_tail[p];
    command_head = command_tail;
    clear_events();
    lpm_tb_table::clear();
    closing = 0;
    running = 0;
    closes_done++;
  endfunction

  // Judge one sample of the close window
  // A port is open after an edge when key_ready or result_valid is high, so the close is the edge after the
  // last such sample. key_ready low with result_valid high just before the close can only be a bubble slot.
  function automatic void track_close();
    int edges;
    int since;
    since = cycle - fall_cycle;
    if (since == 1)
      fall_lead = core_edge_time - fall_time;
    close_command_pending[since] = command_head != command_tail;
    for (int p = 0; p < PIPELINES; p++) begin
      if (key_ready[p] === 1'b1) begin
        close_last_ready[p] = since;
        close_last_open[p] = since;
      end
      if (result_valid[p] === 1'b1)
        close_last_open[p] = since;
    end
    if (key_ready == 8'hff && close_low_before)
      take_slot(cycle - 1);
    close_low_before = key_ready == 8'h00;
    if (since < CLOSE_WINDOW)
      return;

    for (int p = 0; p < PIPELINES; p++) begin
      edges = close_last_open[p] + 1;
      if (edges < close_edges_min)
        close_edges_min = edges;
      if (edges > close_edges_max)
        close_edges_max = edges;
      if (edges < close_earliest || edges > close_latest)
        fail($sformatf("pipeline %0d key port closed %0d edges after rst_core_n fell, expected %s", p, edges,
                       edge_range(close_earliest, close_latest)));
      if (close_missing[p] != 0 && close_missing[p] < edges)
        fail($sformatf("pipeline %0d result missing %0d edges after rst_core_n fell, before the port closed", p,
                       close_missing[p]));
      if (close_last_ready[p] + 1 < edges && !close_command_pending[close_last_ready[p] + 1])
        fail($sformatf("pipeline %0d result_valid high %0d edges after rst_core_n fell, with key_ready low and no bubble",
                       p, edges - 1));
    end
    $display("[%s] key ports closed %0d edges after rst_core_n fell %0.0f ps before an edge", test_name,
             close_last_open[0] + 1, 1000.0 * fall_lead);
    end_close();
  endfunction

  function automatic void check_known();
    if ($isunknown(key_ready) || $isunknown(result_valid))
      fail($sformatf("key_ready %b or result_valid %b unknown", key_ready, result_valid));
    for (int p = 0; p < PIPELINES; p++)
      if (result_valid[p] === 1'b1
          && $isunknown({result_tag[p], result_hit[p], result_error[p], result_next_hop[p]}))
        fail($sformatf("pipeline %0d result fields unknown", p));
  endfunction

  function automatic void check_results();
    expect_t entry;
    int latency;
    for (int p = 0; p < PIPELINES; p++) begin
      if (result_valid[p] === 1'b1) begin
        if (cycle >= window_first && cycle <= window_last)
          window_results++;
        if (!running && !closing) begin
          fail($sformatf("pipeline %0d result tag %03h while the key port is closed", p, result_tag[p]));
          continue;
        end
        if (expect_head[p] == expect_tail[p]) begin
          fail($sformatf("pipeline %0d unexpected result tag %03h", p, result_tag[p]));
          continue;
        end
        entry = expected[p][expect_head[p] % QUEUE];
        expect_head[p]++;
        results_seen++;
        latency = cycle - int'(entry.cycle);
        if (latency > max_latency)
          max_latency = latency;
        if (latency != LATENCY)
          fail($sformatf("pipeline %0d tag %03h latency %0d, expected %0d", p, entry.tag, latency, LATENCY));
        if (result_tag[p] !== entry.tag || result_hit[p] !== entry.hit || result_error[p] !== entry.error
            || result_next_hop[p] !== entry.next_hop)
          fail({$sformatf("pipeline %0d key %08h: got tag %03h hit %b error %b next hop %06h, ", p, entry.address,
                          result_tag[p], result_hit[p], result_error[p], result_next_hop[p]),
                $sformatf("expected tag %03h hit %b error %b next hop %06h", entry.tag, entry.hit, entry.error,
                          entry.next_hop)});
        else if (entry.reference && (result_hit[p] !== entry.reference_hit || result_error[p] !== 1'b0
                                     || result_next_hop[p] !== entry.reference_next_hop))
          fail($sformatf("pipeline %0d key %08h: got hit %b next hop %06h, reference expects hit %b next hop %06h",
                         p, entry.address, result_hit[p], result_next_hop[p], entry.reference_hit,
                         entry.reference_next_hop));
      end
      else begin
        while (expect_head[p] != expect_tail[p]
               && int'(expected[p][expect_head[p] % QUEUE].cycle) + LATENCY <= cycle) begin
          entry = expected[p][expect_head[p] % QUEUE];
          expect_head[p]++;

          // Results stop when the port closes, which the close window judges
          if (closing && cycle - fall_cycle >= 1) begin
            if (close_missing[p] == 0)
              close_missing[p] = cycle - fall_cycle;
            continue;
          end
          fail($sformatf("pipeline %0d missing result for key %08h tag %03h taken at cycle %0d",
                         p, entry.address, entry.tag, entry.cycle));
        end
      end
    end
  endfunction

  // Model the error collector
  function automatic void collect_errors();
    int slot;
    int pipes;
    bit dropped;
    int first;
    int target;
    slot = cycle % 32;
    pipes = 0;
    dropped = 0;
    first = -1;
    for (int p = 0; p < PIPELINES; p++) begin
      if (event_corrected[slot][p] != 0) begin
        model_corrected += $countones(event_corrected[slot][p]);
        sticky_corrected = 1;
      end
      if (event_uncorrected[slot][p] != 0) begin
        model_uncorrected += $countones(event_uncorrected[slot][p]);
        sticky_uncorrected = 1;
        pipes++;
        if (first < 0)
          first = p;
        if ($countones(event_corrected[slot][p]) + $countones(event_uncorrected[slot][p]) > 1)
          dropped = 1;
      end
    end
    if (pipes > 0) begin
      if (location_valid)
        location_dropped = 1;
      else begin
        target = lowest_bit(event_uncorrected[slot][first]);
        location_valid = 1;
        location_pipeline = 3'(first);
        location_target = 4'(target);
        location_row = event_rows[slot][first][target];
        location_dropped = location_dropped | dropped | (pipes > 1);
      end
    end
    for (int p = 0; p < PIPELINES; p++) begin
      event_corrected[slot][p] = '0;
      event_uncorrected[slot][p] = '0;
    end
  endfunction

  function automatic void clear_events();
    for (int s = 0; s < 32; s++)
      for (int p = 0; p < PIPELINES; p++) begin
        event_corrected[s][p] = '0;
        event_uncorrected[s][p] = '0;
        event_rows[s][p] = '0;
      end
  endfunction

  // Track key_ready and bubble slots
  function automatic void track_ready();
    if (key_ready != 8'h00 && key_ready != 8'hff)
      fail($sformatf("key_ready differs between pipelines: %b", key_ready));
    if (closing) begin
      if (cycle - fall_cycle >= 1)
        track_close();
      else
        track_slots();
      return;
    end
    if (!running) begin
      if (key_ready == 8'h00) begin
        if (!core_in_reset && cycle - release_cycle > 300 && !init_reported) begin
          fail("key_ready still low 300 cycles after the core reset ended");
          init_reported = 1;
        end
      end
      else if (core_in_reset)
        fail($sformatf("key_ready %b while the key port is closed and rst_core_n is low", key_ready));
      else begin
        if (cycle - release_cycle < 256 || cycle - release_cycle > 300)
          fail($sformatf("key_ready rose %0d cycles after the core reset ended, expected 256 to 300",
                         cycle - release_cycle));
        else if (ready_rise_exact != 0 && cycle - release_cycle != ready_rise_exact)
          fail($sformatf("key_ready rose %0d cycles after the core reset ended, expected %0d", cycle - release_cycle,
                         ready_rise_exact));
        $display("[%s] key_ready rose %0d cycles after the core reset ended", test_name, cycle - release_cycle);
        running = 1;
        ready_was_low = 0;
        last_slot = -1000;
      end
      return;
    end
    track_slots();
  endfunction

  function automatic void track_slots();
    if (key_ready == 8'h00) begin
      if (ready_was_low)
        fail("key_ready low for more than one cycle outside reset");
      take_slot(cycle);
      ready_was_low = 1;
    end
    else
      ready_was_low = 0;
  endfunction

  // Apply the command of the bubble slot that key_ready showed after this cycle's edge
  function automatic void take_slot(int slot_cycle);
    command_t command;
    if (slot_cycle + 1 - last_slot < 16)
      fail($sformatf("bubble slots %0d cycles apart, expected at least 16", slot_cycle + 1 - last_slot));
    last_slot = slot_cycle + 1;
    slots_seen++;
    if (command_head == command_tail)
      fail("bubble slot with no command pushed");
    else begin
      command = commands[command_head % COMMANDS];
      command_head++;
      lpm_tb_table::write(command.target, command.row, command.word);
    end
  endfunction

  function automatic void schedule_events(int p, int take_cycle, walk_t walk_result);
    int slot;
    for (int m = 0; m < 16; m++) begin
      if (walk_result.corrected[m] || walk_result.uncorrected[m]) begin
        slot = (take_cycle + MEMORY_STAGE[m]) % 32;
        event_corrected[slot][p][m] = walk_result.corrected[m];
        event_uncorrected[slot][p][m] = walk_result.uncorrected[m];
        event_rows[slot][p][m] = walk_result.rows[m];
      end
    end
  endfunction

  function automatic void choose_key(int p);
    int index;
    logic [31:0] draw;
    draw = next_random(traffic_random);
    if (int'(draw % 100) >= traffic_percent) begin
      key_valid[p] = 1'b0;
      return;
    end
    key_valid[p] = 1'b1;
    draw = next_random(traffic_random);
    if (pool_size == 0 || int'(draw % 100) < random_percent) begin
      key_addr[p] = next_random(traffic_random);
      held_reference[p] = 0;
      return;
    end
    index = pool_position[p] % pool_size;
    pool_position[p]++;
    key_addr[p] = pool_address[index];
    held_reference[p] = pool_reference[index] && use_reference;
    held_expect[p] = pool_expect[index];
  endfunction

  // Drive keys and note those taken
  function automatic void drive_keys();
    bit take;
    walk_t walk_result;
    expect_t entry;
    for (int p = 0; p < PIPELINES; p++) begin
      if (directed_pending[p]) begin
        key_valid[p] = 1'b1;
        key_addr[p] = directed_address[p];
        held_reference[p] = 0;
      end
      else if (traffic_on && traffic_pipes[p]) begin
        if (!pool_held[p])
          choose_key(p);
      end
      else
        key_valid[p] = 1'b0;
      key_tag[p] = next_tag[p];
      take = key_valid[p] && key_ready[p] === 1'b1 && (running || closing);
      pool_held[p] = key_valid[p] && !take && !directed_pending[p];
      if (take) begin
        walk_result = walk(key_addr[p]);
        entry.cycle = cycle + 1;
        entry.address = key_addr[p];
        entry.tag = key_tag[p];
        entry.hit = walk_result.hit;
        entry.error = walk_result.error;
        entry.next_hop = walk_result.next_hop;
        entry.reference = held_reference[p];
        entry.reference_hit = held_expect[p][24];
        entry.reference_next_hop = held_expect[p][23:0];
        if (expect_tail[p] - expect_head[p] >= QUEUE)
          fail($sformatf("pipeline %0d has too many results outstanding", p));
        expected[p][expect_tail[p] % QUEUE] = entry;
        expect_tail[p]++;
        schedule_events(p, cycle + 1, walk_result);
        next_tag[p] = next_tag[p] + 12'd1;
        directed_pending[p] = 1'b0;
      end
    end
  endfunction

  // Check pready and irq
  always @(negedge pclk) begin
    if (monitor_on && presetn === 1'b1 && pready_watch == 0) begin
      if ($isunknown({pready, irq}))
        fail($sformatf("pready %b or irq %b unknown", pready, irq));
      if (irq_must_stay_low && irq !== 1'b0)
        fail("irq asserted with no error expected");
    end
    if (monitor_on)
      watch_pready();
  end

  // Note the pclk edge count at each edge of presetn
  always @(presetn) begin
    if (presetn === 1'b0 && monitor_on) begin
      apb_fall_pclk = pclk_count;
      pready_watch = 1;
    end
    else if (presetn === 1'b1)
      apb_rise_pclk = pclk_count;
  end

  // Judge pready after an edge of presetn, and return 1 once it has followed the edge or failed to
  function automatic bit pready_followed(logic level, int since, int earliest, int latest, string moved);
    if (pready === level) begin
      if (since < earliest || since > latest)
        fail($sformatf("pready %s %0d pclk edges after presetn %s, expected %s", moved, since, moved,
                       edge_range(earliest, latest)));
      $display("[%s] pready %s %0d pclk edges after presetn %s", test_name, moved, since, moved);
      return 1;
    end
    if (pready !== !level || since >= latest) begin
      fail($sformatf("pready %b %0d pclk edges after presetn %s", pready, since, moved));
      return 1;
    end
    return 0;
  endfunction

  // Measure when pready falls and rises around an APB reset
  // At power-up pready is unknown until the reset synchronizer has taken presetn, which takes up to three edges.
  function automatic void watch_pready();
    if (pready_watch == 1
        && pready_followed(1'b0, pclk_count - apb_fall_pclk, pready_fall_earliest, pready_fall_latest, "fell"))
      pready_watch = 2;
    if (pready_watch != 2)
      return;
    if (presetn !== 1'b1 || apb_rise_pclk < apb_fall_pclk) begin
      if (pready !== 1'b0 && pclk_count - apb_fall_pclk >= 3)
        fail($sformatf("pready %b during the APB reset", pready));
      return;
    end
    if (pready_followed(1'b1, pclk_count - apb_rise_pclk, pready_rise_earliest, pready_rise_latest, "rose"))
      pready_watch = 0;
  endfunction

  // Judge a push by the pclk edge that completes it
  // Pushes in the first three edges after rst_core_n falls may be accepted and then cleared with the FIFO.
  // From the fourth edge until three edges after the release STATUS.core_reset is set, which refuses them.
  localparam int PUSH_NORMAL = 0;
  localparam int PUSH_LOST = 1;
  localparam int PUSH_REFUSED = 2;

  function automatic int push_window_at(int edge_count);
    if (edge_count - core_fall_pclk >= 1 && edge_count - core_fall_pclk <= 3)
      return PUSH_LOST;
    if (core_in_reset)
      return PUSH_REFUSED;
    if (core_rise_pclk >= core_fall_pclk && edge_count - core_rise_pclk <= 3)
      return PUSH_REFUSED;
    return PUSH_NORMAL;
  endfunction

  // Run APB transfers in one process
  // Each call then only posts a request, which keeps the compiled bench small.
  initial begin
    apb_requested = 0;
    apb_served = 0;
    forever begin
      wait (apb_served != apb_requested);
      apb_transfer();
      apb_served++;
    end
  end

  // A transfer starts at a falling pclk edge and returns at the falling edge after it
  task automatic apb_transfer();
    int waits;
    if ($realtime != apb_edge_time)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = job_write;
    paddr = job_address;
    pwdata = job_data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    #1;
    while (pready !== 1'b1) begin
      if (pready !== 1'b0)
        fail($sformatf("pready %b during an access to %03h", pready, job_address));
      waits++;
      if (waits > 16) begin
        fail($sformatf("no pready within 16 cycles at %03h", job_address));
        break;
      end
      @(negedge pclk);
      #1;
    end
    job_read_data = prdata;
    job_error = pslverr;
    if ($isunknown(job_error) || (!job_write && $isunknown(job_read_data)))
      fail($sformatf("unknown pslverr %b or prdata %h at %03h", job_error, job_read_data, job_address));
    if (job_check && (job_error !== 1'b0 || (job_read_data & job_mask) !== (job_value & job_mask)))
      fail($sformatf("%s: register %03h reads %08h with pslverr %b, expected %08h under mask %08h", job_what,
                     job_address, job_read_data, job_error, job_value, job_mask));

    // Note where the completing edge lies against the core reset
    @(posedge pclk);
    #(0.001);
    job_edge = pclk_count;
    job_window = push_window_at(job_edge);
    job_closes = closes_done;

    // A reset right behind the transfer finds its command still in the FIFO
    if (job_follow_up == 1)
      request_core_reset();
    if (job_follow_up == 2) begin
      #(0.899);
      apb_reset_fall();
      if (apb_reset_length < PCLK_PERIOD / 2.0) begin
        #(apb_reset_length);
        presetn = 1'b1;
      end
    end
    @(negedge pclk);
    apb_edge_time = $realtime;
    psel = 1'b0;
    penable = 1'b0;
    if (job_write)
      note_write(job_address & 12'hffc, job_data);
  endtask

  // Post one transfer to the APB process and wait for it
  task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] data, input int follow_up,
                          input bit check);
    job_write = write;
    job_address = address;
    job_data = data;
    job_follow_up = follow_up;
    job_check = check;
    apb_requested++;
    wait (apb_served == apb_requested);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input int follow_up = 0);
    apb_post(write, address, data, follow_up, 1'b0);
    read_data = job_read_data;
    error = job_error;
  endtask

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    case (address)
      IRQ_ENABLE: irq_enable = data & 32'h300;
      CMD_DATA0, CMD_DATA0 + 4, CMD_DATA0 + 8, CMD_DATA0 + 12: staged_data[(address - CMD_DATA0) / 4] = data;
      CMD_TARGET: staged_target = data & 32'h8000_ff0f;
      default: ;
    endcase
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0)
      fail($sformatf("pslverr on a write of %08h to %03h", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("pslverr on a read of %03h", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    job_value = value;
    job_mask = mask;
    job_what = what;
    apb_post(1'b0, address, '0, 0, 1'b1);
  endtask

  // Push commands in one process
  initial begin
    push_requested = 0;
    push_served = 0;
    forever begin
      wait (push_served != push_requested);
      stage_and_push();
      push_served++;
    end
  end

  // Stage a command, push it and queue what its bubble will write
  task automatic stage_and_push();
    logic [31:0] target_word;
    logic [31:0] ignored;
    int words_needed;
    int code;
    command_t command;
    code = code_of(push_target, hash_ways);
    if (push_flip_shadow)
      push_payload = encode(code, lpm_tb_table::data[push_target][push_row]) ^ push_payload;
    words_needed = word_bits(code) / 32;
    for (int i = 0; i < words_needed; i++)
      if (staged_data[i] !== push_payload[32 * i +: 32])
        apb_write(CMD_DATA0 + 12'(4 * i), push_payload[32 * i +: 32]);
    target_word = {push_raw, 15'b0, 8'(push_row), 4'b0, 4'(push_target)};
    if (staged_target !== target_word)
      apb_write(CMD_TARGET, target_word);
    apb_access(1'b1, CMD_PUSH, 32'h0, ignored, push_error, push_follow_up);
    command.target = 4'(push_target);
    command.row = 8'(push_row);
    command.word = push_raw ? push_payload : encode(code, push_payload[119:0]);
    command.optional = push_follow_up == 2;
    record_push(command, push_error);
  endtask

  // Queue what an accepted push will write
  // A command pushed before a core reset stays queued, because its bubble may still show before the ports
  // close, and the close then clears it.
  function automatic void record_push(command_t command, logic error);
    push_edge = job_edge;
    if (error !== 1'b0)
      return;
    if (job_window == PUSH_REFUSED) begin
      fail($sformatf("push to target %0d row %0d accepted %0d pclk edges after rst_core_n fell and %0d after it rose",
                     command.target, command.row, job_edge - core_fall_pclk, job_edge - core_rise_pclk));
      return;
    end
    if (job_window == PUSH_LOST || job_closes != closes_done) begin
      $display("[%s] push to target %0d row %0d accepted %0d pclk edges after rst_core_n fell, cleared with the FIFO",
               test_name, command.target, command.row, job_edge - core_fall_pclk);
      return;
    end
    commands[command_tail % COMMANDS] = command;
    command_tail++;
  endfunction

  task automatic push_command(input int target, input int row, input logic [127:0] payload, input bit raw,
                              output logic error, input int follow_up = 0, input bit flip_shadow = 0);
    push_target = target;
    push_row = row;
    push_payload = payload;
    push_raw = raw;
    push_follow_up = follow_up;
    push_flip_shadow = flip_shadow;
    push_requested++;
    wait (push_served == push_requested);
    error = push_error;
  endtask

  task automatic push(input int target, input int row, input logic [127:0] payload, input bit raw);
    logic error;
    push_command(target, row, payload, raw, error);
    if (error !== 1'b0)
      fail($sformatf("pslverr on a push to target %0d row %0d", target, row));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_commands(input int limit);
    int waited;
    waited = 0;
    while (command_head != command_tail && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (command_head != command_tail)
      fail($sformatf("%0d commands not applied after %0d cycles", command_tail - command_head, limit));
  endtask

  task automatic drain_results();
    int waited;
    bit busy;
    waited = 0;
    busy = 1;
    while (busy && waited < 200) begin
      busy = directed_pending != 0;
      for (int p = 0; p < PIPELINES; p++)
        if (expect_head[p] != expect_tail[p])
          busy = 1;
      @(posedge clk_core);
      waited++;
    end
    if (busy)
      fail("results still outstanding 200 cycles after traffic stopped");
    wait_cycles(4);
  endtask

  // Send one key on chosen pipelines
  task automatic lookup(input logic [7:0] pipes, input logic [31:0] address);
    for (int p = 0; p < PIPELINES; p++)
      directed_address[p] = address;
    directed_pending = pipes;
    for (int waited = 0; directed_pending != 0 && waited < 1000; waited++)
      @(posedge clk_core);
    if (directed_pending != 0)
      fail($sformatf("key %08h not taken within 1000 cycles", address));
    directed_pending = '0;
    drain_results();
  endtask

  // Traffic from the key pool
  task automatic run_traffic(input int count, input int percent, input int random_share);
    traffic_percent = percent;
    random_percent = random_share;
    traffic_pipes = 8'hff;
    traffic_on = 1;
    wait_cycles(count);
    traffic_on = 0;
    drain_results();
  endtask

  task automatic start_traffic(input int percent, input int random_share);
    traffic_percent = percent;
    random_percent = random_share;
    traffic_pipes = 8'hff;
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    drain_results();
  endtask

  function automatic void clear_pool();
    pool_size = 0;
    for (int p = 0; p < PIPELINES; p++)
      pool_position[p] = 0;
  endfunction

  function automatic void add_pool(logic [31:0] address, bit reference, logic [24:0] reference_result);
    if (pool_size >= MAX_POOL)
      return;
    pool_address[pool_size] = address;
    pool_reference[pool_size] = reference;
    pool_expect[pool_size] = reference_result;
    pool_size++;
  endfunction

  // Spread pipelines over the pool
  function automatic void spread_pool();
    for (int p = 0; p < PIPELINES; p++)
      pool_position[p] = p * pool_size / PIPELINES;
  endfunction

  // Vector files
  task automatic load_words(input string path, input logic [139:0] marker);
    if (!read_lines(path, marker, word_count))
      fail($sformatf("%s has no end marker", path));
  endtask

  // Copy the rows out, so that a key or route file read before they are pushed cannot overwrite them
  task automatic load_rows(input string name);
    string path;
    path = {"tests/cases/", name, ".rows"};
    load_words(path, ROWS_END);
    row_count = word_count;
    for (int i = 0; i < row_count; i++)
      row_words[i] = lines[i];
    $display("[%s] %s: %0d rows", test_name, path, row_count);
  endtask

  // Add a key file to the pool
  task automatic load_keys(input string name);
    string path;
    path = {"tests/cases/", name, ".keys"};
    load_words(path, WORDS_END);
    for (int i = 0; i < word_count; i++)
      add_pool(lines[i][63:32], 1, lines[i][24:0]);
    $display("[%s] %s: %0d keys", test_name, path, word_count);
  endtask

  task automatic load_routes(input string name);
    string path;
    path = {"tests/cases/", name, ".routes"};
    load_words(path, WORDS_END);
    route_count = word_count;
    for (int i = 0; i < route_count; i++) begin
      route_prefix[i] = lines[i][63:32];
      route_length[i] = int'(lines[i][29:24]);
      route_next_hop[i] = lines[i][23:0];
      if (lines[i][31:30] != 0 || route_length[i] > 32)
        fail($sformatf("%s line %0d is not a route", path, i + 2));
    end
    $display("[%s] %s: %0d routes", test_name, path, route_count);
  endtask

  // Longest-prefix match over the route list
  function automatic logic [24:0] match_routes(logic [31:0] address);
    int best;
    logic [23:0] next_hop;
    logic [31:0] mask;
    best = -1;
    next_hop = '0;
    for (int i = 0; i < route_count; i++) begin
      mask = (route_length[i] == 0) ? 32'h0 : ~32'h0 << (32 - route_length[i]);
      if (((address ^ route_prefix[i]) & mask) == 0 && route_length[i] > best) begin
        best = route_length[i];
        next_hop = route_next_hop[i];
      end
    end
    return (best >= 0) ? {1'b1, next_hop} : 25'd0;
  endfunction

  // Check key files against routes
  function automatic void check_keys_with_routes(int first, int count, string name);
    logic [24:0] matched;
    int mismatches;
    mismatches = 0;
    for (int i = first; i < first + count && i < pool_size; i++) begin
      matched = match_routes(pool_address[i]);
      if (pool_reference[i] && matched !== pool_expect[i]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s key %08h: key file expects %07h, route list gives %07h", name, pool_address[i],
                         pool_expect[i], matched));
      end
    end
    $display("[%s] %s: %0d keys matched against the route list, %0d differ", test_name, name, count, mismatches);
  endfunction

  // Check key files against the walk
  function automatic void check_keys_with_walk(int first, int count, string name);
    walk_t walk_result;
    int mismatches;
    mismatches = 0;
    for (int i = first; i < first + count && i < pool_size; i++) begin
      walk_result = walk(pool_address[i]);
      if (pool_reference[i] && ({walk_result.hit, walk_result.next_hop} !== pool_expect[i] || walk_result.error)) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s key %08h: key file expects %07h, walk over the rows gives %07h (error %b)", name,
                         pool_address[i], pool_expect[i], {walk_result.hit, walk_result.next_hop},
                         walk_result.error));
      end
    end
    $display("[%s] %s: %0d keys walked over the shadow rows, %0d differ", test_name, name, count, mismatches);
  endfunction

  // Bits the encoder must ignore
  function automatic logic [127:0] spare_bits(int code);
    case (code)
      CODE_NODE: return {64'h0, 7'h7f, 57'h0};
      CODE_NEXT_HOP: return {96'h0, 6'h3f, 26'h0};
      default: return {8'hff, 120'h0};
    endcase
  endfunction

  // Push rows of a rows file
  task automatic push_rows(input int first, input int count, input bit garbage);
    logic [139:0] word;
    logic [127:0] payload;
    int code;
    for (int i = first; i < first + count && i < row_count; i++) begin
      word = row_words[i];
      payload = word[127:0];
      code = code_of(int'(word[139:136]), hash_ways);
      if (garbage && code != CODE_NONE)
        payload = payload | (spare_bits(code) & {4{sequence_word()}});
      push(int'(word[139:136]), int'(word[135:128]), payload, 1'b0);
      if ((i + 1) % 500 == 0)
        $display("[%s] %0d rows pushed", test_name, i + 1);
    end
  endtask

  // Request a core reset
  function automatic void request_core_reset();
    reset_done = 0;
    reset_released = 0;
    reset_request = 1;
  endfunction

  // Hold the core reset until core_reset_rise
  task automatic core_reset_fall();
    reset_pulse_cycles = 0;
    request_core_reset();
    wait (reset_done);
  endtask

  task automatic core_reset_pulse(input int cycles);
    reset_pulse_cycles = cycles;
    request_core_reset();
    wait (reset_released);
  endtask

  task automatic core_reset_rise();
    @(posedge clk_core);
    #(core_period / 4.0);
    core_reset_raise();
  endtask

  task automatic wait_running(input int limit);
    int waited;
    waited = 0;
    while (!running && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!running)
      fail("the replicas did not finish their init");
  endtask

  // Clear the APB register model
  function automatic void clear_apb_model();
    for (int i = 0; i < 4; i++)
      staged_data[i] = '0;
    staged_target = '0;
    irq_enable = '0;
    model_corrected = '0;
    model_uncorrected = '0;
    location_valid = 0;
    location_dropped = 0;
    location_cleared = 1;
    location_pipeline = '0;
    location_target = '0;
    location_row = '0;
    sticky_corrected = 0;
    sticky_uncorrected = 0;
  endfunction

  // Clear the APB side of the model
  // Commands still queued become optional, because the core side may have taken them already.
  function automatic void apb_reset_fall();
    presetn = 1'b0;
    apb_reset_time = $realtime;
    clear_apb_model();
    for (int i = command_head; i < command_tail; i++)
      commands[i % COMMANDS].optional = 1;
  endfunction

  // Release presetn
  // A pulse shorter than half a pclk period has already ended in the APB driver. The pclk monitor times
  // pready against both edges of presetn.
  task automatic apb_reset_release();
    if (presetn === 1'b0) begin
      #(apb_reset_time + apb_reset_length - $realtime);
      presetn = 1'b1;
    end
    apb_edge_time = -1;
  endtask

  // Forget commands that an APB reset may have cleared from the FIFO
  function automatic void drop_optional_commands();
    while (command_head != command_tail && commands[command_head % COMMANDS].optional) begin
      $display("[%s] a command queued at the APB reset was cleared", test_name);
      command_head++;
    end
  endfunction

  // Compare the error registers
  task automatic compare_error_state();
    logic [31:0] location;
    logic [31:0] mask;
    repeat (16) @(negedge pclk);
    apb_edge_time = $realtime;
    expect_register(CORRECTED_COUNT, model_corrected, '1, {check_where, ", corrected count"});
    expect_register(UNCORRECTED_COUNT, model_uncorrected, '1, {check_where, ", uncorrected count"});
    location = {location_valid, location_dropped, 15'b0, location_pipeline, location_target, location_row};
    mask = (location_valid || location_cleared) ? '1 : 32'hc000_0000;
    expect_register(ERR_LOCATION, location, mask, {check_where, ", error location"});
    expect_register(STATUS, {22'b0, sticky_uncorrected, sticky_corrected, 8'b0}, 32'hffff_ff00,
                    {check_where, ", status"});
    if (irq !== ((sticky_corrected && irq_enable[8]) || (sticky_uncorrected && irq_enable[9])))
      fail($sformatf("%s: irq %b with sticky bits %b%b and enable %03h", check_where, irq, sticky_uncorrected,
                     sticky_corrected, irq_enable));
  endtask

  // Run error checks in one process
  initial begin
    check_requested = 0;
    check_served = 0;
    forever begin
      wait (check_served != check_requested);
      compare_error_state();
      check_served++;
    end
  end

  task automatic check_error_state(input string where);
    check_where = where;
    check_requested++;
    wait (check_served == check_requested);
  endtask

  task automatic clear_sticky(input logic [31:0] bits);
    apb_write(STATUS, bits);
    if (bits[8])
      sticky_corrected = 0;
    if (bits[9])
      sticky_uncorrected = 0;
  endtask

  task automatic rearm_location();
    apb_write(ERR_LOCATION, 32'h0);
    location_valid = 0;
    location_dropped = 0;
    location_cleared = 0;
  endtask

  task automatic check_apb_registers(input string where);
    for (int i = 0; i < 4; i++)
      expect_register(CMD_DATA0 + 12'(4 * i), staged_data[i], '1, {where, ", staged data"});
    expect_register(CMD_TARGET, staged_target, '1, {where, ", staged target"});
    expect_register(IRQ_ENABLE, irq_enable, '1, {where, ", irq enable"});
  endtask

  // Reset and wait for init
  // Split the run's test list at its colons
  function automatic void split_tests();
    string part;
    part = "";
    tests.delete();
    foreach (test_name[i]) begin
      if (test_name[i] == ":") begin
        tests.push_back(part);
        part = "";
      end
      else
        part = {part, string'(test_name[i])};
    end
    tests.push_back(part);
  endfunction

  // Empty the table between the tests of one run
  task automatic empty_table();
    $display("[%s] core reset to empty the table", test_name);
    core_reset_pulse(20);
    wait_running(400);
    repeat (4) @(negedge pclk);
  endtask

  task automatic start_up();
    logic [31:0] info;
    $display("[%s] reset", test_name);
    wait_cycles(12);
    monitor_on = 1;
    wait_cycles(30);
    #(0.1);
    presetn = 1'b1;
    wait_cycles(20);
    core_reset_rise();
    apb_read(INFO, info);
    if (info[31:4] !== 28'h0000_080 || info[3:0] < 3 || info[3:0] > 5)
      fail($sformatf("INFO reads %08h, expected 8 pipelines and 3 to 5 hash ways", info));
    else
      lpm_tb_table::hash_ways = int'(info[3:0]);
    wait_running(400);
    repeat (4) @(negedge pclk);
    $display("[%s] init done, %0d hash ways", test_name, lpm_tb_table::hash_ways);
  endtask

  // Load a table image
  task automatic load_table(input string name, input int percent, input bit garbage);
    load_rows(name);
    $display("[%s] loading %s", test_name, name);
    if (percent > 0)
      start_traffic(percent, 20);
    push_rows(0, row_count, garbage);
    wait_commands(2000);
    if (percent > 0)
      stop_traffic();
    $display("[%s] %s loaded", test_name, name);
  endtask

  // Load the basic keys and table, and check the keys against the walk
  task automatic load_basic(input int percent);
    clear_pool();
    load_keys("basic");
    load_table("basic", percent, 1'b0);
    check_keys_with_walk(0, pool_size, "basic");
  endtask

  // Reload the basic table in traffic, then look up every key
  task automatic reload_basic();
    load_table("basic", 100, 1'b0);
    check_keys_with_walk(0, pool_size, "basic");
    use_reference = 1;
    spread_pool();
    run_traffic(pool_size, 100, 0);
  endtask

  // Find a key by its walk
  function automatic int find_key(bit both_levels, bit group_needed, bit hit_needed, bit group_zero);
    walk_t walk_result;
    for (int i = 0; i < pool_size; i++) begin
      walk_result = walk(pool_address[i]);
      if (both_levels && !(walk_result.used[2] && walk_result.used[5]))
        continue;
      if (group_needed && walk_result.group == 0)
        continue;
      if (group_zero && walk_result.group != 0)
        continue;
      if (hit_needed && !(walk_result.hit && walk_result.final_index != 0))
        continue;
      return i;
    end
    return -1;
  endfunction

  // Rewrite a row through the bypass
  task automatic write_raw(input int target, input int row, input logic [127:0] flips);
    logic error;
    push_command(target, row, flips, 1'b1, error, 0, 1'b1);
    if (error !== 1'b0)
      fail($sformatf("pslverr on a raw push to target %0d row %0d", target, row));
    wait_commands(200);
  endtask

  task automatic restore_row(input int target, input int row, input logic [119:0] clean);
    push(target, row, {8'h0, clean}, 1'b0);
    wait_commands(200);
  endtask


  // Node row with every ignored bit set
  // Bits [56:50], and [49:48] of the front trie, carry no field but are still covered by the code.
  function automatic logic [127:0] comb_node(logic [15:0] child, logic [15:0] leaf, logic [7:0] child_base,
                                             logic [9:0] leaf_base, bit back);
    logic [56:0] bits;
    bits = {7'h7f, back ? leaf_base : {2'b11, leaf_base[7:0]}, child_base, leaf, child};
    return 128'(bits);
  endfunction

  // Child bases and deep nibbles of the comb tables
  // The back root's base runs past row 127, so its level 1 rows wrap to row 0.
  function automatic logic [7:0] comb_base(bit back, int level);
    logic [7:0] front_bases [3];
    logic [7:0] back_bases [3];
    front_bases = '{8'h40, 8'hc0, 8'hf0};
    back_bases = '{8'h78, 8'h10, 8'he0};
    return back ? back_bases[level] : front_bases[level];
  endfunction

  function automatic logic [3:0] comb_deep(bit back, int level);
    return back ? ((level == 1) ? 4'h5 : 4'h9) : ((level == 1) ? 4'ha : 4'h3);
  endfunction

  // Leaf bitmaps of the comb's roots and deep nodes
  // The front root starts a run at every slot but 0, so each slot's at-or-below count gives its own index, and
  // the back root and the deep nodes mix starts with slots that take the carried index.
  function automatic logic [15:0] comb_leaf(bit back, int level);
    logic [15:0] front_leaves [3];
    logic [15:0] back_leaves [3];
    front_leaves = '{16'hfffe, 16'h9264, 16'h4b1a};
    back_leaves = '{16'hb5de, 16'h2c93, 16'h8d26};
    return back ? back_leaves[level] : front_leaves[level];
  endfunction

  // Push one comb trie
  // Each level has one node with all 16 child bits set, so every nibble takes its own child row. Slot 0 carries
  // its parent's run, the other rows of levels 1 and 2 carry it for nibbles 0 to 7, and level 3 rows set child
  // bits that the walk must ignore.
  task automatic push_comb(input bit back, inout int index);
    int root_target;
    int level_target;
    logic [7:0] row;
    logic [127:0] word;
    root_target = back ? TARGET_BACK_ROOT : TARGET_FRONT_ROOT;
    push(root_target, 0, comb_node(16'hffff, comb_leaf(back, 0), comb_base(back, 0), 10'(index), back), 1'b0);
    index += $countones(comb_leaf(back, 0));
    for (int level = 1; level <= 3; level++) begin
      level_target = (back ? 5 : 2) + level - 1;
      for (int n = 0; n < 16; n++) begin
        row = comb_base(back, level - 1) + 8'(n);
        if (level < 3 && n == comb_deep(back, level)) begin
          word = comb_node(16'hffff, comb_leaf(back, level), comb_base(back, level), 10'(index), back);
          index += $countones(comb_leaf(back, level));
        end
        else if (n == 0)
          word = comb_node((level == 3) ? 16'hffff : 16'h0, 16'h0, 8'h5a, 10'h0, back);
        else if (level < 3) begin
          word = comb_node(16'h0, 16'h0100, 8'ha5, 10'(index), back);
          index += 1;
        end
        else begin
          word = comb_node(16'hffff, 16'h0101, 8'h5a, 10'(index), back);
          index += 2;
        end
        push(level_target, int'(row), word, 1'b0);
      end
    end
  endtask

  // Key halves that reach every slot of the comb
  function automatic void comb_halves(bit back, ref logic [15:0] halves [$]);
    logic [3:0] deep1;
    logic [3:0] deep2;
    logic [15:0] draw;
    deep1 = comb_deep(back, 1);
    deep2 = comb_deep(back, 2);
    for (int n0 = 0; n0 < 16; n0++) begin
      draw = 16'(sequence_word());
      if (n0 != deep1) begin
        halves.push_back({4'(n0), 1'b0, draw[10:0]});
        halves.push_back({4'(n0), 1'b1, draw[10:0]});
        continue;
      end
      for (int n1 = 0; n1 < 16; n1++) begin
        draw = 16'(sequence_word());
        if (n1 != deep2) begin
          halves.push_back({deep1, 4'(n1), 1'b0, draw[6:0]});
          halves.push_back({deep1, 4'(n1), 1'b1, draw[6:0]});
          continue;
        end
        for (int n2 = 0; n2 < 16; n2++) begin
          draw = 16'(sequence_word());
          halves.push_back({deep1, deep2, 4'(n2), 1'b0, draw[2:0]});
          halves.push_back({deep1, deep2, 4'(n2), 1'b1, draw[2:0]});
        end
      end
    end
  endfunction

  // Load the comb tables with a hash entry for every back group
  task automatic load_comb_table();
    logic [15:0] front_halves [$];
    logic [15:0] back_halves [$];
    logic [15:0] front_key;
    logic [31:0] address;
    int front_last;
    int index;
    int next_hop_index;
    int placed;
    int distinct;
    bit group_seen [1024];
    bit result_seen [logic [24:0]];
    walk_t walk_result;
    logic [7:0] row;
    logic [39:0] entry;

    // Push both tries through the encoder
    $display("[%s] loading the comb tables", test_name);
    index = 1;
    push_comb(1'b0, index);
    front_last = index - 1;
    index = 10'h1d9;
    push_comb(1'b1, index);
    wait_commands(2000);

    // Build the key pool
    comb_halves(1'b0, front_halves);
    comb_halves(1'b1, back_halves);
    front_key = front_halves[1];
    clear_pool();
    foreach (front_halves[i])
      add_pool({front_halves[i], back_halves[i % back_halves.size()]}, 0, '0);
    foreach (back_halves[i]) begin
      add_pool({front_key, back_halves[i]}, 0, '0);
      add_pool({front_halves[(7 * i + 3) % front_halves.size()], back_halves[i]}, 0, '0);
    end

    // Place one entry for each group of the front key
    // The entries go round every way and entry, and the groups lie on both sides of 512.
    for (int way = 0; way < 5; way++)
      for (int r = 0; r < 256; r++) begin
        built_hash[way][r] = '0;
        built_touched[way][r] = 0;
      end
    foreach (group_seen[g])
      group_seen[g] = 0;
    next_hop_index = front_last + 1;
    foreach (back_halves[i]) begin
      walk_result = walk({front_key, back_halves[i]});
      if (walk_result.group == 0 || group_seen[walk_result.group])
        continue;
      group_seen[walk_result.group] = 1;
      entry = {1'b0, 8'(next_hop_index), 5'(1 + walk_result.group % 16), walk_result.group, front_key};
      placed = 0;
      for (int w = 0; w < hash_ways && !placed; w++) begin
        int way;
        way = (next_hop_index + w) % hash_ways;
        row = hash_row(way, front_key, walk_result.group);
        for (int s = 0; s < 3 && !placed; s++) begin
          int slot;
          slot = (next_hop_index / hash_ways + s) % 3;
          if (built_hash[way][row][40 * slot + 26 +: 5] == 0) begin
            built_hash[way][row][40 * slot +: 40] = entry;
            built_touched[way][row] = 1;
            placed = 1;
          end
        end
      end
      if (!placed)
        fail($sformatf("no hash slot for group %03h", walk_result.group));
      next_hop_index++;
    end

    // Push next hops and hash rows
    for (int i = 1; i < next_hop_index; i++)
      push(TARGET_NEXT_HOP, i, 128'({1'b0, 1'b1, 8'(i), 8'(~i), 8'(i * 3)}), 1'b0);
    for (int way = 0; way < hash_ways; way++)
      for (int r = 0; r < 256; r++)
        if (built_touched[way][r])
          push(TARGET_HASH + way, r, {8'h0, built_hash[way][r]}, 1'b0);
    wait_commands(2000);

    // Count the different results that the keys should give
    distinct = 0;
    for (int i = 0; i < pool_size; i++) begin
      walk_result = walk(pool_address[i]);
      if (!result_seen.exists({walk_result.hit, walk_result.next_hop})) begin
        result_seen[{walk_result.hit, walk_result.next_hop}] = 1;
        distinct++;
      end
    end
    $display("[%s] comb tables: %0d front and %0d back indices, %0d keys with %0d different results", test_name,
             front_last, next_hop_index - 1 - front_last, pool_size, distinct);
  endtask


  // Find a key that reads a row of one memory, with every row it reads clean
  function automatic int find_key_using(int target);
    walk_t walk_result;
    for (int i = 0; i < pool_size; i++) begin
      walk_result = walk(pool_address[i]);
      if (walk_result.used[target] && walk_result.corrected == 0 && walk_result.uncorrected == 0)
        return i;
    end
    return -1;
  endfunction

  function automatic int find_key_using_both(int first, int second);
    walk_t walk_result;
    for (int i = 0; i < pool_size; i++) begin
      walk_result = walk(pool_address[i]);
      if (walk_result.used[first] && walk_result.used[second] && walk_result.corrected == 0
          && walk_result.uncorrected == 0)
        return i;
    end
    return -1;
  endfunction

  // Look up a key with a group, then its front half with group 0
  task automatic check_stale_group_zero(input logic [31:0] address, input logic [31:0] zero_address);
    logic [31:0] follower;
    walk_t walk_result;
    walk_t follower_walk;
    logic [119:0] clean [5];
    logic [7:0] row;
    int index;
    follower = {address[31:16], zero_address[15:0]};
    walk_result = walk(address);
    follower_walk = walk(follower);
    if (walk_result.group == 0 || follower_walk.group != 0) begin
      fail($sformatf("keys %08h and %08h do not give a group and group 0", address, follower));
      return;
    end

    // Pick a next-hop row that would change the follower's result
    index = -1;
    for (int i = 1; i < 256 && index < 0; i++)
      if (lpm_tb_table::data[TARGET_NEXT_HOP][i][24]
          && {1'b1, lpm_tb_table::data[TARGET_NEXT_HOP][i][23:0]} != {follower_walk.hit, follower_walk.next_hop})
        index = i;

    if (index < 0) begin
      fail("no next-hop row for the group 0 check");
      return;
    end

    // Fill every entry of the rows that the first key reads
    // An entry with group 0 must not hit in any way or entry, so all fifteen hold one.
    for (int way = 0; way < hash_ways; way++) begin
      row = walk_result.rows[TARGET_HASH + way];
      clean[way] = lpm_tb_table::data[TARGET_HASH + way][row];
      push(TARGET_HASH + way, row, {8'h0, {3{1'b0, 8'(index), 5'd3, 10'd0, address[31:16]}}}, 1'b0);
    end
    wait_commands(400);
    $display("[%s] group 0 entries in every way, read by %08h and then compared for %08h", test_name, address,
             follower);
    lookup(8'hff, address);
    lookup(8'hff, follower);
    for (int way = 0; way < hash_ways; way++)
      restore_row(TARGET_HASH + way, walk_result.rows[TARGET_HASH + way], clean[way]);
  endtask

  // Flag two uncorrectable rows, read by two keys, in the same cycle
  // The key of the later stage goes first, so both flags fall in one cycle and the lower memory must be
  // reported, with the other dropped. Each pipeline runs alone, because the location keeps the lowest pipeline.
  task automatic locate_pair(input int low, input int high);
    walk_t low_walk;
    walk_t high_walk;
    walk_t filler_walk;
    int low_index;
    int high_index;
    int filler_index;
    int gap;
    logic [31:0] sequence_keys [$];
    logic [31:0] saved_pool [$];
    low_index = find_key_using(low);
    high_index = -1;
    if (low_index >= 0) begin
      low_walk = walk(pool_address[low_index]);
      for (int i = 0; i < pool_size && high_index < 0; i++) begin
        high_walk = walk(pool_address[i]);
        if (high_walk.used[high] && high_walk.corrected == 0 && high_walk.uncorrected == 0
            && !(high_walk.used[low] && high_walk.rows[low] == low_walk.rows[low])
            && !(low_walk.used[high] && low_walk.rows[high] == high_walk.rows[high]))
          high_index = i;
      end
    end
    if (low_index < 0 || high_index < 0) begin
      fail($sformatf("no two basic keys read memories %0d and %0d apart", low, high));
      return;
    end
    write_raw(low, low_walk.rows[low], check_flips(low));
    write_raw(high, high_walk.rows[high], check_flips(high));

    // Fill the gap with a key that meets no error
    filler_index = -1;
    for (int i = 0; i < pool_size && filler_index < 0; i++) begin
      filler_walk = walk(pool_address[i]);
      if (filler_walk.corrected == 0 && filler_walk.uncorrected == 0)
        filler_index = i;
    end
    if (filler_index < 0) begin
      fail("no basic key meets no error");
      return;
    end
    gap = MEMORY_STAGE[high] - MEMORY_STAGE[low];
    sequence_keys.push_back(pool_address[gap >= 0 ? high_index : low_index]);
    for (int i = 1; i < ((gap >= 0) ? gap : -gap); i++)
      sequence_keys.push_back(pool_address[filler_index]);
    if (gap != 0)
      sequence_keys.push_back(pool_address[gap >= 0 ? low_index : high_index]);
    $display("[%s] memory %0d row %0d and memory %0d row %0d uncorrectable in one cycle, keys %0d cycles apart",
             test_name, low, low_walk.rows[low], high, high_walk.rows[high], gap);

    for (int i = 0; i < pool_size; i++)
      saved_pool.push_back(pool_address[i]);
    clear_pool();
    foreach (sequence_keys[i])
      add_pool(sequence_keys[i], 0, '0);
    use_reference = 0;
    traffic_percent = 100;
    random_percent = 0;
    for (int p = 0; p < PIPELINES; p++) begin
      pool_position[p] = 0;
      traffic_pipes = 8'h01 << p;
      traffic_on = 1;
      wait_cycles(sequence_keys.size() + 1);
      traffic_on = 0;
      drain_results();
      check_location($sformatf("memories %0d and %0d uncorrectable in one cycle on pipeline %0d", low, high, p));
    end
    clear_pool();
    foreach (saved_pool[i])
      add_pool(saved_pool[i], 0, '0);
    write_raw(low, low_walk.rows[low], '0);
    write_raw(high, high_walk.rows[high], '0);
  endtask

  // Two flipped check bits, which no code can correct
  function automatic logic [127:0] check_flips(int target);
    case (code_of(target, hash_ways))
      CODE_NODE: return 128'h3 << 57;
      CODE_NEXT_HOP: return 128'h3 << 26;
      default: return 128'h3 << 120;
    endcase
  endfunction

  // Compare the error location, then rearm it
  task automatic check_location(input string what);
    logic [31:0] location;
    logic [31:0] mask;
    repeat (10) @(negedge pclk);
    apb_edge_time = $realtime;
    location = {location_valid, location_dropped, 15'b0, location_pipeline, location_target, location_row};
    mask = (location_valid || location_cleared) ? '1 : 32'hc000_0000;
    expect_register(ERR_LOCATION, location, mask, what);
    rearm_location();
    repeat (10) @(negedge pclk);
  endtask

  // Look one key up on each pipeline in turn and check the location each time
  task automatic locate_on_every_pipeline(input logic [31:0] address, input string what);
    for (int p = 0; p < PIPELINES; p++) begin
      lookup(8'h01 << p, address);
      check_location($sformatf("%s on pipeline %0d", what, p));
    end
  endtask

  // Tests

  task automatic test_workload();
    int window;
    clear_pool();
    load_keys("large");
    load_routes("large");
    check_keys_with_routes(0, pool_size, "large");
    load_table("large", 0, 1'b0);
    check_keys_with_walk(0, pool_size, "large");
    use_reference = 1;
    spread_pool();
    $display("[%s] every pipeline looks up all %0d keys", test_name, pool_size);
    run_traffic(pool_size, 100, 0);

    // Measure the steady window
    window = 2000;
    start_traffic(100, 0);
    wait_cycles(LATENCY + 2);
    window_first = cycle + 1;
    window_last = cycle + window;
    $display("FIGURE steady_start_ns %0.0f", $realtime);
    wait_cycles(window);
    $display("FIGURE steady_end_ns %0.0f", $realtime);
    stop_traffic();
    if (window_results != PIPELINES * window)
      fail($sformatf("%0d results in a %0d-cycle window, expected %0d", window_results, window,
                     PIPELINES * window));
    check_error_state("after the workload");
  endtask

  task automatic test_updates();
    int keys_a;
    bit garbage;
    garbage = seed != 1;
    clear_pool();
    load_keys("update_a");
    keys_a = pool_size;
    load_keys("update_b");
    load_routes("update_a");
    check_keys_with_routes(0, keys_a, "update_a");
    load_routes("update_b");
    check_keys_with_routes(keys_a, pool_size - keys_a, "update_b");

    // Load table A under traffic
    use_reference = 0;
    load_table("update_a", (seed == 1) ? 50 : 80, garbage);
    check_keys_with_walk(0, keys_a, "update_a");
    for (int i = keys_a; i < pool_size; i++)
      pool_reference[i] = 0;
    use_reference = 1;
    spread_pool();
    run_traffic(pool_size, 100, 0);

    // Update to table B in full traffic
    load_rows("update");
    use_reference = 0;
    start_traffic((seed == 1) ? 100 : 90, (seed == 1) ? 0 : 10);
    push_rows(0, row_count / 2, garbage);
    for (int target = 9 + hash_ways; target < 16; target++)
      push(target, int'(sequence_word() % 256), {sequence_word(), sequence_word(), sequence_word(), sequence_word()},
           target[0]);
    push_rows(row_count / 2, row_count - row_count / 2, garbage);
    wait_commands(2000);
    stop_traffic();
    $display("[%s] update applied", test_name);

    // Check table B
    clear_pool();
    load_keys("update_b");
    check_keys_with_walk(0, pool_size, "update_b");
    use_reference = 1;
    spread_pool();
    run_traffic(pool_size, 100, 0);
    check_error_state("after the update");
  endtask

  task automatic test_empty();
    clear_pool();
    load_keys("basic");
    for (int i = 0; i < pool_size; i++)
      pool_reference[i] = 0;
    apb_write(IRQ_ENABLE, 32'h300);
    irq_must_stay_low = 1;
    expect_register(STATUS, 32'h9, '1, "status after init");
    $display("[%s] lookups on the empty table", test_name);
    spread_pool();
    run_traffic(1500, 100, 50);
    check_error_state("empty table");
    expect_register(STATUS, 32'h9, '1, "status after the lookups");
  endtask

  // Build a pool with route edges
  task automatic route_pool(input string name);
    int base;
    logic [31:0] mask;
    logic [31:0] last;
    logic [31:0] near [5];
    clear_pool();
    load_keys(name);
    load_routes(name);
    check_keys_with_routes(0, pool_size, name);
    base = pool_size;
    for (int r = 0; r < route_count; r++) begin
      mask = (route_length[r] == 0) ? 32'h0 : ~32'h0 << (32 - route_length[r]);
      last = route_prefix[r] | ~mask;
      near = '{route_prefix[r], last, route_prefix[r] - 1, last + 1, route_prefix[r] ^ 32'h0000_0005};
      foreach (near[i])
        add_pool(near[i], 1, match_routes(near[i]));
    end
    $display("[%s] %0d keys at route edges", test_name, pool_size - base);
  endtask

  task automatic test_routes();
    int lengths [5];
    bit found [5];
    lengths = '{0, 16, 17, 24, 32};
    found = '{0, 0, 0, 0, 0};

    // Run both basic sets
    for (int set = 0; set < 2; set++) begin
      string name;
      name = (set == 0) ? "basic" : "basic_default";
      if (set == 1) begin
        $display("[%s] core reset before the next set", test_name);
        core_reset_pulse(20);
        wait_running(400);
      end
      route_pool(name);
      foreach (lengths[i])
        for (int r = 0; r < route_count; r++)
          if (route_length[r] == lengths[i])
            found[i] = 1;
      load_table(name, 0, 1'b0);
      check_keys_with_walk(0, pool_size, name);
      use_reference = 1;
      spread_pool();
      run_traffic(pool_size, 100, 0);
      check_error_state({name, " table"});
    end
    foreach (lengths[i])
      if (!found[i])
        fail($sformatf("no /%0d route in the basic sets", lengths[i]));

    // Run every slot of a full comb on every pipeline
    // Its node rows set the bits that no field uses, which must change no result and raise no error.
    $display("[%s] core reset before the comb tables", test_name);
    core_reset_pulse(20);
    wait_running(400);
    load_comb_table();
    spread_pool();
    run_traffic(pool_size, 100, 0);
    check_error_state("comb tables");
  endtask

  task automatic test_core_reset();
    logic error;
    logic [127:0] payload;
    load_basic(50);
    apb_write(IRQ_ENABLE, 32'h100);
    apb_write(CMD_DATA0 + 12'h8, 32'h1357_9bdf);
    irq_must_stay_low = 1;
    use_reference = 0;
    spread_pool();
    start_traffic(100, 10);
    wait_cycles(100);

    // Queue a command, then pulse the reset before the core side can see it
    $display("[%s] 3-cycle core reset with a command queued", test_name);
    payload = 128'h0100_0000 | 128'(sequence_word() & 32'hff_ffff);
    reset_pulse_cycles = 3;
    push_command(TARGET_NEXT_HOP, 255, payload, 1'b0, error, 1);
    if (error !== 1'b0)
      fail("pslverr on the push before the core reset");
    wait (reset_released);

    // Push again right after the reset
    // The push may be refused, or applied after init.
    push_command(TARGET_NEXT_HOP, 255, payload, 1'b0, error);
    $display("[%s] push right after the core reset: pslverr %b", test_name, error);
    expect_register(STATUS, 32'h0, 32'h1, "init_done during init");
    wait_running(400);
    wait_cycles(300);
    stop_traffic();
    wait_commands(200);
    check_apb_registers("after the core reset");
    check_error_state("after the core reset");
    expect_register(STATUS, 32'h9, '1, "status after the core reset");

    reload_basic();
    check_error_state("after the reload");

    // Pulse the core reset between two clock edges in traffic
    // The pulse holds no rising edge, so only the asynchronous resets of the synchronizers see it.
    $display("[%s] core reset pulse of a fifth of a clock period", test_name);
    use_reference = 0;
    start_traffic(100, 10);
    wait_cycles(50);
    reset_pulse_short = 1;
    core_reset_pulse(0);
    reset_pulse_short = 0;
    wait_running(400);
    wait_cycles(50);
    stop_traffic();
    expect_register(STATUS, 32'h9, '1, "status after the short core reset");
    check_error_state("after the short core reset");
  endtask

  task automatic test_apb_reset();
    int key_index;
    walk_t walk_result;
    logic [31:0] address;
    int hop_row;
    int kept;
    logic [119:0] clean;
    logic error;
    load_basic(0);

    // Corrupt one next-hop row
    key_index = find_key(0, 0, 1, 0);
    if (key_index < 0) begin
      fail("no basic key hits a next-hop row");
      return;
    end
    address = pool_address[key_index];
    walk_result = walk(address);
    hop_row = walk_result.final_index;
    clean = lpm_tb_table::data[TARGET_NEXT_HOP][hop_row];
    write_raw(TARGET_NEXT_HOP, hop_row, 128'h1 << 7);
    kept = 0;
    for (int i = 0; i < pool_size; i++) begin
      walk_result = walk(pool_address[i]);
      if (walk_result.corrected == 0 && walk_result.uncorrected == 0) begin
        pool_address[kept] = pool_address[i];
        pool_reference[kept] = pool_reference[i];
        pool_expect[kept] = pool_expect[i];
        kept++;
      end
    end
    pool_size = kept;
    apb_write(IRQ_ENABLE, 32'h300);
    lookup(8'h08, address);
    check_error_state("before the APB reset");

    // Queue a command and pulse presetn for one pclk cycle in full traffic
    use_reference = 1;
    spread_pool();
    start_traffic(100, 10);
    wait_cycles(50);
    apb_reset_length = (seed == 1) ? PCLK_PERIOD : 3.0;
    $display("[%s] %0.0f ns APB reset with a command queued", test_name, apb_reset_length);
    push_command(TARGET_NEXT_HOP, hop_row, {8'h0, clean}, 1'b0, error, 2);
    apb_reset_release();

    // Access right after the reset
    expect_register(CMD_TARGET, 32'h0, '1, "staged target right after the APB reset");
    check_apb_registers("after the APB reset");
    repeat (4) @(negedge pclk);
    apb_edge_time = $realtime;
    expect_register(STATUS, 32'h9, '1, "status after the APB reset");
    check_error_state("after the APB reset");
    wait_cycles(100);
    drop_optional_commands();

    // Push new commands
    use_reference = 0;
    write_raw(TARGET_NEXT_HOP, hop_row, 128'h1 << 7);
    load_rows("basic");
    push_rows(0, (row_count < 24) ? row_count : 24, 1'b0);
    wait_commands(500);
    stop_traffic();
    lookup(8'h40, address);
    apb_write(IRQ_ENABLE, 32'h100);
    check_error_state("after a corrected error following the APB reset");
    restore_row(TARGET_NEXT_HOP, hop_row, clean);
    clear_sticky(32'h300);
    check_error_state("after clearing the sticky bits");
  endtask

  task automatic test_ecc();
    int key_index;
    int zero_index;
    int way;
    int last_way;
    logic [31:0] address;
    walk_t walk_result;
    logic [119:0] clean [16];
    int rows [16];
    int hop_row;
    int unread_row;
    logic [119:0] unread_clean;
    load_basic(0);
    key_index = find_key(1, 1, 1, 0);
    if (key_index < 0) begin
      fail("no basic key walks both level 1 rows into a hash group and a next hop");
      return;
    end
    address = pool_address[key_index];
    walk_result = walk(address);
    for (int m = 0; m < 16; m++) begin
      rows[m] = walk_result.rows[m];
      clean[m] = lpm_tb_table::data[m][rows[m]];
    end
    hop_row = walk_result.final_index;
    $display("[%s] key %08h: level 1 rows %0d and %0d, group %0d, next-hop row %0d", test_name, address, rows[2],
             rows[5], walk_result.group, hop_row);
    apb_write(IRQ_ENABLE, 32'h300);

    // Write clean rows through the bypass
    $display("[%s] rows with the bench's check bits", test_name);
    for (int m = 0; m < 9 + hash_ways; m++)
      if (walk_result.used[m])
        write_raw(m, rows[m], '0);
    lookup(8'hff, address);
    check_error_state("clean rows through the encoder bypass");

    // Flip every single bit
    $display("[%s] single-bit errors", test_name);
    for (int b = 0; b < 64; b++) begin
      write_raw(TARGET_FRONT_ROOT, 0, 128'h1 << b);
      lookup(8'h01 << (b % 8), address);
    end
    write_raw(TARGET_FRONT_ROOT, 0, '0);
    for (int b = 0; b < 32; b++) begin
      write_raw(TARGET_NEXT_HOP, hop_row, 128'h1 << b);
      lookup(8'h01 << (b % 8), address);
    end
    write_raw(TARGET_NEXT_HOP, hop_row, '0);
    last_way = 0;
    for (int b = 0; b < 128; b++) begin
      way = b * hash_ways / 128;
      if (way != last_way)
        write_raw(TARGET_HASH + last_way, rows[TARGET_HASH + last_way], '0);
      last_way = way;
      write_raw(TARGET_HASH + way, rows[TARGET_HASH + way], 128'h1 << b);
      lookup(8'h01 << (b % 8), address);
    end
    write_raw(TARGET_HASH + last_way, rows[TARGET_HASH + last_way], '0);
    check_error_state("single-bit errors");
    apb_write(IRQ_ENABLE, 32'h200);
    check_error_state("corrected irq disabled");
    apb_write(IRQ_ENABLE, 32'h300);
    clear_sticky(32'h100);
    check_error_state("corrected sticky bit cleared");

    // Read one uncorrectable row
    $display("[%s] uncorrectable errors", test_name);
    write_raw(5, rows[5], 128'h3 << 57);
    lookup(8'h20, address);
    check_error_state("back level 1 uncorrectable on pipeline 5");
    rearm_location();
    check_error_state("location rearmed");

    // Add a corrected error in the same cycle
    write_raw(2, rows[2], 128'h1 << 20);
    lookup(8'hff, address);
    check_error_state("front level 1 corrected and back level 1 uncorrectable on every pipeline");
    rearm_location();
    locate_on_every_pipeline(address, "front level 1 corrected and back level 1 uncorrectable");
    write_raw(2, rows[2], '0);
    write_raw(5, rows[5], '0);

    // Corrupt two hash ways
    rearm_location();
    write_raw(TARGET_HASH + 1, rows[TARGET_HASH + 1], 128'h3 << 120);
    write_raw(TARGET_HASH + hash_ways - 1, rows[TARGET_HASH + hash_ways - 1], 128'h5 << 30);
    lookup(8'h04, address);
    check_error_state("two hash ways uncorrectable on pipeline 2");
    restore_row(TARGET_HASH + 1, rows[TARGET_HASH + 1], clean[TARGET_HASH + 1]);
    restore_row(TARGET_HASH + hash_ways - 1, rows[TARGET_HASH + hash_ways - 1], clean[TARGET_HASH + hash_ways - 1]);

    // Corrupt the root and a next-hop row
    // The root is read first, so it is reported and the next-hop row is dropped.
    rearm_location();
    write_raw(TARGET_BACK_ROOT, 0, 128'h3 << 60);
    write_raw(TARGET_NEXT_HOP, hop_row, 128'h3 << 26);
    lookup(8'h80, address);
    check_error_state("back root and next-hop row uncorrectable on pipeline 7");
    write_raw(TARGET_BACK_ROOT, 0, '0);
    write_raw(TARGET_NEXT_HOP, hop_row, '0);

    // Corrupt a row that is not read
    zero_index = find_key(0, 0, 0, 1);
    if (zero_index < 0)
      fail("no basic key ends in group 0");
    else begin
      logic [31:0] zero_address;
      zero_address = pool_address[zero_index];
      unread_row = hash_row(0, zero_address[31:16], 10'd0);
      $display("[%s] key %08h has group 0, so its way 0 row %0d is not read", test_name, zero_address, unread_row);
      unread_clean = lpm_tb_table::data[TARGET_HASH][unread_row];
      write_raw(TARGET_HASH, unread_row, 128'h3 << 4);
      lookup(8'hff, zero_address);
      check_error_state("uncorrectable row in a way that group 0 does not read");
      restore_row(TARGET_HASH, unread_row, unread_clean);
    end

    // Leave a group 0 entry with the key's front half in a row that the key reads
    // The ways keep their last row while a group 0 lookup skips the read, so the entry reaches the compare.
    if (zero_index >= 0)
      check_stale_group_zero(address, pool_address[zero_index]);

    // Restore every row and run the basic keys
    for (int m = 0; m < 9 + hash_ways; m++)
      if (walk_result.used[m])
        restore_row(m, rows[m], clean[m]);
    clear_sticky(32'h300);
    use_reference = 1;
    spread_pool();
    run_traffic(pool_size, 100, 0);
    rearm_location();
    check_error_state("after the rows were restored");

    // Report each uncorrectable memory alone
    $display("[%s] uncorrectable rows one memory at a time, on every pipeline", test_name);
    for (int m = 0; m < 9 + hash_ways; m++) begin
      int index;
      logic [31:0] single_address;
      walk_t single_walk;
      index = find_key_using(m);
      if (index < 0) begin
        fail($sformatf("no basic key reads memory %0d", m));
        continue;
      end
      single_address = pool_address[index];
      single_walk = walk(single_address);
      write_raw(m, single_walk.rows[m], check_flips(m));
      locate_on_every_pipeline(single_address, $sformatf("memory %0d row %0d uncorrectable", m,
                                                         single_walk.rows[m]));
      write_raw(m, single_walk.rows[m], '0);
    end

    // Report front level 3 over back level 3, read in the same cycle
    $display("[%s] front and back level 3 uncorrectable in one lookup", test_name);
    begin
      int index;
      walk_t both_walk;
      index = find_key_using_both(4, 7);
      if (index < 0)
        fail("no basic key reads level 3 of both tries");
      else begin
        both_walk = walk(pool_address[index]);
        write_raw(4, both_walk.rows[4], check_flips(4));
        write_raw(7, both_walk.rows[7], check_flips(7));
        locate_on_every_pipeline(pool_address[index], "front and back level 3 uncorrectable");
        write_raw(4, both_walk.rows[4], '0);
        write_raw(7, both_walk.rows[7], '0);
      end
    end

    // Report the lowest of several hash ways in one cycle
    $display("[%s] several uncorrectable hash ways in one cycle", test_name);
    begin
      int way_sets [5];
      int all_ways;
      all_ways = (1 << hash_ways) - 1;
      way_sets = '{all_ways, all_ways & ~1, all_ways & ~3, all_ways & 'b10101, all_ways & 'b01110};
      foreach (way_sets[i]) begin
        for (int w = 0; w < hash_ways; w++)
          if (way_sets[i][w])
            write_raw(TARGET_HASH + w, rows[TARGET_HASH + w], check_flips(TARGET_HASH + w));
        locate_on_every_pipeline(address, $sformatf("hash ways %b uncorrectable", way_sets[i][4:0]));
        for (int w = 0; w < hash_ways; w++)
          if (way_sets[i][w])
            write_raw(TARGET_HASH + w, rows[TARGET_HASH + w], '0);
      end

      // Put a corrected way below an uncorrectable one
      write_raw(TARGET_HASH, rows[TARGET_HASH], 128'h1 << 9);
      write_raw(TARGET_HASH + 2, rows[TARGET_HASH + 2], check_flips(TARGET_HASH));
      write_raw(TARGET_HASH + 3, rows[TARGET_HASH + 3], 128'h1 << 122);
      locate_on_every_pipeline(address, "hash way 0 and 3 corrected, way 2 uncorrectable");
      for (int w = 0; w < 4; w++)
        write_raw(TARGET_HASH + w, rows[TARGET_HASH + w], '0);
    end

    // Report front level 3 under a hash way and the next-hop table flagged in the same cycle by earlier keys
    $display("[%s] uncorrectable rows of two keys flagged in one cycle", test_name);
    locate_pair(4, TARGET_HASH + hash_ways - 1);
    locate_pair(4, TARGET_NEXT_HOP);
    clear_sticky(32'h300);
    check_error_state("after the location checks");
  endtask

  task automatic test_fifo();
    logic error;
    int tries;
    clear_pool();
    load_keys("basic");
    load_table("basic", 0, 1'b0);
    use_reference = 0;
    apb_write(IRQ_ENABLE, 32'h300);

    // Push during the core reset
    $display("[%s] pushes during the core reset", test_name);
    core_reset_fall();
    repeat (4) @(negedge pclk);
    apb_edge_time = $realtime;
    expect_register(STATUS, 32'h2, 32'h3, "status during the core reset");
    push_command(TARGET_NEXT_HOP, 3, 128'h0100_0003, 1'b0, error);
    if (error !== 1'b1)
      fail("push during the core reset was not refused with pslverr");

    // Stage a raw root row
    // Each command of the fill then changes one word, which keeps the fill inside the init window.
    push_command(TARGET_FRONT_ROOT, 0, 128'h0, 1'b1, error);
    if (error !== 1'b1)
      fail("second push during the core reset was not refused with pslverr");
    spread_pool();
    start_traffic(100, 30);
    core_reset_rise();

    // Fill the FIFO while the replicas initialize, so the fifth push finds it full
    $display("[%s] filling the FIFO during init", test_name);
    tries = 0;
    error = 1'b1;
    while (error !== 1'b0 && tries < 6) begin
      push_command(TARGET_FRONT_ROOT, 0, 128'h0, 1'b1, error);
      tries++;
    end
    if (error !== 1'b0)
      fail("pushes still refused 6 transfers after the core reset ended");
    push(TARGET_FRONT_ROOT, 0, 128'h1 << 3, 1'b1);
    push(TARGET_FRONT_ROOT, 0, 128'h3 << 3, 1'b1);
    push(TARGET_FRONT_ROOT, 0, 128'h0, 1'b1);
    push_command(TARGET_FRONT_ROOT, 0, 128'h3 << 20, 1'b1, error);
    if (error !== 1'b1)
      fail("push to a full FIFO was not refused with pslverr");
    $display("[%s] fifth push refused %0d cycles after the core reset ended", test_name, cycle - release_cycle);
    expect_register(STATUS, 32'h4, 32'hf, "status with the FIFO full during init");
    wait_running(400);
    wait_commands(400);
    wait_cycles(40);
    stop_traffic();
    expect_register(STATUS, 32'h9, 32'hf, "status after the FIFO drained");
    check_error_state("after the FIFO drained");

    reload_basic();
    clear_sticky(32'h300);
    rearm_location();
    check_error_state("after the reload");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] info;
    logic error;
    logic [31:0] patterns [4];
    logic [11:0] mapped [12];
    logic [11:0] unmapped [$];
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    mapped = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024, 12'h030, 12'h034,
               12'h038};

    // Check reset values
    $display("[%s] reset values", test_name);
    wait_cycles(12);
    monitor_on = 1;
    irq_must_stay_low = 1;
    wait_cycles(30);
    if (pready !== 1'b0)
      fail($sformatf("pready %b during the APB reset", pready));
    #(0.1);
    presetn = 1'b1;
    expect_register(INFO, 32'h0000_0805, '1, "INFO");
    expect_register(STATUS, 32'h0000_0002, 32'hffff_fff3, "STATUS with the core in reset");
    expect_register(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");
    for (int i = 0; i < 4; i++)
      expect_register(CMD_DATA0 + 12'(4 * i), 32'h0, '1, "CMD_DATA");
    expect_register(CMD_TARGET, 32'h0, '1, "CMD_TARGET");
    expect_register(CMD_PUSH, 32'h0, '1, "CMD_PUSH");
    expect_register(CORRECTED_COUNT, 32'h0, '1, "CORRECTED_COUNT");
    expect_register(UNCORRECTED_COUNT, 32'h0, '1, "UNCORRECTED_COUNT");
    expect_register(ERR_LOCATION, 32'h0, '1, "ERR_LOCATION");
    core_reset_rise();
    apb_read(INFO, info);
    if (info[3:0] >= 3 && info[3:0] <= 5)
      lpm_tb_table::hash_ways = int'(info[3:0]);
    repeat (4) @(negedge pclk);
    apb_edge_time = $realtime;
    expect_register(STATUS, 32'h0000_0008, 32'hffff_ffff, "STATUS during init");
    wait_running(400);
    repeat (4) @(negedge pclk);
    expect_register(STATUS, 32'h9, '1, "STATUS after init");

    // Read and write
    $display("[%s] read and write", test_name);
    foreach (patterns[i]) begin
      apb_write(IRQ_ENABLE, patterns[i]);
      for (int w = 0; w < 4; w++)
        apb_write(CMD_DATA0 + 12'(4 * w), patterns[i] ^ (32'h1111_1111 << w));
      apb_write(CMD_TARGET, ~patterns[i]);
      check_apb_registers($sformatf("pattern %08h", patterns[i]));
    end

    // Ignore the byte offset
    expect_register(INFO | 12'h3, 32'h0000_0805, '1, "INFO at byte offset 3");
    apb_write(IRQ_ENABLE | 12'h2, 32'h0000_0100);
    apb_write(CMD_DATA0 | 12'h1, 32'h0bad_cafe);
    check_apb_registers("after writes at byte offsets");

    // Write read-only registers
    apb_write(INFO, 32'hffff_ffff);
    apb_write(CORRECTED_COUNT, 32'hffff_ffff);
    apb_write(UNCORRECTED_COUNT, 32'hffff_ffff);
    apb_write(STATUS, 32'hffff_ffff);
    expect_register(INFO, 32'h0000_0805, '1, "INFO after a write");
    expect_register(STATUS, 32'h9, '1, "STATUS after a write");
    expect_register(CORRECTED_COUNT, 32'h0, '1, "CORRECTED_COUNT after a write");
    expect_register(UNCORRECTED_COUNT, 32'h0, '1, "UNCORRECTED_COUNT after a write");
    rearm_location();
    expect_register(ERR_LOCATION, 32'h0, '1, "ERR_LOCATION after a rearm");
    expect_register(CMD_PUSH, 32'h0, '1, "CMD_PUSH");

    // Access unmapped offsets
    $display("[%s] unmapped offsets", test_name);
    unmapped = '{12'h00c, 12'h028, 12'h02c, 12'h03c};
    for (int offset = 12'h040; offset < 12'h100; offset += 4)
      unmapped.push_back(12'(offset));
    foreach (mapped[i])
      for (int b = 8; b < 12; b++)
        unmapped.push_back(mapped[i] | (12'h1 << b));
    apb_write(IRQ_ENABLE, 32'h0);
    foreach (unmapped[i]) begin
      apb_access(1'b1, unmapped[i], 32'hffff_ffff, data, error);
      if (error !== 1'b0)
        fail($sformatf("pslverr on a write to unmapped offset %03h", unmapped[i]));
      apb_access(1'b0, unmapped[i], 32'h0, data, error);
      if (error !== 1'b0 || data !== 32'h0)
        fail($sformatf("unmapped offset %03h reads %08h with pslverr %b", unmapped[i], data, error));
    end
    check_apb_registers("after writes to unmapped offsets");
    expect_register(STATUS, 32'h9, '1, "STATUS after writes to unmapped offsets");
    expect_register(ERR_LOCATION, 32'h0, '1, "ERR_LOCATION after writes to unmapped offsets");

    // Push to unused targets
    $display("[%s] pushes to unused targets and a few lookups", test_name);
    start_traffic(100, 100);
    for (int target = 9 + lpm_tb_table::hash_ways; target < 16; target++)
      push(target, target * 17, {4{32'h0100_0001 * target}}, 1'b0);
    push(TARGET_FRONT_ROOT, 0, {72'h0, 8'h01, 8'h00, 16'hffff, 16'h0000}, 1'b0);
    push(TARGET_NEXT_HOP, 1, 128'h0100_abcd, 1'b0);
    push(TARGET_NEXT_HOP, 3, 128'h0100_1234, 1'b0);
    wait_commands(400);
    wait_cycles(200);
    stop_traffic();
    check_error_state("after the lookups");
  endtask

  // Drop rst_core_n at several points of a cycle in full traffic
  // Results that leave before the ports close are checked against the loaded table.
  task automatic test_reset_phases();
    real leads [5];
    int pulses [5];
    leads = '{0.5, 0.05, 0.25, 0.95, 0.75};
    pulses = '{3, 0, 20, -1, 1};
    clear_pool();
    load_keys("basic");
    foreach (leads[i]) begin
      use_reference = 0;
      load_table("basic", 50, 1'b0);
      use_reference = 1;
      spread_pool();
      start_traffic(100, 10);
      wait_cycles(60 + 7 * i + seed);

      // Pulse in traffic, without reference results after the fall
      use_reference = 0;
      reset_lead = leads[i];
      if (pulses[i] == 0) begin
        $display("[%s] short core reset %0.0f ps before an edge", test_name, 1000.0 * core_period * leads[i]);
        reset_pulse_short = 1;
        core_reset_pulse(0);
        reset_pulse_short = 0;
      end
      else if (pulses[i] > 0) begin
        $display("[%s] %0d-cycle core reset %0.0f ps before an edge", test_name, pulses[i],
                 1000.0 * core_period * leads[i]);
        core_reset_pulse(pulses[i]);
      end
      else begin
        $display("[%s] held core reset %0.0f ps before an edge", test_name, 1000.0 * core_period * leads[i]);
        core_reset_fall();
        wait_cycles(40);
        core_reset_rise();
      end
      wait_running(400);
      wait_cycles(40);
      stop_traffic();
      expect_register(STATUS, 32'h9, '1, "status after the core reset");
    end
    reset_lead = 0.25;
    check_error_state("after the core resets");
  endtask

  // Look up keys that hit one next hop and keys that miss, twice over in traffic
  task automatic look_up_listed(input logic [31:0] hits [$], input logic [31:0] misses [$],
                                input logic [23:0] next_hop, input string what);
    clear_pool();
    foreach (hits[i])
      add_pool(hits[i], 1, {1'b1, next_hop});
    foreach (misses[i])
      add_pool(misses[i], 1, 25'h0);
    check_keys_with_walk(0, pool_size, what);
    use_reference = 1;
    spread_pool();
    run_traffic(2 * pool_size, 100, 0);
  endtask

  // Front trie runs after a prefix
  // The table holds 10.1.0.0/16 alone. Slot 2 of front level 3 starts a run that no route covers, and slot 0
  // takes the carried index 0.
  task automatic test_no_route();
    logic [56:0] nodes [5];
    logic [63:0] codewords [5];
    int targets [5];
    logic [31:0] hits [$];
    logic [31:0] misses [$];
    logic [127:0] word;
    nodes = '{57'h1, 57'h400, 57'h1, 57'h0100_0006_0000, 57'h100_0101};
    codewords = '{64'h0e00_0000_0000_0001, 64'h4600_0000_0000_0400, 64'h0e00_0000_0000_0001,
                  64'h7000_0100_0006_0000, 64'h8100_0101};
    targets = '{TARGET_FRONT_ROOT, 2, 3, 4, TARGET_NEXT_HOP};

    // Check the bench's encoder on known codewords, then push the data through the top's encoder
    $display("[%s] 10.1.0.0/16 alone, without a default route", test_name);
    foreach (nodes[i]) begin
      word = encode(code_of(targets[i], hash_ways), 120'(nodes[i]));
      if (word !== 128'(codewords[i]))
        fail($sformatf("bench encodes target %0d data %015h as %016h, expected %016h", targets[i],
                       nodes[i], word, codewords[i]));
      push(targets[i], (targets[i] == TARGET_NEXT_HOP) ? 1 : 0, 128'(nodes[i]), 1'b0);
    end
    wait_commands(400);

    hits = '{32'h0a01_0000, 32'h0a01_0005, 32'h0a01_8009, 32'h0a01_ffff, 32'h0a01_4d01};
    misses = '{32'h0a02_0001, 32'h0a02_0000, 32'h0a00_ffff, 32'h0a0f_ffff, 32'h0b00_0001, 32'h0000_0000,
               32'h0a00_0000, 32'h0a03_0405, 32'h0a10_0000, 32'h0aff_ffff, 32'h09ff_ffff, 32'hffff_ffff,
               32'h1a01_0001, 32'h8a01_0001};
    look_up_listed(hits, misses, 24'h000101, "10.1.0.0/16");

    // Let the run index of slot 2 wrap to 0 with raw rows
    // Next-hop row 0 holds a route, which a lookup with index 0 must never read.
    $display("[%s] front level 3 leaf base 255 with leaf bits 1 and 2, written raw", test_name);
    push(4, 0, encode(CODE_NODE, 120'hff00_0006_0000), 1'b1);
    push(TARGET_NEXT_HOP, 255, encode(CODE_NEXT_HOP, 120'h100_ff55), 1'b1);
    push(TARGET_NEXT_HOP, 0, encode(CODE_NEXT_HOP, 120'h1ba_d000), 1'b1);
    wait_commands(400);
    look_up_listed(hits, misses, 24'h00ff55, "leaf base 255");
    check_error_state("after the front trie runs");
  endtask

  // Push distinct commands back to back from the first pclk cycle after a short core reset
  // Each push is refused, lost when it completes in the first three pclk edges after the fall, or written.
  // A written one must arrive as a bubble and show in lookups. In the first and last trials the pulse holds a
  // pclk edge, so the third edge after the release is the fourth after the fall, where a push must be refused.
  task automatic test_core_push();
    int rises [5];
    bit push_first [5];
    logic [31:0] ignored;
    logic error;
    command_t command;
    logic [31:0] data;
    int row;
    int queued;
    real fall_delay;
    rises = '{3, 8, -2, -7, 3};
    push_first = '{1, 0, 1, 0, 0};
    clear_pool();
    for (int n = 1; n < 16; n++)
      add_pool({4'(n), 28'h010_0001}, 0, '0);
    foreach (rises[trial]) begin
      data = {7'b0, 1'b1, 8'h5a, 8'(trial), 8'h3c};
      row = 1;
      queued = command_tail;
      apb_write(CMD_DATA0, data);
      apb_write(CMD_TARGET, {16'h0, 8'(push_first[trial] ? 1 : 15), 8'h08});

      // Place the 5 ns pulse against the first access, whose setup starts at the second falling edge
      fall_delay = PCLK_PERIOD + rises[trial];
      @(negedge pclk);
      fork
        begin
          #(fall_delay);
          core_reset_drop();
          #(5.0);
          core_reset_raise();
        end
      join_none
      @(negedge pclk);
      apb_edge_time = $realtime;
      $display("[%s] trial %0d: 5 ns core reset, rising %0.0f ns after the first access's setup edge", test_name,
               trial, rises[trial] * 1.0);
      for (int step = 0; step < 9; step++) begin
        if ((step % 2 == 0) == push_first[trial]) begin
          apb_access(1'b1, CMD_PUSH, 32'h0, ignored, error);
          command.target = 4'(TARGET_NEXT_HOP);
          command.row = 8'(row);
          command.word = encode(CODE_NEXT_HOP, 120'(data));
          command.optional = 0;
          record_push(command, error);
          $display("[%s] push of row %0d at pclk edge %0d after rst_core_n fell, %0d after it rose: pslverr %b",
                   test_name, row, push_edge - core_fall_pclk, push_edge - core_rise_pclk, error);
          row++;
        end
        else
          apb_write(CMD_TARGET, {16'h0, 8'(row), 8'h08});
      end
      if (command_tail - queued > 4)
        fail($sformatf("%0d pushes accepted into a FIFO of four before the replicas initialized",
                       command_tail - queued));

      // Wait for the bubbles, then point key nibbles 1 to 15 at next-hop rows 1 to 15
      wait_running(600);
      wait_commands(600);
      $display("[%s] trial %0d: %0d of %0d pushes written", test_name, trial, command_tail - queued, row - 1);
      push(TARGET_FRONT_ROOT, 0, {72'h0, 8'h01, 8'h00, 16'hfffe, 16'h0000}, 1'b0);
      wait_commands(400);
      spread_pool();
      run_traffic(2 * pool_size, 100, 0);
      expect_register(STATUS, 32'h9, '1, "status after the pushes");
    end
    check_error_state("after the pushes at the core reset");
  endtask

  // Drive the setup phase of a write on the APB pins, outside the transfer process
  function automatic void apb_setup_write(logic [11:0] address, logic [31:0] data);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
  endfunction

  // End a direct write at the falling edge after the next rising edge
  task automatic apb_end_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_edge_time = $realtime;
    note_write(address & 12'hffc, data);
  endtask

  // Write through an APB reset
  // The access waits in its access phase while presetn rises just after a pclk edge.
  task automatic write_across_apb_reset(input logic [11:0] address, input logic [31:0] data);
    int rise;
    int since;
    @(negedge pclk);
    #(3.0);
    apb_reset_fall();
    @(negedge pclk);
    apb_setup_write(address, data);
    @(negedge pclk);
    penable = 1'b1;
    repeat (2) @(negedge pclk);
    if (pready !== 1'b0)
      fail($sformatf("pready %b in an access during the APB reset", pready));
    @(posedge pclk);
    #(0.1);
    presetn = 1'b1;
    rise = pclk_count;

    // Wait in the access phase
    since = 0;
    while (since <= 8) begin
      @(negedge pclk);
      since = pclk_count - rise;
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0)
        fail($sformatf("pready %b %0d pclk edges after presetn rose", pready, since));
    end
    if (since < 4 || since > 5)
      fail($sformatf("write to %03h held through presetn saw pready rise %0d pclk edges after it, expected 4 or 5",
                     address, since));
    if (pslverr !== 1'b0)
      fail($sformatf("pslverr %b on a write to %03h held through presetn", pslverr, address));
    apb_end_write(address, data);
    $display("[%s] write to %03h held through presetn completed %0d pclk edges after it rose", test_name, address,
             since + 1);
    check_apb_registers("after a write held through presetn");
  endtask

  // Read STATUS through an APB reset
  // The read waits in its access phase and completes in the first cycle with pready high. The core runs
  // initialized throughout, so init_done must already read 1 in that access.
  task automatic read_status_across_apb_reset();
    int rise;
    int since;
    @(negedge pclk);
    #(3.0);
    apb_reset_fall();
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = STATUS;
    @(negedge pclk);
    penable = 1'b1;
    repeat (2) @(negedge pclk);
    @(posedge pclk);
    #(0.1);
    presetn = 1'b1;
    rise = pclk_count;

    // Wait in the access phase
    since = 0;
    while (since <= 8) begin
      @(negedge pclk);
      since = pclk_count - rise;
      if (pready === 1'b1)
        break;
    end
    if (pready !== 1'b1 || pslverr !== 1'b0 || prdata !== 32'h0000_0009)
      fail($sformatf("STATUS read held through presetn: pready %b, pslverr %b, prdata %08h, expected 00000009",
                     pready, pslverr, prdata));
    @(posedge pclk);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_edge_time = $realtime;
    $display("[%s] STATUS read held through presetn completed %0d pclk edges after it rose", test_name, since + 1);
  endtask

  // Write in the first pclk cycle in which pready is high after presetn
  // The setup phase starts after the third edge, while pready is still low.
  task automatic write_after_apb_reset(input logic [11:0] address, input logic [31:0] data);
    int rise;
    int since;
    @(negedge pclk);
    #(6.0);
    apb_reset_fall();
    repeat (4) @(negedge pclk);
    #(2.0);
    presetn = 1'b1;
    rise = pclk_count;
    while (pclk_count - rise < 3)
      @(negedge pclk);
    if (pready !== 1'b0)
      fail($sformatf("pready %b 3 pclk edges after presetn rose", pready));
    apb_setup_write(address, data);
    @(negedge pclk);
    penable = 1'b1;
    since = pclk_count - rise;
    while (pready !== 1'b1 && since <= 8) begin
      @(negedge pclk);
      since = pclk_count - rise;
    end
    if (since < 4 || since > 5)
      fail($sformatf("pready rose %0d pclk edges after presetn rose, expected 4 or 5", since));
    if (pslverr !== 1'b0)
      fail($sformatf("pslverr %b on a write to %03h after presetn", pslverr, address));
    apb_end_write(address, data);
    $display("[%s] write to %03h completed at pclk edge %0d after presetn rose, the first with pready high",
             test_name, address, since + 1);
    check_apb_registers("after a write in the first ready cycle");
  endtask

  // Write in the first pclk cycle after rst_core_n rises, then read STATUS
  task automatic access_after_core_reset();
    use_reference = 0;
    core_reset_fall();
    repeat (6) @(negedge pclk);
    apb_setup_write(IRQ_ENABLE, 32'h0000_0200);
    @(posedge pclk);
    #(2.0);
    core_reset_raise();
    @(negedge pclk);
    penable = 1'b1;
    if (pready !== 1'b1 || pslverr !== 1'b0)
      fail($sformatf("pready %b pslverr %b in the first pclk cycle after rst_core_n rose", pready, pslverr));
    apb_end_write(IRQ_ENABLE, 32'h0000_0200);
    $display("[%s] write in the first pclk cycle after rst_core_n rose", test_name);
    expect_register(STATUS, 32'h2, 32'h3, "STATUS three pclk edges after rst_core_n rose");
    check_apb_registers("after the write at the end of the core reset");
    wait_running(400);
    repeat (4) @(negedge pclk);
    apb_edge_time = $realtime;
    expect_register(STATUS, 32'h9, '1, "status after the core reset");
  endtask

  task automatic test_apb_access();
    load_basic(0);
    irq_must_stay_low = 1;

    // APB resets in traffic, which runs on with the table
    use_reference = 1;
    spread_pool();
    start_traffic(100, 10);
    wait_cycles(50);
    write_across_apb_reset(IRQ_ENABLE, 32'h0000_0300);
    write_across_apb_reset(CMD_DATA0 + 12'h4, 32'h1234_5678);
    read_status_across_apb_reset();
    write_after_apb_reset(CMD_TARGET, 32'h8000_2a04);
    wait_cycles(50);
    drop_optional_commands();

    // Core reset in traffic
    access_after_core_reset();
    wait_cycles(50);
    stop_traffic();
    check_error_state("after the accesses at the resets");
  endtask

  // Expect the reset timing of the synchronizers, or of test_mode
  // With test_mode high every reset reaches the logic at once. The key ports then close after the second edge,
  // because only the broadcast root and the open flag lie on the way, and key_ready rises after the 257th edge
  // on which the replica's reset, three stages behind the raw one, is high. pready is watched at falling pclk
  // edges, so a fall at once shows after zero or one rising edge.
  function automatic void select_test_mode(bit bypass);
    test_mode = bypass;
    close_earliest = bypass ? 2 : 4;
    close_latest = bypass ? 2 : 5;
    ready_rise_exact = bypass ? 260 : 0;
    pready_fall_earliest = bypass ? 0 : 2;
    pready_fall_latest = bypass ? 1 : 3;
    pready_rise_earliest = bypass ? 1 : 4;
    pready_rise_latest = bypass ? 1 : 5;
  endfunction

  // Hold presetn over a few pclk edges, then release it just after an edge
  task automatic hold_apb_reset(input int edges);
    @(negedge pclk);
    #(3.0);
    apb_reset_fall();
    #(0.1);
    if (pready !== !test_mode)
      fail($sformatf("pready %b just after presetn fell with test_mode %b", pready, test_mode));
    repeat (edges) @(posedge pclk);
    #(0.9);
    presetn = 1'b1;
    apb_edge_time = -1;
    $display("[%s] presetn held over %0d pclk edges with test_mode %b", test_name, edges, test_mode);
  endtask

  // Toggle the raw resets with test_mode high and both clocks running
  task automatic test_reset_bypass();
    logic [31:0] address;
    address = 32'h5a5a_0f0f;
    irq_must_stay_low = 0;
    use_reference = 0;

    // Count a corrected and an uncorrectable root
    write_raw(TARGET_FRONT_ROOT, 0, check_flips(TARGET_FRONT_ROOT));
    write_raw(TARGET_BACK_ROOT, 0, 128'h1 << 11);
    apb_write(IRQ_ENABLE, 32'h300);
    lookup(8'h04, address);
    check_error_state("root errors before test_mode");
    write_raw(TARGET_FRONT_ROOT, 0, '0);
    write_raw(TARGET_BACK_ROOT, 0, '0);
    select_test_mode(1'b1);
    wait_cycles(4);
    $display("[%s] test_mode high", test_name);

    // Pulse presetn across one pclk edge
    // The pulse spans one or two clk_core edges, fewer than a synchronizer needs to pass it, so the error
    // counters clear only through the bypass.
    @(posedge pclk);
    #(PCLK_PERIOD - 0.6);
    apb_reset_fall();
    #(0.1);
    if (pready !== 1'b0)
      fail($sformatf("pready %b just after presetn fell with test_mode high", pready));
    #(1.4);
    presetn = 1'b1;
    apb_edge_time = -1;
    $display("[%s] 1.5 ns presetn pulse across a pclk edge", test_name);
    check_apb_registers("after a presetn pulse with test_mode high");
    check_error_state("after a presetn pulse with test_mode high");

    // Send a command through the FIFO that the pulse cleared
    push(TARGET_NEXT_HOP, 1, 128'h0100_0001, 1'b0);
    wait_commands(400);

    // Hold presetn
    apb_write(IRQ_ENABLE, 32'h100);
    apb_write(CMD_DATA0, 32'h2468_ace0);
    hold_apb_reset(3);
    check_apb_registers("after presetn held with test_mode high");

    // Hold rst_core_n in traffic, starting just after a pclk edge
    // STATUS.core_reset must already read 1 in an access that completes at the first pclk edge after the fall.
    start_traffic(100, 100);
    wait_cycles(40);
    @(posedge pclk);
    #(0.1);
    core_reset_fall();
    expect_register(STATUS, 32'h2, 32'h2, "STATUS.core_reset one pclk edge after rst_core_n fell with test_mode high");
    wait_cycles(20);
    core_reset_rise();
    expect_register(STATUS, 32'h0, 32'h2, "STATUS.core_reset just after rst_core_n rose with test_mode high");
    wait_running(400);
    wait_cycles(40);
    stop_traffic();
    expect_register(STATUS, 32'h9, '1, "status after the core reset with test_mode high");

    // Return to the synchronized resets
    select_test_mode(1'b0);
    wait_cycles(4);
    $display("[%s] test_mode low again", test_name);
    start_traffic(100, 100);
    wait_cycles(40);
    core_reset_pulse(20);
    wait_running(400);
    wait_cycles(40);
    stop_traffic();
    apb_write(IRQ_ENABLE, 32'h300);
    hold_apb_reset(4);
    check_apb_registers("after presetn held with test_mode low again");
    expect_register(STATUS, 32'h9, '1, "status after test_mode");
    check_error_state("after test_mode");
  endtask

  // Rearm once, reset the APB side, and let one uncorrectable row reach the collector near the reset's end
  // A level 1 flag follows edge t + 3 of a key taken at edge t and passes the column and half stages, so the
  // collector takes it at edge t + 6. The APB reset in clk_core rises three or four edges after presetn, so an
  // error that arrives from the fifth edge on must be counted and must stay in ERR_LOCATION. Earlier ones may
  // be lost, but never counted without their location. Each pass has an odd number of trials, so every offset
  // follows an odd count of rearms since power-up in one pass and an even count in the other.
  task automatic test_rearm_reset();
    logic [31:0] addresses [4];
    int rows [4];
    walk_t walk_result;
    int trial;
    int pipe;
    int key;
    int arrival;
    int taken;
    int rise_cycle;
    logic [31:0] uncorrected;
    logic [31:0] corrected;
    logic [31:0] location;
    logic [31:0] recorded;
    irq_must_stay_low = 0;
    use_reference = 0;

    // Point the front root at level 1 and make four of its rows uncorrectable
    push(TARGET_FRONT_ROOT, 0, 128'h0040_0000_ffff, 1'b0);
    wait_commands(200);
    for (int i = 0; i < 4; i++) begin
      addresses[i] = {4'(3 * i + 3), 28'h2c0_5a17};
      walk_result = walk(addresses[i]);
      rows[i] = walk_result.rows[2];
      write_raw(2, rows[i], check_flips(2));
      walk_result = walk(addresses[i]);
      if (walk_result.uncorrected != 16'h0004 || walk_result.corrected != 0)
        fail($sformatf("key %08h does not meet level 1 row %0d alone uncorrectable", addresses[i], rows[i]));
    end
    $display("[%s] level 1 rows %0d, %0d, %0d and %0d uncorrectable", test_name, rows[0], rows[1], rows[2], rows[3]);

    for (int pass = 0; pass < 2; pass++)
      for (int offset = -4; offset <= 6; offset++) begin
        trial = 11 * pass + offset + 4;
        pipe = trial % PIPELINES;
        key = trial % 4;
        arrival = offset + 6;
        rearm_location();
        repeat (4) @(negedge pclk);

        // Release presetn a quarter period before edge 1 and take the key at edge offset
        @(negedge pclk);
        #(3.0);
        apb_reset_fall();
        repeat (2) @(posedge pclk);
        @(posedge clk_core);
        fork
          begin
            repeat (6) @(posedge clk_core);
            #(core_period * 0.75);
            rise_cycle = cycle;
            presetn = 1'b1;
          end
          begin
            repeat (5 + offset) @(posedge clk_core);
            #(core_period * 0.1);
            directed_address[pipe] = addresses[key];
            directed_pending = 8'h01 << pipe;
          end
        join
        apb_edge_time = -1;
        drain_results();
        taken = int'(expected[pipe][(expect_tail[pipe] - 1) % QUEUE].cycle) - rise_cycle;
        if (taken != offset)
          fail($sformatf("key taken %0d edges after presetn rose, expected %0d", taken, offset));

        // Read the copies once they have settled
        repeat (16) @(negedge pclk);
        apb_edge_time = $realtime;
        apb_read(UNCORRECTED_COUNT, uncorrected);
        apb_read(CORRECTED_COUNT, corrected);
        apb_read(ERR_LOCATION, location);
        recorded = {1'b1, 16'b0, 3'(pipe), 4'd2, 8'(rows[key])};
        $display("[%s] error at edge %0d after presetn rose on pipeline %0d: uncorrected count %0d, location %08h",
                 test_name, arrival, pipe, uncorrected, location);
        if (corrected !== 32'h0 || uncorrected > 1 || (uncorrected == 0 && arrival >= 5))
          fail($sformatf("error at edge %0d after presetn rose: counts %0d corrected and %0d uncorrected, expected %s",
                         arrival, corrected, uncorrected, (arrival >= 5) ? "0 and 1" : "0 and 0 or 1"));
        else if (uncorrected == 1 && location !== recorded)
          fail($sformatf("error at edge %0d after presetn rose and counted: ERR_LOCATION %08h, expected %08h",
                         arrival, location, recorded));
        else if (uncorrected == 0 && location !== 32'h0)
          fail($sformatf("error at edge %0d after presetn rose and not counted: ERR_LOCATION %08h, expected 0",
                         arrival, location));

        // Take what was read into the model
        model_corrected = corrected;
        model_uncorrected = uncorrected;
        location_valid = location[31];
        location_dropped = location[30];
        location_pipeline = location[14:12];
        location_target = location[11:8];
        location_row = location[7:0];
        location_cleared = 1;
        clear_sticky(32'h300);
      end

    // Restore the rows
    for (int i = 0; i < 4; i++)
      write_raw(2, rows[i], '0);
    rearm_location();
    lookup(8'hff, addresses[0]);
    check_error_state("after the rearms around APB resets");
  endtask

  // Main sequence
  initial begin
    rst_core_n = 1'b0;
    presetn = 1'b0;
    key_valid = '0;
    key_addr = '0;
    key_tag = '0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    finished = 0;
    test_started = 0;
    test_finished = 0;
    monitor_on = 0;
    core_in_reset = 1;
    running = 0;
    init_reported = 0;
    release_cycle = 0;
    ready_was_low = 0;
    last_slot = -1000;
    slots_seen = 0;
    max_latency = 0;
    results_seen = 0;
    reset_request = 0;
    reset_done = 0;
    reset_released = 0;
    reset_pulse_cycles = 0;
    reset_pulse_short = 0;
    reset_lead = 0.25;
    closing = 0;
    fall_cycle = 0;
    closes_done = 0;
    close_edges_min = 1000;
    close_edges_max = 0;
    close_earliest = 4;
    close_latest = 5;
    ready_rise_exact = 0;
    fall_time = 0;
    core_edge_time = 0;
    fall_lead = 0;
    pclk_count = 0;
    core_fall_pclk = 0;
    core_rise_pclk = -1000;
    apb_fall_pclk = 0;
    apb_rise_pclk = -1000;
    pready_watch = 2;
    pready_fall_earliest = 2;
    pready_fall_latest = 3;
    pready_rise_earliest = 4;
    pready_rise_latest = 5;
    apb_reset_time = 0;
    apb_reset_length = PCLK_PERIOD;
    irq_must_stay_low = 0;
    window_first = 32'h7fff_ffff;
    window_last = 0;
    window_results = 0;
    command_head = 0;
    command_tail = 0;
    clear_apb_model();
    apb_edge_time = -1;
    traffic_on = 0;
    traffic_pipes = '0;
    traffic_percent = 0;
    random_percent = 0;
    use_reference = 0;
    directed_pending = '0;
    pool_size = 0;
    route_count = 0;
    for (int p = 0; p < PIPELINES; p++) begin
      expect_head[p] = 0;
      expect_tail[p] = 0;
      pool_position[p] = 0;
      pool_held[p] = 0;
      held_reference[p] = 0;
      held_expect[p] = '0;
      directed_address[p] = '0;
      next_tag[p] = 12'(p * 12'h200 + 12'h015);
    end
    clear_events();
    build_codes();
    lpm_tb_table::clear();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    traffic_random = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    sequence_random = 32'h6a09_e667 ^ (32'(seed) * 32'h0001_0001);
    split_tests();
    watchdog_ns = 0;
    foreach (tests[i]) begin
      case (tests[i])
        "workload", "updates": watchdog_ns += 4.0e5;
        "ecc": watchdog_ns += 2.0e5;
        "reset_phases", "core_push": watchdog_ns += 1.0e5;
        "routes": watchdog_ns += 1.5e5;
        "core_reset", "apb_reset", "empty", "fifo", "registers", "no_route", "apb_access", "reset_bypass",
        "rearm_reset": watchdog_ns += 6.0e4;
        default: begin
          fail($sformatf("unknown test %s", tests[i]));
          finish_run();
        end
      endcase
    end
    $display("[%s] seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

    // The register test starts from power-up, so it can only come first
    foreach (tests[i])
      if (tests[i] == "registers" && i > 0) begin
        fail("the registers test must be the first of its run");
        finish_run();
      end
    if (tests[0] != "registers")
      start_up();
    test_started = 1;
    wait (test_finished);
    wait_cycles(20);
    finish_run();
  end

  // Run the tests of the run in order
  // Each test after the first starts on an empty table, which a core reset gives.
  initial begin
    wait (test_started);
    foreach (tests[i]) begin
      if (i > 0)
        empty_table();
      $display("[%s] test %s", test_name, tests[i]);
      case (tests[i])
        "workload": test_workload();
        "updates": test_updates();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "empty": test_empty();
        "routes": test_routes();
        "ecc": test_ecc();
        "fifo": test_fifo();
        "registers": test_registers();
        "reset_phases": test_reset_phases();
        "no_route": test_no_route();
        "core_push": test_core_push();
        "apb_access": test_apb_access();
        "reset_bypass": test_reset_bypass();
        "rearm_reset": test_rearm_reset();
      endcase
    end
    test_finished = 1;
  end

endmodule
