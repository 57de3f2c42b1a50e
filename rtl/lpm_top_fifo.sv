// Command FIFO

module lpm_top_fifo #(
  parameter int WIDTH = 140
) (
  input  logic             pclk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  output logic             full,
  output logic             write_empty,

  input  logic             clk_core,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_word
);

  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_next;
  logic [2:0] read_gray_sync;
  logic write_clearing;

  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_next;
  logic [2:0] write_gray_sync;
  logic clearing_sync;
  logic clear_seen;
  logic read_open;

  logic [3:0] entry_clk;
  logic [3:0][WIDTH-1:0] entry;

  // Write pointer
  assign write_next = write_binary + 3'd1;

  always_ff @(posedge pclk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Flag a write side that has cleared its pointer
  always_ff @(posedge pclk) begin
    write_clearing <= !write_rst_n;
  end

  lpm_sync #(.WIDTH(3)) u_read_gray_sync (
    .clk(pclk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign full = (write_gray == {~read_gray_sync[2:1], read_gray_sync[0]});
  assign write_empty = (write_gray == read_gray_sync);

  // Entries, one clock gate each
  for (genvar i = 0; i < 4; i++) begin : g_entry
    lpm_clock_gate u_entry_gate (
      .clk(pclk),
      .enable(push && write_binary[1:0] == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_word;
    end

    assign entry[i] = stored;
  end

  // Read pointer
  assign read_next = read_binary + 3'd1;

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  lpm_sync #(.WIDTH(3)) u_write_gray_sync (
    .clk(clk_core),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  lpm_sync u_clearing_sync (
    .clk(clk_core),
    .rst_n(read_rst_n),
    .d(write_clearing),
    .q(clearing_sync)
  );

  // Open the read side once the write side has been seen in reset and out again.
  // The read side leaves reset far sooner than the write side and would otherwise
  // take a write pointer from before the reset as new words.
  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      clear_seen <= 1'b0;
      read_open <= 1'b0;
    end else begin
      clear_seen <= clear_seen || clearing_sync;
      read_open <= read_open || (clear_seen && !clearing_sync);
    end
  end

  assign read_valid = read_open && (read_gray != write_gray_sync);
  assign read_word = entry[read_binary[1:0]];

endmodule
