// Hsiao SEC-DED decoder

module lpm_secded_decoder
  import lpm_pkg::*;
#(
  parameter int DATA_BITS = NODE_DATA,
  parameter int CHECK_BITS = NODE_CHECK,
  parameter logic [7:0][119:0] MASKS = NODE_MASKS,
  parameter int USED_BITS = DATA_BITS
) (
  input  logic [DATA_BITS+CHECK_BITS-1:0] codeword,
  output logic [USED_BITS-1:0]            data,
  output ecc_status_t                     status
);

  logic [DATA_BITS-1:0]  stored_data;
  logic [CHECK_BITS-1:0] stored_check;
  logic [CHECK_BITS-1:0] syndrome;
  logic [USED_BITS-1:0]  flip;
  logic                  odd;

  assign stored_data = codeword[DATA_BITS-1:0];
  assign stored_check = codeword[DATA_BITS+CHECK_BITS-1:DATA_BITS];

  // Recompute the check bits
  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++)
      syndrome[j] = stored_check[j] ^ (^(stored_data & MASKS[j][DATA_BITS-1:0]));
  end

  // Match the syndrome against the columns of the used bits
  for (genvar i = 0; i < USED_BITS; i++) begin : g_data
    logic [CHECK_BITS-1:0] column;

    always_comb begin
      for (int j = 0; j < CHECK_BITS; j++)
        column[j] = MASKS[j][i];
    end

    assign flip[i] = syndrome == column;
  end

  assign data = stored_data[USED_BITS-1:0] ^ flip;

  // Classify by parity, which is faster than gathering the matches. Every column has odd weight, so the
  // parity of the whole codeword equals that of the syndrome. Each code also uses every odd column of
  // weight 3 or more, so an odd syndrome always names one data or check bit.
  assign odd = ^codeword;
  assign status.corrected = odd;
  assign status.uncorrectable = (|syndrome) & ~odd;

endmodule
