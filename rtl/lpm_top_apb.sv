// APB registers

module lpm_top_apb
  import lpm_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         core_reset,
  input  logic         init_done_core,
  input  logic         fifo_write_ready,
  input  logic         fifo_full,
  input  logic         fifo_empty,
  output logic         push,
  output logic [139:0] push_word,

  input  logic [31:0]  corrected_count,
  input  logic [31:0]  uncorrected_count,
  input  logic [16:0]  location,
  input  logic         corrected_changed,
  input  logic         uncorrected_changed,
  output logic         rearm
);

  localparam logic [9:0] INFO = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] IRQ_ENABLE = 10'h002;
  localparam logic [9:0] CMD_DATA0 = 10'h004;
  localparam logic [9:0] CMD_TARGET = 10'h008;
  localparam logic [9:0] CMD_PUSH = 10'h009;
  localparam logic [9:0] CORRECTED_COUNT = 10'h00c;
  localparam logic [9:0] UNCORRECTED_COUNT = 10'h00d;
  localparam logic [9:0] ERR_LOCATION = 10'h00e;

  logic [9:0] word;
  logic access;
  logic write;
  logic push_access;
  logic push_reject;
  logic init_done;

  logic [3:0] data_clk;
  logic [3:0][31:0] data;
  logic target_clk;
  logic [3:0] target;
  logic [7:0] row;
  logic raw;
  logic [127:0] codeword;

  logic [1:0] irq_enable;
  logic [1:0] sticky;
  logic [31:0] read_value;
  logic ready_q;

  (* keep *) logic push_while_full;
  (* keep *) logic status_read_select;
  (* keep *) logic status_write_strobe;

  // Decode the access
  assign word = paddr[11:2];
  assign access = psel && penable && pready;
  assign write = access && pwrite;

  // Answer every access in one cycle once out of reset
  // pready falls with the synchronized reset, just before the edge at which the registers
  // clear, and rises one cycle after it.
  always_ff @(posedge pclk) begin
    ready_q <= rst_n;
  end

  assign pready = ready_q & rst_n;

  // Stage the command words
  for (genvar i = 0; i < 4; i++) begin : g_data
    lpm_clock_gate u_data_gate (
      .clk(pclk),
      .enable(!rst_n || (write && word == CMD_DATA0 + 10'(i))),
      .test_enable(scan_en),
      .gated_clk(data_clk[i])
    );

    logic [31:0] stored;

    always_ff @(posedge data_clk[i]) begin
      if (!rst_n)
        stored <= '0;
      else
        stored <= pwdata;
    end

    assign data[i] = stored;
  end

  lpm_clock_gate u_target_gate (
    .clk(pclk),
    .enable(!rst_n || (write && word == CMD_TARGET)),
    .test_enable(scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!rst_n) begin
      target <= '0;
      row <= '0;
      raw <= 1'b0;
    end else begin
      target <= pwdata[3:0];
      row <= pwdata[15:8];
      raw <= pwdata[31];
    end
  end

  // Encode and push
  lpm_top_encoder u_encoder (
    .target(target),
    .raw(raw),
    .data(data),
    .codeword(codeword)
  );

  assign push_access = write && word == CMD_PUSH;
  assign push_reject = fifo_full || core_reset || !fifo_write_ready;
  assign push = push_access && !push_reject;
  assign push_word = {target, row, codeword};
  assign pslverr = push_access && push_reject;
  assign push_while_full = push_access && fifo_full;

  // Status and interrupt
  assign status_read_select = psel && !pwrite && word == STATUS;
  assign status_write_strobe = write && word == STATUS;

  // Synchronize init_done under the core reset
  // The APB reset leaves the core as it is, so it must not clear this bit.
  lpm_sync u_init_done_sync (
    .clk(pclk),
    .rst_n(!core_reset),
    .d(init_done_core),
    .q(init_done)
  );

  // Let a new count win over a clear in the same cycle
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sticky <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      sticky[0] <= corrected_changed || (sticky[0] && !(status_write_strobe && pwdata[8]));
      sticky[1] <= uncorrected_changed || (sticky[1] && !(status_write_strobe && pwdata[9]));
      if (write && word == IRQ_ENABLE)
        irq_enable <= pwdata[9:8];
      irq <= |(sticky & irq_enable);
    end
  end

  assign rearm = write && word == ERR_LOCATION;

  // Read back
  always_comb begin
    read_value = '0;
    if (status_read_select)
      read_value = {22'b0, sticky, 4'b0, fifo_empty, fifo_full, core_reset, init_done};
    else if (word == INFO)
      read_value = {20'b0, 4'd8, 4'b0, 4'(HASH_WAYS)};
    else if (word == IRQ_ENABLE)
      read_value = {22'b0, irq_enable, 8'b0};
    else if (word >= CMD_DATA0 && word < CMD_TARGET)
      read_value = data[word[1:0]];
    else if (word == CMD_TARGET)
      read_value = {raw, 15'b0, row, 4'b0, target};
    else if (word == CORRECTED_COUNT)
      read_value = corrected_count;
    else if (word == UNCORRECTED_COUNT)
      read_value = uncorrected_count;
    else if (word == ERR_LOCATION)
      read_value = {location[16:15], 15'b0, location[14:0]};
  end

  assign prdata = (psel && !pwrite) ? read_value : '0;

endmodule
