// ============================================================================
// hazel_atc.sv : top level, spine logic around four cache slices
// ============================================================================

module hazel_atc
  import atc_pkg::*;
#(
  // Extra spine stations per bus. The hit latency allows LOOKUP_STAGES plus RESPONSE_STAGES of 2 at most.
  parameter int LOOKUP_STAGES   = 0,
  parameter int RESPONSE_STAGES = 0,
  parameter int WALK_STAGES     = 0
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // DMA request 0
  input  logic        dma0_req_valid,
  output logic        dma0_req_ready,
  input  logic [5:0]  dma0_req_iface,
  input  logic [27:0] dma0_req_vpn,
  input  logic [7:0]  dma0_req_tag,
  input  logic        dma0_req_write,
  input  logic        dma0_req_trusted,

  // DMA request 1
  input  logic        dma1_req_valid,
  output logic        dma1_req_ready,
  input  logic [5:0]  dma1_req_iface,
  input  logic [27:0] dma1_req_vpn,
  input  logic [7:0]  dma1_req_tag,
  input  logic        dma1_req_write,
  input  logic        dma1_req_trusted,

  // DMA response 0
  output logic        dma0_rsp_valid,
  input  logic        dma0_rsp_ready,
  output logic [7:0]  dma0_rsp_tag,
  output logic [35:0] dma0_rsp_ppn,
  output logic [5:0]  dma0_rsp_iface,
  output logic [3:0]  dma0_rsp_epoch,
  output logic [5:0]  dma0_rsp_status,

  // DMA response 1
  output logic        dma1_rsp_valid,
  input  logic        dma1_rsp_ready,
  output logic [7:0]  dma1_rsp_tag,
  output logic [35:0] dma1_rsp_ppn,
  output logic [5:0]  dma1_rsp_iface,
  output logic [3:0]  dma1_rsp_epoch,
  output logic [5:0]  dma1_rsp_status,

  // DMA completion
  input  logic [1:0]  cpl_valid,
  output logic        cpl_ready,
  input  logic [5:0]  cpl_iface0,
  input  logic [5:0]  cpl_iface1,
  input  logic [3:0]  cpl_epoch0,
  input  logic [3:0]  cpl_epoch1,

  // Walker request
  output logic        walk_req_valid,
  input  logic        walk_req_ready,
  output logic [6:0]  walk_req_id,
  output logic [5:0]  walk_req_iface,
  output logic [27:0] walk_req_vpn,
  output logic        walk_req_trusted,
  output logic        walk_req_write,

  // Walker fill
  input  logic        walk_fill_valid,
  output logic        walk_fill_ready,
  input  logic [6:0]  walk_fill_id,
  input  logic [35:0] walk_fill_ppn,
  input  logic [1:0]  walk_fill_perm,
  input  logic        walk_fill_fault,

  // TDISP state
  input  logic        tdisp_valid,
  output logic        tdisp_ready,
  input  logic [5:0]  tdisp_iface,
  input  logic [1:0]  tdisp_state,
  output logic [1:0]  tdisp_status,
  output logic        tdisp_done_valid,
  input  logic        tdisp_done_ready,
  output logic [5:0]  tdisp_done_iface,

  // APB4
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_in_apb;
  logic apb_rst_n_in_core;

  reset_sync u_core_reset (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .raw_rst_n  (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_rst_n)
  );

  // Each reset also reaches the other domain, for both halves of the bridge
  reset_sync u_core_reset_in_apb (
    .clk        (pclk),
    .raw_rst_n  (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n_in_apb)
  );

  reset_sync u_apb_reset_in_core (
    .clk        (clk),
    .raw_rst_n  (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_rst_n_in_core)
  );

  // The flow stitches the scan chains
  assign scan_out = '0;

  // ==========================================================================
  // Spine signals
  // ==========================================================================

  // Ports and router
  logic [1:0]                          lookup_valid;
  logic [1:0][IFACE_W-1:0]             lookup_iface;
  logic [1:0][VPN_W-1:0]               lookup_vpn;
  logic [1:0][TAG_W-1:0]               lookup_tag;
  logic [1:0]                          lookup_write;
  logic [1:0]                          lookup_trusted;
  logic [1:0]                          lookup_blocked;
  logic [1:0]                          lookup_locked;
  logic [1:0][EPOCH_W-1:0]             lookup_epoch;
  logic [1:0]                          lookup_take;
  logic [1:0]                          lookup_event;
  logic [1:0][IFACE_W-1:0]             check_iface;
  logic [1:0][1:0]                     check_state;
  logic [1:0][EPOCH_W-1:0]             check_epoch;
  logic [1:0]                          local_valid;
  logic [1:0][TAG_W-1:0]               local_tag;
  logic [1:0][IFACE_W-1:0]             local_iface;
  logic [1:0][EPOCH_W-1:0]             local_epoch;
  logic [1:0]                          local_pop;

  // Merge and response check
  logic [1:0]                          merge_valid;
  logic [1:0]                          merge_ready;
  logic [1:0][TAG_W-1:0]               merge_tag;
  logic [1:0][PPN_W-1:0]               merge_ppn;
  logic [1:0][IFACE_W-1:0]             merge_iface;
  logic [1:0][EPOCH_W-1:0]             merge_epoch;
  logic [1:0][STATUS_W-1:0]            merge_status;
  logic [1:0]                          merge_local;
  logic [1:0][NUM_IFACES-1:0]          load_select;
  logic [1:0][EPOCH_W-1:0]             load_epoch;
  logic [1:0]                          load_blocked;
  logic [1:0]                          load_stale;
  logic                                effect_valid;
  logic [IFACE_W-1:0]                  effect_iface;
  logic                                effect_blocked;
  logic [EPOCH_W-1:0]                  effect_epoch;
  logic                                last_valid;
  logic [IFACE_W-1:0]                  last_iface;
  logic                                last_blocked;
  logic [EPOCH_W-1:0]                  last_epoch;
  logic [1:0]                          route_valid;
  logic [1:0][IFACE_W-1:0]             route_iface;
  logic [1:0]                          route_parity;
  logic [1:0]                          release_valid;
  logic [1:0][IFACE_W-1:0]             release_iface;
  logic [1:0]                          release_parity;

  // Table, counters and invalidation
  logic [NUM_IFACES-1:0][EPOCH_W-1:0]  epoch_table;
  logic [NUM_IFACES-1:0]               pending;
  logic [NUM_IFACES-1:0]               done_clear;
  logic [NUM_IFACES-1:0]               previous_zero;
  logic                                advance_valid;
  logic [IFACE_W-1:0]                  advance_iface;
  logic [EPOCH_W-1:0]                  advance_epoch;
  logic                                overflow_event;
  logic                                orphan_event;
  logic                                miss_event;

  // Register reads
  logic [IFACE_W-1:0]                  read_iface;
  logic [1:0]                          read_state;
  logic [EPOCH_W-1:0]                  read_epoch;
  logic                                read_pending;
  logic [NUM_SLICES-1:0]               read_walked;
  logic [1:0][COUNT_W-1:0]             read_count;

  // Lookup buses, spine side
  logic [NUM_SLICES-1:0]               spine_lkp_valid;
  logic [NUM_SLICES-1:0]               spine_lkp_port;
  logic [NUM_SLICES-1:0][TAG_W-1:0]    spine_lkp_tag;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  spine_lkp_iface;
  logic [NUM_SLICES-1:0][VPN_W-1:0]    spine_lkp_vpn;
  logic [NUM_SLICES-1:0][EPOCH_W-1:0]  spine_lkp_epoch;
  logic [NUM_SLICES-1:0]               spine_lkp_trusted;
  logic [NUM_SLICES-1:0]               spine_lkp_write;
  logic [NUM_SLICES-1:0]               spine_lkp_locked;
  logic [NUM_SLICES-1:0]               spine_lkp_credit;

  // Response buses, spine side
  logic [NUM_SLICES-1:0]               spine_rsp_valid;
  logic [NUM_SLICES-1:0]               spine_rsp_port;
  logic [NUM_SLICES-1:0][TAG_W-1:0]    spine_rsp_tag;
  logic [NUM_SLICES-1:0][PPN_W-1:0]    spine_rsp_ppn;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  spine_rsp_iface;
  logic [NUM_SLICES-1:0][EPOCH_W-1:0]  spine_rsp_epoch;
  logic [NUM_SLICES-1:0][STATUS_W-1:0] spine_rsp_status;
  logic [NUM_SLICES-1:0][1:0]          spine_rsp_credit;

  // Miss and fill buses, spine side
  logic [NUM_SLICES-1:0]               spine_miss_valid;
  logic [NUM_SLICES-1:0][ENTRY_W-1:0]  spine_miss_entry;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  spine_miss_iface;
  logic [NUM_SLICES-1:0][VPN_W-1:0]    spine_miss_vpn;
  logic [NUM_SLICES-1:0]               spine_miss_trusted;
  logic [NUM_SLICES-1:0]               spine_miss_write;
  logic [NUM_SLICES-1:0]               spine_miss_credit;
  logic [NUM_SLICES-1:0]               spine_fill_valid;
  logic [ENTRY_W-1:0]                  spine_fill_entry;
  logic [PPN_W-1:0]                    spine_fill_ppn;
  logic [1:0]                          spine_fill_perm;
  logic                                spine_fill_fault;

  // Invalidation and error buses, spine side
  logic                                spine_inval_valid;
  logic [IFACE_W-1:0]                  spine_inval_iface;
  logic [EPOCH_W-1:0]                  spine_inval_epoch;
  logic [NUM_SLICES-1:0]               spine_done_valid;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  spine_done_iface;
  logic [NUM_SLICES-1:0][2:0]          spine_inject;
  logic [NUM_SLICES-1:0]               spine_err_corrected;
  logic [NUM_SLICES-1:0]               spine_err_uncorrectable;
  logic [NUM_SLICES-1:0]               spine_err_parity;
  logic [NUM_SLICES-1:0]               spine_err_idle_fill;

  // Slice pins
  logic [NUM_SLICES-1:0]               lkp_valid;
  logic [NUM_SLICES-1:0]               lkp_port;
  logic [NUM_SLICES-1:0][TAG_W-1:0]    lkp_tag;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  lkp_iface;
  logic [NUM_SLICES-1:0][VPN_W-1:0]    lkp_vpn;
  logic [NUM_SLICES-1:0][EPOCH_W-1:0]  lkp_epoch;
  logic [NUM_SLICES-1:0]               lkp_trusted;
  logic [NUM_SLICES-1:0]               lkp_write;
  logic [NUM_SLICES-1:0]               lkp_locked;
  logic [NUM_SLICES-1:0]               lkp_credit;
  logic [NUM_SLICES-1:0]               rsp_valid;
  logic [NUM_SLICES-1:0]               rsp_port;
  logic [NUM_SLICES-1:0][TAG_W-1:0]    rsp_tag;
  logic [NUM_SLICES-1:0][PPN_W-1:0]    rsp_ppn;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  rsp_iface;
  logic [NUM_SLICES-1:0][EPOCH_W-1:0]  rsp_epoch;
  logic [NUM_SLICES-1:0][STATUS_W-1:0] rsp_status;
  logic [NUM_SLICES-1:0][1:0]          rsp_credit;
  logic [NUM_SLICES-1:0]               miss_valid;
  logic [NUM_SLICES-1:0][ENTRY_W-1:0]  miss_entry;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  miss_iface;
  logic [NUM_SLICES-1:0][VPN_W-1:0]    miss_vpn;
  logic [NUM_SLICES-1:0]               miss_trusted;
  logic [NUM_SLICES-1:0]               miss_write;
  logic [NUM_SLICES-1:0]               miss_credit;
  logic [NUM_SLICES-1:0]               fill_valid;
  logic [NUM_SLICES-1:0][ENTRY_W-1:0]  fill_entry;
  logic [NUM_SLICES-1:0][PPN_W-1:0]    fill_ppn;
  logic [NUM_SLICES-1:0][1:0]          fill_perm;
  logic [NUM_SLICES-1:0]               fill_fault;
  logic [NUM_SLICES-1:0]               inval_valid;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  inval_iface;
  logic [NUM_SLICES-1:0][EPOCH_W-1:0]  inval_epoch;
  logic [NUM_SLICES-1:0]               inval_done_valid;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  inval_done_iface;
  logic [NUM_SLICES-1:0][2:0]          cfg_inject;
  logic [NUM_SLICES-1:0]               err_corrected;
  logic [NUM_SLICES-1:0]               err_uncorrectable;
  logic [NUM_SLICES-1:0]               err_parity;
  logic [NUM_SLICES-1:0]               err_idle_fill;

  // ==========================================================================
  // DMA ports
  // ==========================================================================

  dma_port u_dma_port0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (dma0_req_valid),
    .req_ready      (dma0_req_ready),
    .req_iface      (dma0_req_iface),
    .req_vpn        (dma0_req_vpn),
    .req_tag        (dma0_req_tag),
    .req_write      (dma0_req_write),
    .req_trusted    (dma0_req_trusted),
    .check_iface    (check_iface[0]),
    .check_state    (check_state[0]),
    .check_epoch    (check_epoch[0]),
    .lookup_valid   (lookup_valid[0]),
    .lookup_iface   (lookup_iface[0]),
    .lookup_vpn     (lookup_vpn[0]),
    .lookup_tag     (lookup_tag[0]),
    .lookup_write   (lookup_write[0]),
    .lookup_trusted (lookup_trusted[0]),
    .lookup_blocked (lookup_blocked[0]),
    .lookup_locked  (lookup_locked[0]),
    .lookup_epoch   (lookup_epoch[0]),
    .lookup_take    (lookup_take[0]),
    .accept_event   (lookup_event[0]),
    .route_valid    (route_valid[0]),
    .route_iface    (route_iface[0]),
    .route_parity   (route_parity[0]),
    .merge_valid    (merge_valid[0]),
    .merge_ready    (merge_ready[0]),
    .merge_tag      (merge_tag[0]),
    .merge_ppn      (merge_ppn[0]),
    .merge_iface    (merge_iface[0]),
    .merge_epoch    (merge_epoch[0]),
    .merge_status   (merge_status[0]),
    .merge_local    (merge_local[0]),
    .rsp_valid      (dma0_rsp_valid),
    .rsp_ready      (dma0_rsp_ready),
    .rsp_tag        (dma0_rsp_tag),
    .rsp_ppn        (dma0_rsp_ppn),
    .rsp_iface      (dma0_rsp_iface),
    .rsp_epoch      (dma0_rsp_epoch),
    .rsp_status     (dma0_rsp_status),
    .load_select    (load_select[0]),
    .load_epoch     (load_epoch[0]),
    .load_blocked   (load_blocked[0]),
    .load_stale     (load_stale[0]),
    .effect_valid   (effect_valid),
    .effect_iface   (effect_iface),
    .effect_blocked (effect_blocked),
    .effect_epoch   (effect_epoch),
    .last_valid     (last_valid),
    .last_iface     (last_iface),
    .last_blocked   (last_blocked),
    .last_epoch     (last_epoch),
    .release_valid  (release_valid[0]),
    .release_iface  (release_iface[0]),
    .release_parity (release_parity[0])
  );

  dma_port u_dma_port1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (dma1_req_valid),
    .req_ready      (dma1_req_ready),
    .req_iface      (dma1_req_iface),
    .req_vpn        (dma1_req_vpn),
    .req_tag        (dma1_req_tag),
    .req_write      (dma1_req_write),
    .req_trusted    (dma1_req_trusted),
    .check_iface    (check_iface[1]),
    .check_state    (check_state[1]),
    .check_epoch    (check_epoch[1]),
    .lookup_valid   (lookup_valid[1]),
    .lookup_iface   (lookup_iface[1]),
    .lookup_vpn     (lookup_vpn[1]),
    .lookup_tag     (lookup_tag[1]),
    .lookup_write   (lookup_write[1]),
    .lookup_trusted (lookup_trusted[1]),
    .lookup_blocked (lookup_blocked[1]),
    .lookup_locked  (lookup_locked[1]),
    .lookup_epoch   (lookup_epoch[1]),
    .lookup_take    (lookup_take[1]),
    .accept_event   (lookup_event[1]),
    .route_valid    (route_valid[1]),
    .route_iface    (route_iface[1]),
    .route_parity   (route_parity[1]),
    .merge_valid    (merge_valid[1]),
    .merge_ready    (merge_ready[1]),
    .merge_tag      (merge_tag[1]),
    .merge_ppn      (merge_ppn[1]),
    .merge_iface    (merge_iface[1]),
    .merge_epoch    (merge_epoch[1]),
    .merge_status   (merge_status[1]),
    .merge_local    (merge_local[1]),
    .rsp_valid      (dma1_rsp_valid),
    .rsp_ready      (dma1_rsp_ready),
    .rsp_tag        (dma1_rsp_tag),
    .rsp_ppn        (dma1_rsp_ppn),
    .rsp_iface      (dma1_rsp_iface),
    .rsp_epoch      (dma1_rsp_epoch),
    .rsp_status     (dma1_rsp_status),
    .load_select    (load_select[1]),
    .load_epoch     (load_epoch[1]),
    .load_blocked   (load_blocked[1]),
    .load_stale     (load_stale[1]),
    .effect_valid   (effect_valid),
    .effect_iface   (effect_iface),
    .effect_blocked (effect_blocked),
    .effect_epoch   (effect_epoch),
    .last_valid     (last_valid),
    .last_iface     (last_iface),
    .last_blocked   (last_blocked),
    .last_epoch     (last_epoch),
    .release_valid  (release_valid[1]),
    .release_iface  (release_iface[1]),
    .release_parity (release_parity[1])
  );

  // ==========================================================================
  // Routing and merge
  // ==========================================================================

  req_router u_req_router (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lookup_valid   (lookup_valid),
    .lookup_iface   (lookup_iface),
    .lookup_vpn     (lookup_vpn),
    .lookup_tag     (lookup_tag),
    .lookup_write   (lookup_write),
    .lookup_trusted (lookup_trusted),
    .lookup_blocked (lookup_blocked),
    .lookup_locked  (lookup_locked),
    .lookup_epoch   (lookup_epoch),
    .lookup_take    (lookup_take),
    .local_valid    (local_valid),
    .local_tag      (local_tag),
    .local_iface    (local_iface),
    .local_epoch    (local_epoch),
    .local_pop      (local_pop),
    .slice_valid    (spine_lkp_valid),
    .slice_port     (spine_lkp_port),
    .slice_tag      (spine_lkp_tag),
    .slice_iface    (spine_lkp_iface),
    .slice_vpn      (spine_lkp_vpn),
    .slice_epoch    (spine_lkp_epoch),
    .slice_trusted  (spine_lkp_trusted),
    .slice_write    (spine_lkp_write),
    .slice_locked   (spine_lkp_locked),
    .slice_credit   (spine_lkp_credit)
  );

  rsp_merge u_rsp_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slice_valid  (spine_rsp_valid),
    .slice_port   (spine_rsp_port),
    .slice_tag    (spine_rsp_tag),
    .slice_ppn    (spine_rsp_ppn),
    .slice_iface  (spine_rsp_iface),
    .slice_epoch  (spine_rsp_epoch),
    .slice_status (spine_rsp_status),
    .slice_credit (spine_rsp_credit),
    .local_valid  (local_valid),
    .local_tag    (local_tag),
    .local_iface  (local_iface),
    .local_epoch  (local_epoch),
    .local_pop    (local_pop),
    .merge_valid  (merge_valid),
    .merge_ready  (merge_ready),
    .merge_tag    (merge_tag),
    .merge_ppn    (merge_ppn),
    .merge_iface  (merge_iface),
    .merge_epoch  (merge_epoch),
    .merge_status (merge_status),
    .merge_local  (merge_local)
  );

  // ==========================================================================
  // TDISP table, in-flight counters and invalidation
  // ==========================================================================

  tdisp_table u_tdisp_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tdisp_valid    (tdisp_valid),
    .tdisp_ready    (tdisp_ready),
    .tdisp_iface    (tdisp_iface),
    .tdisp_state    (tdisp_state),
    .tdisp_status   (tdisp_status),
    .route_iface    (check_iface),
    .route_state    (check_state),
    .route_epoch    (check_epoch),
    .load_select    (load_select),
    .load_epoch     (load_epoch),
    .load_blocked   (load_blocked),
    .load_stale     (load_stale),
    .effect_valid   (effect_valid),
    .effect_iface   (effect_iface),
    .effect_blocked (effect_blocked),
    .effect_epoch   (effect_epoch),
    .last_valid     (last_valid),
    .last_iface     (last_iface),
    .last_blocked   (last_blocked),
    .last_epoch     (last_epoch),
    .epoch_table    (epoch_table),
    .advance_valid  (advance_valid),
    .advance_iface  (advance_iface),
    .advance_epoch  (advance_epoch),
    .pending        (pending),
    .done_clear     (done_clear),
    .read_iface     (read_iface),
    .read_state     (read_state),
    .read_epoch     (read_epoch),
    .read_pending   (read_pending)
  );

  inflight_ctr u_inflight_ctr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_iface0     (cpl_iface0),
    .cpl_iface1     (cpl_iface1),
    .cpl_epoch0     (cpl_epoch0),
    .cpl_epoch1     (cpl_epoch1),
    .route_valid    (route_valid),
    .route_iface    (route_iface),
    .route_parity   (route_parity),
    .release_valid  (release_valid),
    .release_iface  (release_iface),
    .release_parity (release_parity),
    .epoch_table    (epoch_table),
    .previous_zero  (previous_zero),
    .overflow_event (overflow_event),
    .orphan_event   (orphan_event),
    .read_iface     (read_iface),
    .read_count     (read_count)
  );

  inval_ctrl u_inval_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .advance_valid    (advance_valid),
    .advance_iface    (advance_iface),
    .advance_epoch    (advance_epoch),
    .inval_valid      (spine_inval_valid),
    .inval_iface      (spine_inval_iface),
    .inval_epoch      (spine_inval_epoch),
    .slice_done_valid (spine_done_valid),
    .slice_done_iface (spine_done_iface),
    .pending          (pending),
    .previous_zero    (previous_zero),
    .done_clear       (done_clear),
    .tdisp_done_valid (tdisp_done_valid),
    .tdisp_done_ready (tdisp_done_ready),
    .tdisp_done_iface (tdisp_done_iface),
    .read_iface       (read_iface),
    .read_walked      (read_walked)
  );

  // ==========================================================================
  // Walker and APB
  // ==========================================================================

  walk_arb u_walk_arb (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .miss_valid       (spine_miss_valid),
    .miss_entry       (spine_miss_entry),
    .miss_iface       (spine_miss_iface),
    .miss_vpn         (spine_miss_vpn),
    .miss_trusted     (spine_miss_trusted),
    .miss_write       (spine_miss_write),
    .miss_credit      (spine_miss_credit),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_id      (walk_req_id),
    .walk_req_iface   (walk_req_iface),
    .walk_req_vpn     (walk_req_vpn),
    .walk_req_trusted (walk_req_trusted),
    .walk_req_write   (walk_req_write),
    .walk_fill_valid  (walk_fill_valid),
    .walk_fill_ready  (walk_fill_ready),
    .walk_fill_id     (walk_fill_id),
    .walk_fill_ppn    (walk_fill_ppn),
    .walk_fill_perm   (walk_fill_perm),
    .walk_fill_fault  (walk_fill_fault),
    .fill_valid       (spine_fill_valid),
    .fill_entry       (spine_fill_entry),
    .fill_ppn         (spine_fill_ppn),
    .fill_perm        (spine_fill_perm),
    .fill_fault       (spine_fill_fault),
    .miss_event       (miss_event)
  );

  apb_regs u_apb_regs (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_core_rst_n    (core_rst_n_in_apb),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_apb_rst_n    (apb_rst_n_in_core),
    .lookup_event      (lookup_event),
    .miss_event        (miss_event),
    .err_corrected     (spine_err_corrected),
    .err_uncorrectable (spine_err_uncorrectable),
    .err_parity        (spine_err_parity),
    .err_idle_fill     (spine_err_idle_fill),
    .overflow_event    (overflow_event),
    .orphan_event      (orphan_event),
    .cfg_inject        (spine_inject),
    .read_iface        (read_iface),
    .read_state        (read_state),
    .read_epoch        (read_epoch),
    .read_pending      (read_pending),
    .read_walked       (read_walked),
    .read_count        (read_count)
  );

  // ==========================================================================
  // Spine stations to and from each slice
  // ==========================================================================

  localparam int LOOKUP_W = 1 + TAG_W + IFACE_W + VPN_W + EPOCH_W + 3;
  localparam int INVAL_W  = IFACE_W + EPOCH_W;
  localparam int RSP_W    = 1 + TAG_W + PPN_W + IFACE_W + EPOCH_W + STATUS_W;
  localparam int MISS_W   = ENTRY_W + IFACE_W + VPN_W + 2;
  localparam int FILL_W   = ENTRY_W + PPN_W + 3;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_spine

    // Lookups, response credits and invalidate to the slice. The invalidate leaves
    // inval_ctrl at the table write and rides these same stations, so it reaches the
    // slice two cycles ahead of the first lookup routed with the new epoch.
    spine_stage #(
      .WIDTH  (4),
      .STAGES (LOOKUP_STAGES),
      .RESET  (1'b1)
    ) u_south_control (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({spine_lkp_valid[s], spine_rsp_credit[s], spine_inval_valid}),
      .data_out ({lkp_valid[s], rsp_credit[s], inval_valid[s]})
    );

    spine_stage #(
      .WIDTH  (LOOKUP_W + INVAL_W),
      .STAGES (LOOKUP_STAGES)
    ) u_south_data (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .data_in ({spine_lkp_port[s], spine_lkp_tag[s], spine_lkp_iface[s], spine_lkp_vpn[s],
                  spine_lkp_epoch[s], spine_lkp_trusted[s], spine_lkp_write[s], spine_lkp_locked[s],
                  spine_inval_iface, spine_inval_epoch}),
      .data_out ({lkp_port[s], lkp_tag[s], lkp_iface[s], lkp_vpn[s],
                  lkp_epoch[s], lkp_trusted[s], lkp_write[s], lkp_locked[s],
                  inval_iface[s], inval_epoch[s]})
    );

    // Responses, lookup credits and walk done from the slice
    spine_stage #(
      .WIDTH  (3),
      .STAGES (RESPONSE_STAGES),
      .RESET  (1'b1)
    ) u_return_control (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({rsp_valid[s], lkp_credit[s], inval_done_valid[s]}),
      .data_out ({spine_rsp_valid[s], spine_lkp_credit[s], spine_done_valid[s]})
    );

    spine_stage #(
      .WIDTH  (RSP_W + IFACE_W),
      .STAGES (RESPONSE_STAGES)
    ) u_return_data (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .data_in ({rsp_port[s], rsp_tag[s], rsp_ppn[s], rsp_iface[s], rsp_epoch[s], rsp_status[s],
                  inval_done_iface[s]}),
      .data_out ({spine_rsp_port[s], spine_rsp_tag[s], spine_rsp_ppn[s], spine_rsp_iface[s],
                  spine_rsp_epoch[s], spine_rsp_status[s], spine_done_iface[s]})
    );

    // Fills, miss credits and error injection to the slice
    spine_stage #(
      .WIDTH  (5),
      .STAGES (WALK_STAGES),
      .RESET  (1'b1)
    ) u_north_control (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({spine_fill_valid[s], spine_miss_credit[s], spine_inject[s]}),
      .data_out ({fill_valid[s], miss_credit[s], cfg_inject[s]})
    );

    spine_stage #(
      .WIDTH  (FILL_W),
      .STAGES (WALK_STAGES)
    ) u_north_data (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({spine_fill_entry, spine_fill_ppn, spine_fill_perm, spine_fill_fault}),
      .data_out ({fill_entry[s], fill_ppn[s], fill_perm[s], fill_fault[s]})
    );

    // Misses and error events from the slice
    spine_stage #(
      .WIDTH  (5),
      .STAGES (WALK_STAGES),
      .RESET  (1'b1)
    ) u_miss_control (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({miss_valid[s], err_corrected[s], err_uncorrectable[s], err_parity[s], err_idle_fill[s]}),
      .data_out ({spine_miss_valid[s], spine_err_corrected[s], spine_err_uncorrectable[s],
                  spine_err_parity[s], spine_err_idle_fill[s]})
    );

    spine_stage #(
      .WIDTH  (MISS_W),
      .STAGES (WALK_STAGES)
    ) u_miss_data (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .data_in  ({miss_entry[s], miss_iface[s], miss_vpn[s], miss_trusted[s], miss_write[s]}),
      .data_out ({spine_miss_entry[s], spine_miss_iface[s], spine_miss_vpn[s],
                  spine_miss_trusted[s], spine_miss_write[s]})
    );

  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  atc_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lkp_valid         (lkp_valid[0]),
    .lkp_port          (lkp_port[0]),
    .lkp_tag           (lkp_tag[0]),
    .lkp_iface         (lkp_iface[0]),
    .lkp_vpn           (lkp_vpn[0]),
    .lkp_epoch         (lkp_epoch[0]),
    .lkp_trusted       (lkp_trusted[0]),
    .lkp_write         (lkp_write[0]),
    .lkp_locked        (lkp_locked[0]),
    .lkp_credit        (lkp_credit[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_port          (rsp_port[0]),
    .rsp_tag           (rsp_tag[0]),
    .rsp_ppn           (rsp_ppn[0]),
    .rsp_iface         (rsp_iface[0]),
    .rsp_epoch         (rsp_epoch[0]),
    .rsp_status        (rsp_status[0]),
    .rsp_credit        (rsp_credit[0]),
    .miss_valid        (miss_valid[0]),
    .miss_entry        (miss_entry[0]),
    .miss_iface        (miss_iface[0]),
    .miss_vpn          (miss_vpn[0]),
    .miss_trusted      (miss_trusted[0]),
    .miss_write        (miss_write[0]),
    .miss_credit       (miss_credit[0]),
    .fill_valid        (fill_valid[0]),
    .fill_entry        (fill_entry[0]),
    .fill_ppn          (fill_ppn[0]),
    .fill_perm         (fill_perm[0]),
    .fill_fault        (fill_fault[0]),
    .inval_valid       (inval_valid[0]),
    .inval_iface       (inval_iface[0]),
    .inval_epoch       (inval_epoch[0]),
    .inval_done_valid  (inval_done_valid[0]),
    .inval_done_iface  (inval_done_iface[0]),
    .cfg_inject        (cfg_inject[0]),
    .err_corrected     (err_corrected[0]),
    .err_uncorrectable (err_uncorrectable[0]),
    .err_parity        (err_parity[0]),
    .err_idle_fill     (err_idle_fill[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          ()
  );

  atc_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lkp_valid         (lkp_valid[1]),
    .lkp_port          (lkp_port[1]),
    .lkp_tag           (lkp_tag[1]),
    .lkp_iface         (lkp_iface[1]),
    .lkp_vpn           (lkp_vpn[1]),
    .lkp_epoch         (lkp_epoch[1]),
    .lkp_trusted       (lkp_trusted[1]),
    .lkp_write         (lkp_write[1]),
    .lkp_locked        (lkp_locked[1]),
    .lkp_credit        (lkp_credit[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_port          (rsp_port[1]),
    .rsp_tag           (rsp_tag[1]),
    .rsp_ppn           (rsp_ppn[1]),
    .rsp_iface         (rsp_iface[1]),
    .rsp_epoch         (rsp_epoch[1]),
    .rsp_status        (rsp_status[1]),
    .rsp_credit        (rsp_credit[1]),
    .miss_valid        (miss_valid[1]),
    .miss_entry        (miss_entry[1]),
    .miss_iface        (miss_iface[1]),
    .miss_vpn          (miss_vpn[1]),
    .miss_trusted      (miss_trusted[1]),
    .miss_write        (miss_write[1]),
    .miss_credit       (miss_credit[1]),
    .fill_valid        (fill_valid[1]),
    .fill_entry        (fill_entry[1]),
    .fill_ppn          (fill_ppn[1]),
    .fill_perm         (fill_perm[1]),
    .fill_fault        (fill_fault[1]),
    .inval_valid       (inval_valid[1]),
    .inval_iface       (inval_iface[1]),
    .inval_epoch       (inval_epoch[1]),
    .inval_done_valid  (inval_done_valid[1]),
    .inval_done_iface  (inval_done_iface[1]),
    .cfg_inject        (cfg_inject[1]),
    .err_corrected     (err_corrected[1]),
    .err_uncorrectable (err_uncorrectable[1]),
    .err_parity        (err_parity[1]),
    .err_idle_fill     (err_idle_fill[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          ()
  );

  atc_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lkp_valid         (lkp_valid[2]),
    .lkp_port          (lkp_port[2]),
    .lkp_tag           (lkp_tag[2]),
    .lkp_iface         (lkp_iface[2]),
    .lkp_vpn           (lkp_vpn[2]),
    .lkp_epoch         (lkp_epoch[2]),
    .lkp_trusted       (lkp_trusted[2]),
    .lkp_write         (lkp_write[2]),
    .lkp_locked        (lkp_locked[2]),
    .lkp_credit        (lkp_credit[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_port          (rsp_port[2]),
    .rsp_tag           (rsp_tag[2]),
    .rsp_ppn           (rsp_ppn[2]),
    .rsp_iface         (rsp_iface[2]),
    .rsp_epoch         (rsp_epoch[2]),
    .rsp_status        (rsp_status[2]),
    .rsp_credit        (rsp_credit[2]),
    .miss_valid        (miss_valid[2]),
    .miss_entry        (miss_entry[2]),
    .miss_iface        (miss_iface[2]),
    .miss_vpn          (miss_vpn[2]),
    .miss_trusted      (miss_trusted[2]),
    .miss_write        (miss_write[2]),
    .miss_credit       (miss_credit[2]),
    .fill_valid        (fill_valid[2]),
    .fill_entry        (fill_entry[2]),
    .fill_ppn          (fill_ppn[2]),
    .fill_perm         (fill_perm[2]),
    .fill_fault        (fill_fault[2]),
    .inval_valid       (inval_valid[2]),
    .inval_iface       (inval_iface[2]),
    .inval_epoch       (inval_epoch[2]),
    .inval_done_valid  (inval_done_valid[2]),
    .inval_done_iface  (inval_done_iface[2]),
    .cfg_inject        (cfg_inject[2]),
    .err_corrected     (err_corrected[2]),
    .err_uncorrectable (err_uncorrectable[2]),
    .err_parity        (err_parity[2]),
    .err_idle_fill     (err_idle_fill[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          ()
  );

  atc_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lkp_valid         (lkp_valid[3]),
    .lkp_port          (lkp_port[3]),
    .lkp_tag           (lkp_tag[3]),
    .lkp_iface         (lkp_iface[3]),
    .lkp_vpn           (lkp_vpn[3]),
    .lkp_epoch         (lkp_epoch[3]),
    .lkp_trusted       (lkp_trusted[3]),
    .lkp_write         (lkp_write[3]),
    .lkp_locked        (lkp_locked[3]),
    .lkp_credit        (lkp_credit[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_port          (rsp_port[3]),
    .rsp_tag           (rsp_tag[3]),
    .rsp_ppn           (rsp_ppn[3]),
    .rsp_iface         (rsp_iface[3]),
    .rsp_epoch         (rsp_epoch[3]),
    .rsp_status        (rsp_status[3]),
    .rsp_credit        (rsp_credit[3]),
    .miss_valid        (miss_valid[3]),
    .miss_entry        (miss_entry[3]),
    .miss_iface        (miss_iface[3]),
    .miss_vpn          (miss_vpn[3]),
    .miss_trusted      (miss_trusted[3]),
    .miss_write        (miss_write[3]),
    .miss_credit       (miss_credit[3]),
    .fill_valid        (fill_valid[3]),
    .fill_entry        (fill_entry[3]),
    .fill_ppn          (fill_ppn[3]),
    .fill_perm         (fill_perm[3]),
    .fill_fault        (fill_fault[3]),
    .inval_valid       (inval_valid[3]),
    .inval_iface       (inval_iface[3]),
    .inval_epoch       (inval_epoch[3]),
    .inval_done_valid  (inval_done_valid[3]),
    .inval_done_iface  (inval_done_iface[3]),
    .cfg_inject        (cfg_inject[3]),
    .err_corrected     (err_corrected[3]),
    .err_uncorrectable (err_uncorrectable[3]),
    .err_parity        (err_parity[3]),
    .err_idle_fill     (err_idle_fill[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          ()
  );

endmodule
