// ============================================================================
// install_prep.sv : filled entry choice, install words and victim way
// ============================================================================

module install_prep
  import atc_pkg::*;
  import atc_slice_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Entry table
  input  logic [ENTRIES-1:0]              entry_filled,
  input  logic [ENTRIES-1:0]              entry_fault,
  input  logic [ENTRIES-1:0]              entry_stale,
  input  logic [ENTRIES-1:0][IFACE_W-1:0] entry_iface,
  input  logic [ENTRIES-1:0][VPN_W-1:0]   entry_vpn,
  input  logic [ENTRIES-1:0][EPOCH_W-1:0] entry_epoch,
  input  logic [ENTRIES-1:0]              entry_trusted,
  input  logic [ENTRIES-1:0]              entry_locked,
  input  logic [ENTRIES-1:0][PPN_W-1:0]   entry_ppn,
  input  logic [ENTRIES-1:0][1:0]         entry_perm,
  output logic [ENTRIES-1:0]              answer_now,

  // Invalidate and error injection
  input  logic                            inval_valid,
  input  logic [IFACE_W-1:0]              inval_iface,
  input  logic [EPOCH_W-1:0]              inval_epoch,
  input  logic [2:0]                      inject,

  // Victim choice
  output logic [SET_W-1:0]                victim_set,
  input  logic [1:0]                      victim_way,

  // Install
  output logic                            install_ready,
  output logic [ENTRIES-1:0]              install_entry,
  output logic [SET_W-1:0]                install_set,
  output logic [1:0]                      install_way,
  output logic [TAG_WORD_W-1:0]           install_tag_word,
  output logic [DATA_WORD_W-1:0]          install_data_word,
  input  logic                            install_take
);

  logic [ENTRIES-1:0]     busy;
  logic [ENTRIES-1:0]     candidate;
  logic [ENTRIES-1:0]     grant;
  logic                   pick_answer;
  logic                   prepared_load;

  logic [IFACE_W-1:0]     pick_iface;
  logic [VPN_W-1:0]       pick_vpn;
  logic [EPOCH_W-1:0]     pick_epoch;
  logic                   pick_trusted;
  logic                   pick_locked;
  logic [PPN_W-1:0]       pick_ppn;
  logic [1:0]             pick_perm;
  logic [TAG_WORD_W-2:0]  pick_tag_body;

  logic                   prepared_valid;
  logic [ENTRIES-1:0]     prepared_entry;
  logic [SET_W-1:0]       prepared_set;
  logic [TAG_WORD_W-2:0]  prepared_tag_body;
  logic [PAYLOAD_W-1:0]   prepared_payload;
  logic [DATA_WORD_W-1:0] prepared_data_word;
  logic                   prepared_drop;
  logic                   prepared_advance;
  logic                   prepared_free;
  logic                   prepared_clk;

  logic                   install_valid;
  logic                   install_drop;
  logic                   install_clk;

  // ==========================================================================
  // Entry choice
  // ==========================================================================

  // A faulted or stale entry is answered without an install and needs no free stage
  assign busy      = ({ENTRIES{prepared_valid}} & prepared_entry) |
                     ({ENTRIES{install_valid}} & install_entry);
  assign candidate = entry_filled & ~busy &
                     (entry_fault | entry_stale | {ENTRIES{prepared_free}});

  rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate),
    .advance (candidate != '0),
    .grant   (grant)
  );

  // No entry is prepared while an invalidate is taken, because the entries that it makes
  // stale show it only from the next cycle
  assign pick_answer   = (grant & (entry_fault | entry_stale)) != '0;
  assign answer_now    = pick_answer ? grant : '0;
  assign prepared_load = candidate != '0 && !pick_answer && !inval_valid;

  // ==========================================================================
  // Fields of the chosen entry
  // ==========================================================================

  always_comb begin
    pick_iface   = '0;
    pick_vpn     = '0;
    pick_epoch   = '0;
    pick_trusted = 1'b0;
    pick_locked  = 1'b0;
    pick_ppn     = '0;
    pick_perm    = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_iface   = pick_iface | ({IFACE_W{grant[e]}} & entry_iface[e]);
      pick_vpn     = pick_vpn | ({VPN_W{grant[e]}} & entry_vpn[e]);
      pick_epoch   = pick_epoch | ({EPOCH_W{grant[e]}} & entry_epoch[e]);
      pick_trusted = pick_trusted | (grant[e] & entry_trusted[e]);
      pick_locked  = pick_locked | (grant[e] & entry_locked[e]);
      pick_ppn     = pick_ppn | ({PPN_W{grant[e]}} & entry_ppn[e]);
      pick_perm    = pick_perm | ({2{grant[e]}} & entry_perm[e]);
    end
  end

  assign pick_tag_body = tag_body(pick_iface, pick_vpn, pick_epoch, pick_trusted, pick_locked);

  // ==========================================================================
  // Prepared stage
  // ==========================================================================

  // An invalidate that makes the prepared line stale drops it; the entry is then answered
  assign prepared_drop    = prepared_valid && inval_valid &&
                            prepared_tag_body[TAG_IFACE_LSB +: IFACE_W] == inval_iface &&
                            prepared_tag_body[TAG_EPOCH_LSB +: EPOCH_W] != inval_epoch;
  assign prepared_advance = prepared_valid && !prepared_drop && !install_valid;
  assign prepared_free    = !prepared_valid || !install_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared_valid <= 1'b0;
    end else begin
      prepared_valid <= prepared_load || (prepared_valid && !prepared_advance && !prepared_drop);
    end
  end

  clock_gate u_prepared_gate (
    .clk         (clk),
    .enable      (prepared_load),
    .test_enable (scan_en),
    .gated_clk   (prepared_clk)
  );

  always_ff @(posedge prepared_clk) begin
    prepared_entry    <= grant;
    prepared_set      <= set_of(pick_iface, pick_vpn);
    prepared_tag_body <= pick_tag_body;
    prepared_payload  <= {pick_perm, pick_ppn};
  end

  secded_encode u_encode (
    .data ({(ECC_DATA_W-PAYLOAD_W)'(0), prepared_payload}),
    .word (prepared_data_word)
  );

  // ==========================================================================
  // Install stage
  // ==========================================================================

  // The victim is read only while no install is waiting, so it sees every earlier install
  assign victim_set    = prepared_set;
  assign install_drop  = install_valid && inval_valid &&
                         install_tag_word[TAG_IFACE_LSB +: IFACE_W] == inval_iface &&
                         install_tag_word[TAG_EPOCH_LSB +: EPOCH_W] != inval_epoch;
  assign install_ready = install_valid && !inval_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
    end else begin
      install_valid <= prepared_advance || (install_valid && !install_take && !install_drop);
    end
  end

  clock_gate u_install_gate (
    .clk         (clk),
    .enable      (prepared_advance),
    .test_enable (scan_en),
    .gated_clk   (install_clk)
  );

  // Injected errors: bit 0 flips data bit 0, bit 1 data bits 0 and 1, bit 2 the tag parity
  always_ff @(posedge install_clk) begin
    install_entry     <= prepared_entry;
    install_set       <= prepared_set;
    install_way       <= victim_way;
    install_tag_word  <= {(^prepared_tag_body) ^ inject[2], prepared_tag_body};
    install_data_word <= prepared_data_word ^ DATA_WORD_W'({inject[1], inject[0] | inject[1]});
  end

endmodule
