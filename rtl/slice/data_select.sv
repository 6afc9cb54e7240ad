// ============================================================================
// data_select.sv : way select, SEC-DED correction, permission check
// ============================================================================

module data_select
  import atc_pkg::*;
  import atc_slice_pkg::*;
(
  input  logic [NUM_WAYS-1:0]                  hit,
  input  logic [NUM_WAYS-1:0][DATA_WORD_W-1:0] word,
  input  logic                                 write,

  output logic                                 hit_any,
  output logic [NUM_WAYS-1:0]                  hit_way,
  output logic [PPN_W-1:0]                     ppn,
  output logic                                 denied,
  output logic                                 corrected,
  output logic                                 uncorrectable
);

  logic [DATA_WORD_W-1:0] selected;
  logic [PAYLOAD_W-1:0]   payload;
  logic [1:0]             perm;

  // ==========================================================================
  // Way select
  // ==========================================================================

  // A page is installed in one way only; the lowest way wins should two ever hit
  assign hit_any = hit != '0;

  first_one #(
    .WIDTH (NUM_WAYS)
  ) u_first_hit (
    .request (hit),
    .first   (hit_way)
  );

  always_comb begin
    selected = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      selected = selected | ({DATA_WORD_W{hit_way[w]}} & word[w]);
    end
  end

  // ==========================================================================
  // SEC-DED and permissions
  // ==========================================================================

  secded_decode u_decode (
    .word          (selected),
    .payload       (payload),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign ppn    = payload[PPN_W-1:0];
  assign perm   = payload[PERM_LSB +: 2];
  assign denied = !perm[PERM_READ] || (write && !perm[PERM_WRITE]);

endmodule
