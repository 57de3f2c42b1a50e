// Hash way read and correction

module lpm_replica_hash
  import lpm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lookup_valid,
  input  logic [15:0]                 front_key,
  input  logic [9:0]                  group,
  input  logic [HASH_WAYS-1:0]        write_enable,
  input  logic [7:0]                  write_row,
  input  logic [127:0]                write_data,
  output logic                        used_q,
  output logic [ENTRIES-1:0][15:0]    entry_key_q,
  output logic [ENTRIES-1:0][9:0]     entry_group_q,
  output logic [ENTRIES-1:0][4:0]     entry_length_q,
  output logic [ENTRIES-1:0][7:0]     entry_next_hop_q,
  output ecc_status_t [HASH_WAYS-1:0] status_q,
  output logic [HASH_WAYS-1:0][7:0]   row_q
);

  logic                           read;
  logic                           read_q;
  logic [25:0]                    hash_input;
  logic [HASH_WAYS-1:0][7:0]      hash_row;
  logic [HASH_WAYS-1:0][7:0]      read_row_q;
  logic [HASH_WAYS-1:0][127:0]    read_data;
  logic [HASH_WAYS-1:0][119:0]    data;
  ecc_status_t [HASH_WAYS-1:0]    status;
  hash_entry_t [ENTRIES-1:0]      entry;

  // Keep the pending flops although nothing reads them in A0. The B0 stepping gates each hit with
  // them from spare cells and could not rebuild their correction logic in metal.
  (* keep *) logic [ENTRIES-1:0] hash_pending_q;

  // Group 0 means no back route, so the ways are not read
  assign read = lookup_valid & (|group);
  assign hash_input = {front_key, group};

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= read;
  end

  for (genvar way = 0; way < HASH_WAYS; way++) begin : g_way
    logic [7:0] address;

    // Hash the key and group into a row
    always_comb begin
      for (int j = 0; j < 8; j++)
        hash_row[way][j] = ^(HASH_MATRIX[way][j] & hash_input);
    end

    always_ff @(posedge clk) begin
      read_row_q[way] <= hash_row[way];
    end

    assign address = write_enable[way] ? write_row : hash_row[way];

    lpm_sram_256x128 u_sram (
      .clk(clk),
      .enable(read | write_enable[way]),
      .write(write_enable[way]),
      .address(address),
      .write_data(write_data),
      .read_data(read_data[way])
    );

    lpm_secded_decoder #(
      .DATA_BITS(HASH_DATA),
      .CHECK_BITS(HASH_CHECK),
      .MASKS(HASH_MASKS)
    ) u_decoder (
      .codeword(read_data[way]),
      .data(data[way]),
      .status(status[way])
    );

    for (genvar slot = 0; slot < 3; slot++) begin : g_entry
      assign entry[3*way+slot] = data[way][40*slot+39:40*slot];
    end
  end

  // Read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= 1'b0;
      status_q <= '0;
    end else begin
      used_q <= read_q;
      for (int way = 0; way < HASH_WAYS; way++)
        status_q[way] <= read_q ? status[way] : '0;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= read_row_q;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_key_q[e] <= entry[e].front_key;
      entry_group_q[e] <= entry[e].group;
      entry_length_q[e] <= entry[e].back_length;
      entry_next_hop_q[e] <= entry[e].next_hop_index;
      hash_pending_q[e] <= entry[e].pending;
    end
  end

endmodule
