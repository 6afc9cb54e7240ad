// ============================================================================
// data_array.sv : four data macros and the stage-5 data word register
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

  input  logic                                 capture,
  output logic [NUM_WAYS-1:0][DATA_WORD_W-1:0] word
);

  logic [NUM_WAYS-1:0][DATA_WORD_W-1:0] read_word;
  logic                                 capture_clk;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable[w]),
      .write      (write[w]),
      .address    (set),
      .write_data (write_word),
      .read_data  (read_word[w])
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

  always_ff @(posedge capture_clk) begin
    word <= read_word;
  end

endmodule
