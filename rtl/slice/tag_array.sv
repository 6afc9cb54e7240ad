// ============================================================================
// tag_array.sv : four tag macros, one per way
// ============================================================================

module tag_array
  import atc_pkg::*;
  import atc_slice_pkg::*;
(
  input  logic                                clk,
  input  logic [SET_W-1:0]                    set,
  input  logic [NUM_WAYS-1:0]                 enable,
  input  logic [NUM_WAYS-1:0]                 write,
  input  logic [TAG_WORD_W-1:0]               write_word,
  output logic [NUM_WAYS-1:0][TAG_WORD_W-1:0] read_word
);

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    sram_256x34 u_sram (
      .clk        (clk),
      .enable     (enable[w]),
      .write      (write[w]),
      .address    (set),
      .write_data (write_word),
      .read_data  (read_word[w])
    );
  end

endmodule
