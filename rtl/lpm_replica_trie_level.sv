// Trie level read and correction

module lpm_replica_trie_level
  import lpm_pkg::*;
#(
  parameter int ADDRESS_BITS = 8,
  parameter int INDEX_BITS = 8,
  parameter bit CHILDREN = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic [INDEX_BITS-1:0]   carry,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_row,
  input  logic [63:0]             write_data,
  output node_t                   node,
  output logic                    used_q,
  output logic [INDEX_BITS-1:0]   carry_q,
  output ecc_status_t             status_q,
  output logic [7:0]              row_q
);

  logic                     read_q;
  logic [INDEX_BITS-1:0]    read_carry_q;
  logic [ADDRESS_BITS-1:0]  read_row_q;
  logic [ADDRESS_BITS-1:0]  used_row_q;
  logic [ADDRESS_BITS-1:0]  address;
  logic [63:0]              read_data;
  ecc_status_t              status;
  logic [15:0]              leaf_bitmap_q;
  logic [INDEX_BITS-1:0]    leaf_base_q;
  logic [15:0]              child_bitmap_q;
  logic [7:0]               child_base_q;

  // Level 3 leaves the child fields unread
  logic [40+INDEX_BITS-1:0] data;

  // Address edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= read;
  end

  always_ff @(posedge clk) begin
    read_carry_q <= carry;
    read_row_q <= read_address;
  end

  assign address = write_enable ? write_row : read_address;

  if (ADDRESS_BITS == 7) begin : g_rows128
    lpm_sram_128x64 u_sram (
      .clk(clk),
      .enable(read | write_enable),
      .write(write_enable),
      .address(address),
      .write_data(write_data),
      .read_data(read_data)
    );
  end else begin : g_rows256
    lpm_sram_256x64 u_sram (
      .clk(clk),
      .enable(read | write_enable),
      .write(write_enable),
      .address(address),
      .write_data(write_data),
      .read_data(read_data)
    );
  end

  lpm_secded_decoder #(
    .DATA_BITS(NODE_DATA),
    .CHECK_BITS(NODE_CHECK),
    .MASKS(NODE_MASKS),
    .USED_BITS(40 + INDEX_BITS)
  ) u_decoder (
    .codeword(read_data),
    .data(data),
    .status(status)
  );

  // Read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= 1'b0;
      status_q <= '0;
    end else begin
      used_q <= read_q;
      status_q <= read_q ? status : '0;
    end
  end

  always_ff @(posedge clk) begin
    leaf_bitmap_q <= data[31:16];
    leaf_base_q <= data[40+INDEX_BITS-1:40];
    carry_q <= read_carry_q;
    used_row_q <= read_row_q;
  end

  // Register the child fields only where the walk can go deeper
  if (CHILDREN) begin : g_children
    always_ff @(posedge clk) begin
      child_bitmap_q <= data[15:0];
      child_base_q <= data[39:32];
    end
  end else begin : g_leaves_only
    assign child_bitmap_q = '0;
    assign child_base_q = '0;
  end

  assign row_q = 8'(used_row_q);

  assign node.child_bitmap = child_bitmap_q;
  assign node.leaf_bitmap = leaf_bitmap_q;
  assign node.child_base = child_base_q;
  assign node.leaf_base = 10'(leaf_base_q);

endmodule
