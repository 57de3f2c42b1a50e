// Elgafar-LPM top level

module elgafar_lpm
  import lpm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        key0_valid,
  output logic        key0_ready,
  input  logic [31:0] key0_addr,
  input  logic [11:0] key0_tag,
  output logic        result0_valid,
  output logic [11:0] result0_tag,
  output logic        result0_hit,
  output logic        result0_error,
  output logic [23:0] result0_next_hop,

  input  logic        key1_valid,
  output logic        key1_ready,
  input  logic [31:0] key1_addr,
  input  logic [11:0] key1_tag,
  output logic        result1_valid,
  output logic [11:0] result1_tag,
  output logic        result1_hit,
  output logic        result1_error,
  output logic [23:0] result1_next_hop,

  input  logic        key2_valid,
  output logic        key2_ready,
  input  logic [31:0] key2_addr,
  input  logic [11:0] key2_tag,
  output logic        result2_valid,
  output logic [11:0] result2_tag,
  output logic        result2_hit,
  output logic        result2_error,
  output logic [23:0] result2_next_hop,

  input  logic        key3_valid,
  output logic        key3_ready,
  input  logic [31:0] key3_addr,
  input  logic [11:0] key3_tag,
  output logic        result3_valid,
  output logic [11:0] result3_tag,
  output logic        result3_hit,
  output logic        result3_error,
  output logic [23:0] result3_next_hop,

  input  logic        key4_valid,
  output logic        key4_ready,
  input  logic [31:0] key4_addr,
  input  logic [11:0] key4_tag,
  output logic        result4_valid,
  output logic [11:0] result4_tag,
  output logic        result4_hit,
  output logic        result4_error,
  output logic [23:0] result4_next_hop,

  input  logic        key5_valid,
  output logic        key5_ready,
  input  logic [31:0] key5_addr,
  input  logic [11:0] key5_tag,
  output logic        result5_valid,
  output logic [11:0] result5_tag,
  output logic        result5_hit,
  output logic        result5_error,
  output logic [23:0] result5_next_hop,

  input  logic        key6_valid,
  output logic        key6_ready,
  input  logic [31:0] key6_addr,
  input  logic [11:0] key6_tag,
  output logic        result6_valid,
  output logic [11:0] result6_tag,
  output logic        result6_hit,
  output logic        result6_error,
  output logic [23:0] result6_next_hop,

  input  logic        key7_valid,
  output logic        key7_ready,
  input  logic [31:0] key7_addr,
  input  logic [11:0] key7_tag,
  output logic        result7_valid,
  output logic [11:0] result7_tag,
  output logic        result7_hit,
  output logic        result7_error,
  output logic [23:0] result7_next_hop,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic core_reset_core_n;
  logic core_reset_pclk_n;
  logic apb_reset_core_n;
  logic apb_reset_pclk_n;
  logic both_resets_n;
  logic fifo_reset_core_n;
  logic fifo_reset_pclk_n;

  logic push;
  logic [139:0] push_word;
  logic fifo_full;
  logic fifo_empty;
  logic fifo_valid;
  logic [139:0] fifo_word;
  logic send;
  logic replicas_ready;

  logic [7:0] replica_rst_n;
  logic [7:0] replica_open;
  logic [7:0] key_valid;
  logic [7:0] result_valid;
  logic [7:0] bubble_valid;
  logic [7:0][3:0] bubble_target;
  logic [7:0][7:0] bubble_row;
  logic [7:0][127:0] bubble_data;
  logic [7:0] key_ready;
  logic [7:0][MEMORIES-1:0] err_corrected;
  logic [7:0][MEMORIES-1:0] err_uncorrected;
  logic [7:0][3:0] err_target;
  logic [7:0][7:0] err_row;
  logic [7:0] err_dropped;
  logic [7:0] init_done;
  logic [7:0][3:0] scan_chain;

  logic [7:0][MEMORIES-1:0] return_corrected;
  logic [7:0][MEMORIES-1:0] return_uncorrected;
  logic [7:0][3:0] return_target;
  logic [7:0][7:0] return_row;
  logic [7:0] return_dropped;
  logic [7:0] return_init_done;

  logic [31:0] corrected_count;
  logic [31:0] uncorrected_count;
  logic [16:0] location;
  logic rearm_core;
  logic rearm_request;
  logic [31:0] mirror_corrected;
  logic [31:0] mirror_uncorrected;
  logic [16:0] mirror_location;
  logic corrected_changed;
  logic uncorrected_changed;

  // Synchronize each reset into each clock
  lpm_reset_sync u_core_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_core_n)
  );

  lpm_reset_sync u_core_reset_pclk (
    .clk(pclk),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_pclk_n)
  );

  lpm_reset_sync u_apb_reset_core (
    .clk(clk_core),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_core_n)
  );

  lpm_reset_sync u_apb_reset_pclk (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_pclk_n)
  );

  // Clear both FIFO sides on either reset
  assign both_resets_n = presetn & rst_core_n;

  lpm_reset_sync u_fifo_reset_core (
    .clk(clk_core),
    .rst_in_n(both_resets_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_reset_core_n)
  );

  lpm_reset_sync u_fifo_reset_pclk (
    .clk(pclk),
    .rst_in_n(both_resets_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_reset_pclk_n)
  );

  // Registers and command staging
  lpm_top_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_reset_pclk_n),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .core_reset(!core_reset_pclk_n),
    .init_done_core(replicas_ready),
    .fifo_write_ready(fifo_reset_pclk_n),
    .fifo_full(fifo_full),
    .fifo_empty(fifo_empty),
    .push(push),
    .push_word(push_word),
    .corrected_count(mirror_corrected),
    .uncorrected_count(mirror_uncorrected),
    .location(mirror_location),
    .corrected_changed(corrected_changed),
    .uncorrected_changed(uncorrected_changed),
    .rearm(rearm_request)
  );

  // Command FIFO
  lpm_top_fifo u_fifo (
    .pclk(pclk),
    .write_rst_n(fifo_reset_pclk_n),
    .scan_en(scan_en),
    .push(push),
    .push_word(push_word),
    .full(fifo_full),
    .write_empty(fifo_empty),
    .clk_core(clk_core),
    .read_rst_n(fifo_reset_core_n),
    .pop(send),
    .read_valid(fifo_valid),
    .read_word(fifo_word)
  );

  // Bubble sender and broadcast
  lpm_top_sender u_sender (
    .clk_core(clk_core),
    .rst_n(core_reset_core_n),
    .fifo_valid(fifo_valid),
    .init_done(return_init_done),
    .ready(replicas_ready),
    .send(send)
  );

  lpm_top_broadcast u_broadcast (
    .clk_core(clk_core),
    .rst_n(core_reset_core_n),
    .send(send),
    .send_word(fifo_word),
    .replica_rst_n(replica_rst_n),
    .replica_open(replica_open),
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
    .return_corrected(return_corrected),
    .return_uncorrected(return_uncorrected),
    .return_target(return_target),
    .return_row(return_row),
    .return_dropped(return_dropped),
    .return_init_done(return_init_done)
  );

  // Error counts and location
  lpm_top_errors u_errors (
    .clk_core(clk_core),
    .rst_n(apb_reset_core_n),
    .rearm(rearm_core),
    .err_corrected(return_corrected),
    .err_uncorrected(return_uncorrected),
    .err_target(return_target),
    .err_row(return_row),
    .err_dropped(return_dropped),
    .corrected_count(corrected_count),
    .uncorrected_count(uncorrected_count),
    .location(location)
  );

  lpm_top_mirror u_mirror (
    .clk_core(clk_core),
    .error_rst_n(apb_reset_core_n),
    .corrected_count(corrected_count),
    .uncorrected_count(uncorrected_count),
    .location(location),
    .rearm(rearm_core),
    .pclk(pclk),
    .apb_rst_n(apb_reset_pclk_n),
    .rearm_request(rearm_request),
    .mirror_corrected(mirror_corrected),
    .mirror_uncorrected(mirror_uncorrected),
    .mirror_location(mirror_location),
    .corrected_changed(corrected_changed),
    .uncorrected_changed(uncorrected_changed)
  );

  // Pipeline 0
  lpm_replica u_replica0 (
    .clk_core(clk_core),
    .rst_core_n(replica_rst_n[0]),
    .key_valid(key_valid[0]),
    .key_ready(key_ready[0]),
    .key_addr(key0_addr),
    .key_tag(key0_tag),
    .result_valid(result_valid[0]),
    .result_tag(result0_tag),
    .result_hit(result0_hit),
    .result_error(result0_error),
    .result_next_hop(result0_next_hop),
    .bubble_valid(bubble_valid[0]),
    .bubble_target(bubble_target[0]),
    .bubble_row(bubble_row[0]),
    .bubble_data(bubble_data[0]),
    .err_corrected(err_corrected[0]),
    .err_uncorrected(err_uncorrected[0]),
    .err_target(err_target[0]),
    .err_row(err_row[0]),
    .err_dropped(err_dropped[0]),
    .init_done(init_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[0])
  );

  // Pipeline 1
  lpm_replica u_replica1 (
    .clk_core(clk_core),
    .rst_core_n(replica_rst_n[1]),
    .key_valid(key_valid[1]),
    .key_ready(key_ready[1]),
    .key_addr(key1_addr),
    .key_tag(key1_tag),
    .result_valid(result_valid[1]),
    .result_tag(result1_tag),
    .result_hit(result1_hit),
    .result_error(result1_error),
    .result_next_hop(result1_next_hop),
    .bubble_valid(bubble_valid[1]),
    .bubble_target(bubble_target[1]),
    .bubble_row(bubble_row[1]),
    .bubble_data(bubble_data[1]),
    .err_corrected(err_corrected[1]),
    .err_uncorrected(err_uncorrected[1]),
    .err_target(err_target[1]),
    .err_row(err_row[1]),
    .err_dropped(err_dropped[1]),
    .init_done(init_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[1])
  );

  // Pipeline 2
  lpm_replica u_replica2 (
    .clk_core(clk_core),
    .rst_core_n(replica_rst_n[2]),
    .key_valid(key_valid[2]),
    .key_ready(key_ready[2]),
    .key_addr(key2_addr),
    .key_tag(key2_tag),
    .result_valid(result_valid[2]),
    .result_tag(result2_tag),
    .result_hit(result2_hit),
    .result_error(result2_error),
    .result_next_hop(result2_next_hop),
    .bubble_valid(bubble_valid[2]),
    .bubble_target(bubble_target[2]),
    .bubble_row(bubble_row[2]),
    .bubble_data(bubble_data[2]),
    .err_corrected(err_corrected[2]),
    .err_uncorrected(err_uncorrected[2]),
    .err_target(err_target[2]),
    .err_row(err_row[2]),
    .err_dropped(err_dropped[2]),
    .init_done(init_done[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[2])
  );

  // Pipeline 3
  lpm_replica u_replica3 (
    .clk_core(clk_core),
    .rst_core_n(replica_rst_n[3]),
    .key_valid(key_valid[3]),
    .key_ready(key_ready[3]),
    .key_addr(key3_addr),
    .key_tag(key3_tag),
    .result_valid(result_valid[3]),
    .result_tag(result3_tag),
    .result_hit(result3_hit),
    .result_error(result3_error),
    .result_next_hop(result3_next_hop),
    .bubble_valid(bubble_valid[3]),
    .bubble_target(bubble_target[3]),
    .bubble_row(bubble_row[3]),
    .bubble_data(bubble_data[3]),
    .err_corrected(err_corrected[3]),
    .err_uncorrected(err_uncorrected[3]),
    .err_target(err_target[3]),
    .err_row(err_row[3]),
    .err_dropped(err_dropped[3]),
    .init_done(init_done[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_chain[3])
  );

  // Pipeline 4
  lpm_replica u_replica4 (
    .clk_core(clk_core),
    .rst_core_n(replica_rst_n[4]),
    .key_valid(key_valid[4]),
    .key_ready(key_ready[4]),
    .key_addr(key4_addr),
    .key_tag(key4_tag),
    .result_valid(result_valid[4]),
    .result_tag(result4_tag),
    .result_hit(result4_hit),
    .result_error(result4_error),
    .result_next_hop(result4_next_hop),
    .bubble_valid(bubble_valid[4]),
    .bubble_target(bubble_target[4]),
    .bubble_row(bubble_row[4]),
    .bubble_data(bubble_data[4]),
    .err_corrected(err_corrected[4]),
    .err_uncorrected(err_uncorrected[4]),
    .err_target(err_target[4]),
    .err_row(err_row[4]),
    .err_dropped(err_dropped[4]),
    .init_done(init_done[4]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[4])
  );

  // Pipeline 5
  lpm_replica u_replica5 (
    .clk_core(clk_core),
    .rst_core_n(replica_rst_n[5]),
    .key_valid(key_valid[5]),
    .key_ready(key_ready[5]),
    .key_addr(key5_addr),
    .key_tag(key5_tag),
    .result_valid(result_valid[5]),
    .result_tag(result5_tag),
    .result_hit(result5_hit),
    .result_error(result5_error),
    .result_next_hop(result5_next_hop),
    .bubble_valid(bubble_valid[5]),
    .bubble_target(bubble_target[5]),
    .bubble_row(bubble_row[5]),
    .bubble_data(bubble_data[5]),
    .err_corrected(err_corrected[5]),
    .err_uncorrected(err_uncorrected[5]),
    .err_target(err_target[5]),
    .err_row(err_row[5]),
    .err_dropped(err_dropped[5]),
    .init_done(init_done[5]),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  // Pipeline 6
  lpm_replica u_replica6 (
    .clk_core(clk_core),
    .rst_core_n(replica_rst_n[6]),
    .key_valid(key_valid[6]),
    .key_ready(key_ready[6]),
    .key_addr(key6_addr),
    .key_tag(key6_tag),
    .result_valid(result_valid[6]),
    .result_tag(result6_tag),
    .result_hit(result6_hit),
    .result_error(result6_error),
    .result_next_hop(result6_next_hop),
    .bubble_valid(bubble_valid[6]),
    .bubble_target(bubble_target[6]),
    .bubble_row(bubble_row[6]),
    .bubble_data(bubble_data[6]),
    .err_corrected(err_corrected[6]),
    .err_uncorrected(err_uncorrected[6]),
    .err_target(err_target[6]),
    .err_row(err_row[6]),
    .err_dropped(err_dropped[6]),
    .init_done(init_done[6]),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  // Pipeline 7
  lpm_replica u_replica7 (
    .clk_core(clk_core),
    .rst_core_n(replica_rst_n[7]),
    .key_valid(key_valid[7]),
    .key_ready(key_ready[7]),
    .key_addr(key7_addr),
    .key_tag(key7_tag),
    .result_valid(result_valid[7]),
    .result_tag(result7_tag),
    .result_hit(result7_hit),
    .result_error(result7_error),
    .result_next_hop(result7_next_hop),
    .bubble_valid(bubble_valid[7]),
    .bubble_target(bubble_target[7]),
    .bubble_row(bubble_row[7]),
    .bubble_data(bubble_data[7]),
    .err_corrected(err_corrected[7]),
    .err_uncorrected(err_uncorrected[7]),
    .err_target(err_target[7]),
    .err_row(err_row[7]),
    .err_dropped(err_dropped[7]),
    .init_done(init_done[7]),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

  // Gate each key port with the broadcast's open flag
  // The flag is a flop that falls one cycle before the replica's reset, so the port closes
  // just after an edge and takes no key while the replica goes into reset.
  assign key_valid[0] = key0_valid & replica_open[0];
  assign key_valid[1] = key1_valid & replica_open[1];
  assign key_valid[2] = key2_valid & replica_open[2];
  assign key_valid[3] = key3_valid & replica_open[3];
  assign key_valid[4] = key4_valid & replica_open[4];
  assign key_valid[5] = key5_valid & replica_open[5];
  assign key_valid[6] = key6_valid & replica_open[6];
  assign key_valid[7] = key7_valid & replica_open[7];

  assign key0_ready = key_ready[0] & replica_open[0];
  assign key1_ready = key_ready[1] & replica_open[1];
  assign key2_ready = key_ready[2] & replica_open[2];
  assign key3_ready = key_ready[3] & replica_open[3];
  assign key4_ready = key_ready[4] & replica_open[4];
  assign key5_ready = key_ready[5] & replica_open[5];
  assign key6_ready = key_ready[6] & replica_open[6];
  assign key7_ready = key_ready[7] & replica_open[7];

  assign result0_valid = result_valid[0] & replica_open[0];
  assign result1_valid = result_valid[1] & replica_open[1];
  assign result2_valid = result_valid[2] & replica_open[2];
  assign result3_valid = result_valid[3] & replica_open[3];
  assign result4_valid = result_valid[4] & replica_open[4];
  assign result5_valid = result_valid[5] & replica_open[5];
  assign result6_valid = result_valid[6] & replica_open[6];
  assign result7_valid = result_valid[7] & replica_open[7];

  // Chains 0 to 3 run through replicas 3, 2, 1, 0, 4, 5, 6 and 7. Chains 4 and 5 hold
  // the top's own flops and are stitched in layout.
  assign scan_out = {2'b0, scan_chain[7]};

endmodule
