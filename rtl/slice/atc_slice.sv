// ============================================================================
// atc_slice.sv : translation cache slice partition
// ============================================================================

module atc_slice
  import atc_pkg::*;
  import atc_slice_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Lookup in
  input  logic        lkp_valid,
  input  logic        lkp_port,
  input  logic [7:0]  lkp_tag,
  input  logic [5:0]  lkp_iface,
  input  logic [27:0] lkp_vpn,
  input  logic [3:0]  lkp_epoch,
  input  logic        lkp_trusted,
  input  logic        lkp_write,
  input  logic        lkp_locked,
  output logic        lkp_credit,

  // Response out
  output logic        rsp_valid,
  output logic        rsp_port,
  output logic [7:0]  rsp_tag,
  output logic [35:0] rsp_ppn,
  output logic [5:0]  rsp_iface,
  output logic [3:0]  rsp_epoch,
  output logic [5:0]  rsp_status,
  input  logic [1:0]  rsp_credit,

  // Miss out
  output logic        miss_valid,
  output logic [4:0]  miss_entry,
  output logic [5:0]  miss_iface,
  output logic [27:0] miss_vpn,
  output logic        miss_trusted,
  output logic        miss_write,
  input  logic        miss_credit,

  // Fill in
  input  logic        fill_valid,
  input  logic [4:0]  fill_entry,
  input  logic [35:0] fill_ppn,
  input  logic [1:0]  fill_perm,
  input  logic        fill_fault,

  // Invalidate
  input  logic        inval_valid,
  input  logic [5:0]  inval_iface,
  input  logic [3:0]  inval_epoch,
  output logic        inval_done_valid,
  output logic [5:0]  inval_done_iface,

  // Configuration and error events
  input  logic [2:0]  cfg_inject,
  output logic        err_corrected,
  output logic        err_uncorrectable,
  output logic        err_parity,
  output logic        err_idle_fill,

  // Scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  lookup_t                              lkp_request;
  logic [IFACE_W-1:0]                   fresh_iface;
  logic [EPOCH_W-1:0]                   fresh_epoch;
  logic                                 fresh_stale;
  logic                                 head_valid;
  lookup_t                              head_request;
  logic                                 head_stale;
  logic                                 head_pop;

  logic [1:0]                           credit_available;
  logic                                 install_ready;
  logic [SET_W-1:0]                     install_set;
  logic [1:0]                           install_way;
  logic [TAG_WORD_W-1:0]                install_tag_word;
  logic [DATA_WORD_W-1:0]               install_data_word;
  logic                                 install_take;
  logic                                 waiter_ready;
  logic                                 waiter_port;
  logic                                 waiter_take;
  logic                                 walk_active;
  logic [SET_W-1:0]                     walk_set;
  logic                                 walk_take;

  logic [SET_W-1:0]                     sram_set;
  logic [NUM_WAYS-1:0]                  tag_enable;
  logic [NUM_WAYS-1:0]                  tag_write;
  logic [NUM_WAYS-1:0]                  data_enable;
  logic [NUM_WAYS-1:0]                  data_write;
  logic [NUM_WAYS-1:0][TAG_WORD_W-1:0]  tag_word;
  logic [NUM_WAYS-1:0][PAYLOAD_W-1:0]   way_payload;
  logic [NUM_WAYS-1:0][ECC_CHECK_W-1:0] way_syndrome;
  logic [NUM_WAYS-1:0]                  way_corrected;
  logic [NUM_WAYS-1:0]                  way_uncorrectable;

  logic                                 s5_lookup;
  logic                                 s5_install;
  logic                                 s5_walk;
  logic [SET_W-1:0]                     s5_set;
  logic [1:0]                           s5_way;
  lookup_t                              s5_request;
  logic                                 s6_lookup;
  logic                                 s6_install;
  logic [SET_W-1:0]                     s6_set;
  logic [1:0]                           s6_way;
  lookup_t                              s6_request;
  logic                                 s6_stale;
  logic                                 s6_miss;
  logic                                 s5_stale_check;
  logic                                 s6_stale_check;

  logic [NUM_WAYS-1:0]                  lookup_valid;
  logic [SET_W-1:0]                     victim_set;
  logic [NUM_WAYS-1:0]                  victim_valid;
  logic [1:0]                           victim_way;
  logic [NUM_WAYS-1:0]                  hit;
  logic [NUM_WAYS-1:0]                  parity_error;
  logic [NUM_WAYS-1:0]                  walk_live;
  logic [NUM_WAYS-1:0][IFACE_W-1:0]     walk_iface;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]     walk_epoch;
  logic [NUM_WAYS-1:0]                  walk_clear;

  logic                                 hit_any;
  logic [NUM_WAYS-1:0]                  hit_way;
  logic [1:0]                           hit_way_index;
  logic [PPN_W-1:0]                     hit_ppn;
  logic                                 denied;
  logic                                 corrected;
  logic                                 uncorrectable;
  logic [NUM_WAYS-1:0]                  uncorrectable_way;

  logic                                 park;
  logic                                 retry;
  logic                                 inval_q_valid;
  logic [IFACE_W-1:0]                   inval_q_iface;
  logic [EPOCH_W-1:0]                   inval_q_epoch;

  logic                                 answer_valid;
  logic                                 answer_port;
  logic [TAG_W-1:0]                     answer_tag;
  logic [PPN_W-1:0]                     answer_ppn;
  logic [IFACE_W-1:0]                   answer_iface;
  logic [EPOCH_W-1:0]                   answer_epoch;
  logic [STATUS_W-1:0]                  answer_status;

  // Chains are stitched in the flow
  assign scan_out = '0;

  // ==========================================================================
  // Input queue and slot arbitration (cycle 4)
  // ==========================================================================

  // Field order of the lookup record
  assign lkp_request = {lkp_port, lkp_tag, lkp_iface, lkp_vpn, lkp_epoch,
                        lkp_trusted, lkp_write, lkp_locked};

  lookup_queue u_lookup_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (lkp_valid),
    .push_request (lkp_request),
    .fresh_iface  (fresh_iface),
    .fresh_epoch  (fresh_epoch),
    .fresh_stale  (fresh_stale),
    .inval_valid  (inval_q_valid),
    .inval_iface  (inval_q_iface),
    .inval_epoch  (inval_q_epoch),
    .head_valid   (head_valid),
    .head_request (head_request),
    .head_stale   (head_stale),
    .pop          (head_pop),
    .credit       (lkp_credit)
  );

  slice_arb u_slice_arb (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_request     (head_request),
    .head_stale       (head_stale),
    .head_pop         (head_pop),
    .rsp_credit       (rsp_credit),
    .credit_available (credit_available),
    .install_ready    (install_ready),
    .install_set      (install_set),
    .install_way      (install_way),
    .install_take     (install_take),
    .waiter_ready     (waiter_ready),
    .waiter_port      (waiter_port),
    .waiter_take      (waiter_take),
    .walk_active      (walk_active),
    .walk_set         (walk_set),
    .walk_take        (walk_take),
    .s5_stale_check   (s5_stale_check),
    .s6_stale_check   (s6_stale_check),
    .hit_any          (hit_any),
    .park             (park),
    .sram_set         (sram_set),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .data_enable      (data_enable),
    .data_write       (data_write),
    .s5_lookup        (s5_lookup),
    .s5_install       (s5_install),
    .s5_walk          (s5_walk),
    .s5_set           (s5_set),
    .s5_way           (s5_way),
    .s5_request       (s5_request),
    .s6_lookup        (s6_lookup),
    .s6_install       (s6_install),
    .s6_set           (s6_set),
    .s6_way           (s6_way),
    .s6_request       (s6_request),
    .s6_stale         (s6_stale),
    .s6_miss          (s6_miss)
  );

  // ==========================================================================
  // Arrays and compare (cycle 5)
  // ==========================================================================

  tag_array u_tag_array (
    .clk        (clk),
    .set        (sram_set),
    .enable     (tag_enable),
    .write      (tag_write),
    .write_word (install_tag_word),
    .read_word  (tag_word)
  );

  data_array u_data_array (
    .clk           (clk),
    .scan_en       (scan_en),
    .set           (sram_set),
    .enable        (data_enable),
    .write         (data_write),
    .write_word    (install_data_word),
    .capture       (s5_lookup),
    .payload       (way_payload),
    .syndrome      (way_syndrome),
    .corrected     (way_corrected),
    .uncorrectable (way_uncorrectable)
  );

  valid_bits u_valid_bits (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_set   (s5_set),
    .lookup_valid (lookup_valid),
    .victim_set   (victim_set),
    .victim_valid (victim_valid),
    .fill         (install_take),
    .fill_set     (install_set),
    .fill_way     (install_way),
    .clear_set    (s6_set),
    .clear_ways   (parity_error | uncorrectable_way | walk_clear),
    .s5_install   (s5_install),
    .s5_set       (s5_set),
    .s5_way       (s5_way),
    .s6_install   (s6_install),
    .s6_set       (s6_set),
    .s6_way       (s6_way)
  );

  tag_match u_tag_match (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .s5_lookup    (s5_lookup),
    .s5_walk      (s5_walk),
    .s5_request   (s5_request),
    .valid_flop   (lookup_valid),
    .tag_word     (tag_word),
    .hit          (hit),
    .parity_error (parity_error),
    .walk_live    (walk_live),
    .walk_iface   (walk_iface),
    .walk_epoch   (walk_epoch)
  );

  // ==========================================================================
  // Select, correct and answer (cycle 6)
  // ==========================================================================

  data_select u_data_select (
    .hit               (hit),
    .way_payload       (way_payload),
    .way_syndrome      (way_syndrome),
    .way_corrected     (way_corrected),
    .way_uncorrectable (way_uncorrectable),
    .write             (s6_request.write),
    .hit_any           (hit_any),
    .hit_way           (hit_way),
    .ppn               (hit_ppn),
    .denied            (denied),
    .corrected         (corrected),
    .uncorrectable     (uncorrectable)
  );

  // An uncorrectable word invalidates its way, so a retry refills it
  assign uncorrectable_way = uncorrectable ? hit_way : '0;
  assign hit_way_index     = {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};

  plru u_plru (
    .clk          (clk),
    .rst_n        (rst_n),
    .victim_set   (victim_set),
    .victim_valid (victim_valid),
    .victim_way   (victim_way),
    .hit          (hit_any),
    .hit_set      (s6_set),
    .hit_way      (hit_way_index),
    .fill         (install_take),
    .fill_set     (install_set),
    .fill_way     (install_way)
  );

  response_out u_response_out (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s6_lookup         (s6_lookup),
    .s6_request        (s6_request),
    .hit_any           (hit_any),
    .hit_ppn           (hit_ppn),
    .denied            (denied),
    .corrected         (corrected),
    .uncorrectable     (uncorrectable),
    .parity_error      (parity_error),
    .retry             (retry),
    .stale             (s6_stale),
    .answer_valid      (answer_valid),
    .answer_port       (answer_port),
    .answer_tag        (answer_tag),
    .answer_ppn        (answer_ppn),
    .answer_iface      (answer_iface),
    .answer_epoch      (answer_epoch),
    .answer_status     (answer_status),
    .rsp_valid         (rsp_valid),
    .rsp_port          (rsp_port),
    .rsp_tag           (rsp_tag),
    .rsp_ppn           (rsp_ppn),
    .rsp_iface         (rsp_iface),
    .rsp_epoch         (rsp_epoch),
    .rsp_status        (rsp_status),
    .err_corrected     (err_corrected),
    .err_uncorrectable (err_uncorrectable),
    .err_parity        (err_parity)
  );

  // ==========================================================================
  // Miss tracker
  // ==========================================================================

  miss_tracker #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lookup_request    (s5_request),
    .miss              (s6_miss),
    .miss_request      (s6_request),
    .park              (park),
    .retry             (retry),
    .inval_valid       (inval_q_valid),
    .inval_iface       (inval_q_iface),
    .inval_epoch       (inval_q_epoch),
    .cfg_inject        (cfg_inject),
    .miss_valid        (miss_valid),
    .miss_entry        (miss_entry),
    .miss_iface        (miss_iface),
    .miss_vpn          (miss_vpn),
    .miss_trusted      (miss_trusted),
    .miss_write        (miss_write),
    .miss_credit       (miss_credit),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_ppn          (fill_ppn),
    .fill_perm         (fill_perm),
    .fill_fault        (fill_fault),
    .err_idle_fill     (err_idle_fill),
    .victim_set        (victim_set),
    .victim_way        (victim_way),
    .install_ready     (install_ready),
    .install_set       (install_set),
    .install_way       (install_way),
    .install_tag_word  (install_tag_word),
    .install_data_word (install_data_word),
    .install_take      (install_take),
    .credit_available  (credit_available),
    .waiter_ready      (waiter_ready),
    .waiter_port       (waiter_port),
    .waiter_take       (waiter_take),
    .answer_valid      (answer_valid),
    .answer_port       (answer_port),
    .answer_tag        (answer_tag),
    .answer_ppn        (answer_ppn),
    .answer_iface      (answer_iface),
    .answer_epoch      (answer_epoch),
    .answer_status     (answer_status)
  );

  // ==========================================================================
  // Invalidation walker
  // ==========================================================================

  inval_walker u_inval_walker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .inval_valid      (inval_valid),
    .inval_iface      (inval_iface),
    .inval_epoch      (inval_epoch),
    .inval_q_valid    (inval_q_valid),
    .inval_q_iface    (inval_q_iface),
    .inval_q_epoch    (inval_q_epoch),
    .walk_active      (walk_active),
    .walk_set         (walk_set),
    .walk_take        (walk_take),
    .s5_walk          (s5_walk),
    .s5_set           (s5_set),
    .walk_live        (walk_live),
    .walk_iface       (walk_iface),
    .walk_epoch       (walk_epoch),
    .walk_clear       (walk_clear),
    .fresh_iface      (fresh_iface),
    .fresh_epoch      (fresh_epoch),
    .fresh_stale      (fresh_stale),
    .s5_iface         (s5_request.iface),
    .s5_epoch         (s5_request.epoch),
    .s5_stale         (s5_stale_check),
    .s6_iface         (s6_request.iface),
    .s6_epoch         (s6_request.epoch),
    .s6_stale         (s6_stale_check),
    .inval_done_valid (inval_done_valid),
    .inval_done_iface (inval_done_iface)
  );

  // ==========================================================================
  // Invalidation assertions
  // ==========================================================================

  // Every install is of the slice's current epoch for its interface
  a_install_current_epoch : assert property (
    @(posedge clk) disable iff (!rst_n)
    install_take |->
      install_tag_word[TAG_EPOCH_LSB +: EPOCH_W] ==
      u_inval_walker.epoch[install_tag_word[TAG_IFACE_LSB +: IFACE_W]]
  ) else $error("install of a line of an old epoch");

endmodule
