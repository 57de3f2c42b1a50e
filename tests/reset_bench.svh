// Clocks, ports, the top and one APB access, shared by the reset benches
// The bench that includes this file inside its module names itself in BENCH and counts unknown reads in unknowns.

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime PCLK_PERIOD = 10.0;

  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] CMD_DATA0 = 12'h010;
  localparam logic [11:0] CMD_TARGET = 12'h020;
  localparam logic [11:0] CMD_PUSH = 12'h024;
  localparam logic [11:0] CORRECTED_COUNT = 12'h030;
  localparam logic [11:0] UNCORRECTED_COUNT = 12'h034;
  localparam logic [11:0] ERR_LOCATION = 12'h038;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;

  logic [7:0] key_valid;
  logic [7:0] key_ready;
  logic [7:0][31:0] key_addr;
  logic [7:0][11:0] key_tag;
  logic [7:0] result_valid;
  logic [7:0][11:0] result_tag;
  logic [7:0] result_hit;
  logic [7:0] result_error;
  logic [7:0][23:0] result_next_hop;

  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic [5:0] scan_out;

  int unknowns = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  elgafar_lpm dut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .pclk(pclk), .presetn(presetn),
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
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(6'b0), .scan_out(scan_out)
  );

  // Do one APB access and check that its read data and response are known
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read);
    @(posedge pclk);
    #1;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 'x;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do
      @(posedge pclk);
    while (pready !== 1'b1);
    read = prdata;
    if ($isunknown(pslverr) || !write && $isunknown(prdata)) begin
      unknowns++;
      $display("%s: %s of 0x%03h gave prdata %h pslverr %b", BENCH, write ? "write" : "read", address, prdata,
               pslverr);
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
    pwrite = 'x;
    pwdata = 'x;
  endtask
