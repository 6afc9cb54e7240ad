// ============================================================================
// secded_decode.sv : SEC-DED syndrome and error class of a data word
// ============================================================================

module secded_decode
  import atc_slice_pkg::*;
(
  input  logic [DATA_WORD_W-1:0] word,
  output logic [ECC_CHECK_W-1:0] syndrome,
  output logic                   corrected,
  output logic                   uncorrectable
);

  logic [ECC_DATA_W-1:0] data;
  logic                  odd;

  assign data = word[ECC_DATA_W-1:0];

  // Syndrome
  for (genvar i = 0; i < ECC_CHECK_W; i++) begin : g_syndrome
    localparam logic [ECC_DATA_W-1:0] MASK = ecc_mask(i);
    assign syndrome[i] = word[ECC_CHECK_LSB+i] ^ (^(data & MASK));
  end

  assign odd = ^word;

  // An odd count is one error; an even count with a syndrome is two
  assign corrected     = odd;
  assign uncorrectable = !odd && syndrome != '0;

endmodule
