// ============================================================================
// secded_encode.sv : SEC-DED check bits for a data word
// ============================================================================

module secded_encode
  import atc_slice_pkg::*;
(
  input  logic [ECC_DATA_W-1:0]  data,
  output logic [DATA_WORD_W-1:0] word
);

  logic [ECC_CHECK_W-1:0] check;

  // Hamming check bits
  for (genvar i = 0; i < ECC_CHECK_W; i++) begin : g_check
    localparam logic [ECC_DATA_W-1:0] MASK = ecc_mask(i);
    assign check[i] = ^(data & MASK);
  end

  // Overall parity makes the whole word even
  assign word[ECC_DATA_W-1:0]                    = data;
  assign word[ECC_CHECK_LSB +: ECC_CHECK_W]      = check;
  assign word[ECC_PARITY]                        = ^{check, data};

endmodule
