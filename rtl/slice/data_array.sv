// ============================================================================
// data_array.sv : four data macros and the stage-5 decoded word register
// ============================================================================

module data_array
  import atc_pkg::*;
  import atc_slice_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic [SET_W-1:0]                     set,
  input  logic [NUM_WAYS-1:0]                  enable,
  input  logic [NUM_WAYS-1:0]                  write,
  input  logic [DATA_WORD_W-1:0]               write_word,

  // Registered payload and SEC-DED syndrome of every way
  input  logic                                 capture,
  output logic [NUM_WAYS-1:0][PAYLOAD_W-1:0]   payload,
  output logic [NUM_WAYS-1:0][ECC_CHECK_W-1:0] syndrome,
  output logic [NUM_WAYS-1:0]                  corrected,
  output logic [NUM_WAYS-1:0]                  uncorrectable
);

  logic [NUM_WAYS-1:0][DATA_WORD_W-1:0] read_word;
  logic [NUM_WAYS-1:0][ECC_CHECK_W-1:0] read_syndrome;
  logic [NUM_WAYS-1:0]                  read_corrected;
  logic [NUM_WAYS-1:0]                  read_uncorrectable;
  logic                                 capture_clk;

  // The syndrome of every way is formed in stage 5, before the hit is known, so that
  // stage 6 holds only the way select and the correction
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable[w]),
      .write      (write[w]),
      .address    (set),
      .write_data (write_word),
      .read_data  (read_word[w])
    );

    secded_decode u_decode (
      .word          (read_word[w]),
      .syndrome      (read_syndrome[w]),
      .corrected     (read_corrected[w]),
      .uncorrectable (read_uncorrectable[w])
    );
  end

  // The macros change their outputs at every access and give X when idle, so the
  // words are held only from a lookup's read
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_capture
    always_ff @(posedge capture_clk) begin
      payload[w]       <= read_word[w][PAYLOAD_W-1:0];
      syndrome[w]      <= read_syndrome[w];
      corrected[w]     <= read_corrected[w];
      uncorrectable[w] <= read_uncorrectable[w];
    end
  end

endmodule
