// ============================================================================
// secded_decode.sv : SEC-DED syndrome, payload correction and error flags
// ============================================================================

module secded_decode
  import atc_slice_pkg::*;
(
  input  logic [DATA_WORD_W-1:0] word,
  output logic [PAYLOAD_W-1:0]   payload,
  output logic                   corrected,
  output logic                   uncorrectable
);

  logic [ECC_DATA_W-1:0]  data;
  logic [ECC_CHECK_W-1:0] syndrome;
  logic                   odd;

  assign data = word[ECC_DATA_W-1:0];

  // Syndrome
  for (genvar i = 0; i < ECC_CHECK_W; i++) begin : g_syndrome
    localparam logic [ECC_DATA_W-1:0] MASK = ecc_mask(i);
    assign syndrome[i] = word[ECC_CHECK_LSB+i] ^ (^(data & MASK));
  end

  assign odd = ^word;

  // Correction of the payload bits only; the attribute bits are zero and unused
  for (genvar j = 0; j < PAYLOAD_W; j++) begin : g_correct
    localparam logic [ECC_CHECK_W-1:0] POSITION = ecc_position(j);
    assign payload[j] = data[j] ^ (odd && syndrome == POSITION);
  end

  // An odd count is one error; an even count with a syndrome is two
  assign corrected     = odd;
  assign uncorrectable = !odd && syndrome != '0;

endmodule
