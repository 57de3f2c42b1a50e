// Next-hop read and result

module lpm_replica_next_hop
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lookup_valid,
  input  logic [7:0]  index,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [31:0] write_data,
  input  logic        result_valid,
  input  logic [11:0] result_tag,
  input  logic        lookup_error,
  output ecc_status_t status_q,
  output logic [7:0]  row_q,
  output logic        result_valid_q,
  output logic [11:0] result_tag_q,
  output logic        result_hit_q,
  output logic        result_error_q,
  output logic [23:0] result_next_hop_q
);

  logic        read;
  logic        read_q;
  logic [7:0]  read_row_q;
  logic [7:0]  address;
  logic [31:0] read_data;
  logic [24:0] data;
  ecc_status_t status;
  logic        used_q;
  logic [23:0] next_hop_q;
  logic        route_q;
  logic        error;
  logic        hit;

  // Row 0 means no route, so it is not read
  assign read = lookup_valid & (|index);

  // Address edge
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= read;
  end

  always_ff @(posedge clk) begin
    read_row_q <= index;
  end

  assign address = write_enable ? write_row : index;

  lpm_sram_256x32 u_sram (
    .clk(clk),
    .enable(read | write_enable),
    .write(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  lpm_secded_decoder #(
    .DATA_BITS(NEXT_HOP_DATA),
    .CHECK_BITS(NEXT_HOP_CHECK),
    .MASKS(NEXT_HOP_MASKS),
    .USED_BITS(25)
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
    next_hop_q <= data[23:0];
    route_q <= data[24];
    row_q <= read_row_q;
  end

  // Result edge, with the tag cleared between results because the tag pipeline has no reset
  assign error = lookup_error | status_q.uncorrectable;
  assign hit = used_q & route_q & ~error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_tag_q <= '0;
      result_hit_q <= 1'b0;
      result_error_q <= 1'b0;
      result_next_hop_q <= '0;
    end else begin
      result_valid_q <= result_valid;
      result_tag_q <= result_valid ? result_tag : '0;
      result_hit_q <= hit;
      result_error_q <= error;
      result_next_hop_q <= hit ? next_hop_q : '0;
    end
  end

endmodule
