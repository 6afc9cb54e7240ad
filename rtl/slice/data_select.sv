// ============================================================================
// data_select.sv : way select, SEC-DED correction, permission check
// ============================================================================

module data_select
  import atc_pkg::*;
  import atc_slice_pkg::*;
(
  input  logic [NUM_WAYS-1:0]                  hit,
  input  logic [NUM_WAYS-1:0][PAYLOAD_W-1:0]   way_payload,
  input  logic [NUM_WAYS-1:0][ECC_CHECK_W-1:0] way_syndrome,
  input  logic [NUM_WAYS-1:0]                  way_corrected,
  input  logic [NUM_WAYS-1:0]                  way_uncorrectable,
  input  logic                                 write,

  output logic                                 hit_any,
  output logic [NUM_WAYS-1:0]                  hit_way,
  output logic [PPN_W-1:0]                     ppn,
  output logic                                 denied,
  output logic                                 corrected,
  output logic                                 uncorrectable
);

  logic [PAYLOAD_W-1:0]   selected;
  logic [ECC_CHECK_W-1:0] syndrome;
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
    selected      = '0;
    syndrome      = '0;
    corrected     = 1'b0;
    uncorrectable = 1'b0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      selected      = selected | ({PAYLOAD_W{hit_way[w]}} & way_payload[w]);
      syndrome      = syndrome | ({ECC_CHECK_W{hit_way[w]}} & way_syndrome[w]);
      corrected     = corrected | (hit_way[w] & way_corrected[w]);
      uncorrectable = uncorrectable | (hit_way[w] & way_uncorrectable[w]);
    end
  end

  // ==========================================================================
  // Correction and permissions
  // ==========================================================================

  // Only the payload bits are corrected; the attribute bits are zero and unused
  for (genvar j = 0; j < PAYLOAD_W; j++) begin : g_correct
    localparam logic [ECC_CHECK_W-1:0] POSITION = ecc_position(j);
    assign payload[j] = selected[j] ^ (corrected && syndrome == POSITION);
  end

  assign ppn    = payload[PPN_W-1:0];
  assign perm   = payload[PERM_LSB +: 2];
  assign denied = !perm[PERM_READ] || (write && !perm[PERM_WRITE]);

endmodule
