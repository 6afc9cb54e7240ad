// ============================================================================
// miss_tracker.sv : miss entries, same-page merge, walker requests, fills
// ============================================================================

module miss_tracker
  import atc_pkg::*;
  import atc_slice_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lookup of stage 5, for the early compare
  input  lookup_t                lookup_request,

  // Miss of stage 6
  input  logic                   miss,
  input  lookup_t                miss_request,
  output logic                   park,
  output logic                   retry,

  // Invalidate, registered by the walker
  input  logic                   inval_valid,
  input  logic [IFACE_W-1:0]     inval_iface,
  input  logic [EPOCH_W-1:0]     inval_epoch,

  // Error injection
  input  logic [2:0]             cfg_inject,

  // Walker request port
  output logic                   miss_valid,
  output logic [ENTRY_W-1:0]     miss_entry,
  output logic [IFACE_W-1:0]     miss_iface,
  output logic [VPN_W-1:0]       miss_vpn,
  output logic                   miss_trusted,
  output logic                   miss_write,
  input  logic                   miss_credit,

  // Fill port
  input  logic                   fill_valid,
  input  logic [ENTRY_W-1:0]     fill_entry,
  input  logic [PPN_W-1:0]       fill_ppn,
  input  logic [1:0]             fill_perm,
  input  logic                   fill_fault,
  output logic                   err_idle_fill,

  // Victim choice
  output logic [SET_W-1:0]       victim_set,
  input  logic [1:0]             victim_way,

  // Install
  output logic                   install_ready,
  output logic [SET_W-1:0]       install_set,
  output logic [1:0]             install_way,
  output logic [TAG_WORD_W-1:0]  install_tag_word,
  output logic [DATA_WORD_W-1:0] install_data_word,
  input  logic                   install_take,

  // Waiter answers
  input  logic [1:0]             credit_available,
  output logic                   waiter_ready,
  output logic                   waiter_port,
  input  logic                   waiter_take,
  output logic                   answer_valid,
  output logic                   answer_port,
  output logic [TAG_W-1:0]       answer_tag,
  output logic [PPN_W-1:0]       answer_ppn,
  output logic [IFACE_W-1:0]     answer_iface,
  output logic [EPOCH_W-1:0]     answer_epoch,
  output logic [STATUS_W-1:0]    answer_status
);

  localparam int ENTRIES       = MISS_ENTRIES;
  localparam int WAITERS       = 2 * MISS_ENTRIES;
  localparam int INDEX_W       = $clog2(ENTRIES);
  localparam int NUMBER_W      = $clog2(WAITERS + 1);
  localparam int MISS_CREDIT_W = $clog2(MISS_QUEUE_DEPTH + 1);

  typedef enum logic [2:0] {
    ENTRY_IDLE,
    ENTRY_SEND,
    ENTRY_WAIT,
    ENTRY_FILLED,
    ENTRY_ANSWER
  } entry_state_t;

  entry_state_t [ENTRIES-1:0]             state;
  logic [ENTRIES-1:0]                     stale;
  logic [ENTRIES-1:0][NUMBER_W-1:0]       waiters;

  logic [ENTRIES-1:0][IFACE_W-1:0]        key_iface;
  logic [ENTRIES-1:0][VPN_W-1:0]          key_vpn;
  logic [ENTRIES-1:0][EPOCH_W-1:0]        key_epoch;
  logic [ENTRIES-1:0]                     key_trusted;
  logic [ENTRIES-1:0]                     key_locked;
  logic [ENTRIES-1:0]                     key_write;
  logic [ENTRIES-1:0][PPN_W-1:0]          fill_data_ppn;
  logic [ENTRIES-1:0][1:0]                fill_data_perm;
  logic [ENTRIES-1:0]                     fill_data_fault;

  logic [ENTRIES-1:0]                     mergeable;
  logic [ENTRIES-1:0]                     early_match;
  logic                                   same_key;
  logic [ENTRIES-1:0]                     match_q;
  logic [ENTRIES-1:0]                     same_key_alloc;
  logic [ENTRIES-1:0]                     match;
  logic [ENTRIES-1:0]                     idle;
  logic [ENTRIES-1:0]                     idle_first;
  logic                                   waiter_free;
  logic                                   can_park;
  logic [ENTRIES-1:0]                     alloc;
  logic [ENTRIES-1:0]                     merge;
  logic [ENTRIES-1:0]                     target;
  logic [INDEX_W-1:0]                     target_index;
  logic [ENTRIES-1:0]                     mark;
  logic [ENTRIES-1:0]                     drained;
  logic [ENTRIES-1:0]                     starting;

  logic                                   fill_q_valid;
  logic [ENTRY_W-1:0]                     fill_q_entry;
  logic [PPN_W-1:0]                       fill_q_ppn;
  logic [1:0]                             fill_q_perm;
  logic                                   fill_q_fault;
  logic [ENTRIES-1:0]                     fill_hit;
  logic [2:0]                             inject;

  logic [ENTRIES-1:0]                     send_request;
  logic [ENTRIES-1:0]                     send_grant;
  logic                                   send;
  logic [INDEX_W-1:0]                     send_index;
  logic [IFACE_W-1:0]                     send_iface;
  logic [VPN_W-1:0]                       send_vpn;
  logic                                   send_trusted;
  logic                                   send_write;
  logic [MISS_CREDIT_W-1:0]               miss_credit_count;
  logic                                   miss_payload_clk;

  logic [ENTRIES-1:0]                     entry_filled;
  logic [ENTRIES-1:0]                     answer_now;
  logic [ENTRIES-1:0]                     install_entry;
  logic [ENTRIES-1:0]                     installed;
  logic [ENTRIES-1:0]                     answered;

  // ==========================================================================
  // Merge or allocate
  // ==========================================================================

  // Merge key: interface, page, epoch, trust and lock state. The entries are compared in
  // stage 5; the entry that the previous miss allocated is matched by comparing the two
  // lookups, and an entry that has left the mergeable states since is masked. A stale
  // entry takes no new waiter, as its key can be current again after the epoch wraps.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign mergeable[e]   = (state[e] == ENTRY_SEND || state[e] == ENTRY_WAIT ||
                             state[e] == ENTRY_FILLED) && !stale[e];
    assign early_match[e] = mergeable[e] &&
                            key_iface[e] == lookup_request.iface &&
                            key_vpn[e] == lookup_request.vpn &&
                            key_epoch[e] == lookup_request.epoch &&
                            key_trusted[e] == lookup_request.trusted &&
                            key_locked[e] == lookup_request.locked;
    assign idle[e]        = state[e] == ENTRY_IDLE;
  end

  assign same_key = lookup_request.iface == miss_request.iface &&
                    lookup_request.vpn == miss_request.vpn &&
                    lookup_request.epoch == miss_request.epoch &&
                    lookup_request.trusted == miss_request.trusted &&
                    lookup_request.locked == miss_request.locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q        <= '0;
      same_key_alloc <= '0;
    end else begin
      match_q        <= early_match;
      same_key_alloc <= same_key ? alloc : '0;
    end
  end

  assign match = (match_q | same_key_alloc) & mergeable;

  first_one #(
    .WIDTH (ENTRIES)
  ) u_first_idle (
    .request (idle),
    .first   (idle_first)
  );

  // A miss with no entry or no waiter slot is answered with a retry at once
  assign can_park = waiter_free && (match != '0 || idle != '0);
  assign park     = miss && can_park;
  assign retry    = miss && !can_park;
  assign merge    = park ? match : '0;
  assign alloc    = (park && match == '0) ? idle_first : '0;
  assign target   = (match != '0) ? match : idle_first;

  always_comb begin
    target_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      target_index = target_index | ({INDEX_W{target[e]}} & INDEX_W'(e));
    end
  end

  // ==========================================================================
  // Fill input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q_valid  <= 1'b0;
      inject        <= '0;
      err_idle_fill <= 1'b0;
    end else begin
      fill_q_valid  <= fill_valid;
      inject        <= cfg_inject;
      err_idle_fill <= fill_q_valid && fill_hit == '0;
    end
  end

  always_ff @(posedge clk) begin
    fill_q_entry <= fill_entry;
    fill_q_ppn   <= fill_ppn;
    fill_q_perm  <= fill_perm;
    fill_q_fault <= fill_fault;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign installed = install_take ? install_entry : '0;

  // Waiters of a stale entry start to answer from the cycle after its marking
  assign starting  = answer_now | installed | stale;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic key_clk;
    logic fill_clk;

    // A fill is taken only by an entry that waits for it
    assign fill_hit[e]        = fill_q_valid && fill_q_entry == ENTRY_W'(e) &&
                                state[e] == ENTRY_WAIT;
    assign mark[e]            = inval_valid && !idle[e] && key_iface[e] == inval_iface &&
                                key_epoch[e] != inval_epoch;
    assign entry_filled[e]    = state[e] == ENTRY_FILLED;
    assign drained[e]         = waiters[e] == '0 || (waiters[e] == NUMBER_W'(1) && answered[e]);

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (alloc[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_iface[e]   <= miss_request.iface;
      key_vpn[e]     <= miss_request.vpn;
      key_epoch[e]   <= miss_request.epoch;
      key_trusted[e] <= miss_request.trusted;
      key_locked[e]  <= miss_request.locked;
      key_write[e]   <= miss_request.write;
    end

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_data_ppn[e]   <= fill_q_ppn;
      fill_data_perm[e]  <= fill_q_perm;
      fill_data_fault[e] <= fill_q_fault;
    end

    // State. The waiters of a stale entry are answered from its marking on, and its fill
    // is dropped once it arrives.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= ENTRY_IDLE;
      end else begin
        case (state[e])
          ENTRY_IDLE: begin
            if (alloc[e]) begin
              state[e] <= ENTRY_SEND;
            end
          end
          ENTRY_SEND: begin
            if (send_grant[e] && send) begin
              state[e] <= ENTRY_WAIT;
            end
          end
          ENTRY_WAIT: begin
            if (fill_hit[e] && (stale[e] || mark[e])) begin
              state[e] <= drained[e] ? ENTRY_IDLE : ENTRY_ANSWER;
            end else if (fill_hit[e]) begin
              state[e] <= ENTRY_FILLED;
            end
          end
          ENTRY_FILLED: begin
            if (answer_now[e] || installed[e]) begin
              state[e] <= ENTRY_ANSWER;
            end
          end
          ENTRY_ANSWER: begin
            if (drained[e]) begin
              state[e] <= ENTRY_IDLE;
            end
          end
          default: begin
            state[e] <= ENTRY_IDLE;
          end
        endcase
      end
    end

    // Stale mark and waiter count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale[e]   <= 1'b0;
        waiters[e] <= '0;
      end else if (alloc[e]) begin
        stale[e]   <= 1'b0;
        waiters[e] <= NUMBER_W'(1);
      end else begin
        stale[e]   <= stale[e] || mark[e];
        waiters[e] <= waiters[e] + NUMBER_W'(merge[e]) - NUMBER_W'(answered[e]);
      end
    end
  end

  // ==========================================================================
  // Walker requests
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_send
    assign send_request[e] = state[e] == ENTRY_SEND;
  end

  rr_arbiter #(
    .WIDTH (ENTRIES)
  ) u_send_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (send_request),
    .advance (send),
    .grant   (send_grant)
  );

  assign send = send_request != '0 && miss_credit_count != '0;

  always_comb begin
    send_index   = '0;
    send_iface   = '0;
    send_vpn     = '0;
    send_trusted = 1'b0;
    send_write   = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      send_index   = send_index | ({INDEX_W{send_grant[e]}} & INDEX_W'(e));
      send_iface   = send_iface | ({IFACE_W{send_grant[e]}} & key_iface[e]);
      send_vpn     = send_vpn | ({VPN_W{send_grant[e]}} & key_vpn[e]);
      send_trusted = send_trusted | (send_grant[e] & key_trusted[e]);
      send_write   = send_write | (send_grant[e] & key_write[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_credit_count <= MISS_CREDIT_W'(MISS_QUEUE_DEPTH);
      miss_valid        <= 1'b0;
    end else begin
      miss_credit_count <= miss_credit_count + MISS_CREDIT_W'(miss_credit) - MISS_CREDIT_W'(send);
      miss_valid        <= send;
    end
  end

  clock_gate u_miss_payload_gate (
    .clk         (clk),
    .enable      (send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (miss_payload_clk)
  );

  always_ff @(posedge miss_payload_clk) begin
    if (!rst_n) begin
      miss_entry   <= '0;
      miss_iface   <= '0;
      miss_vpn     <= '0;
      miss_trusted <= 1'b0;
      miss_write   <= 1'b0;
    end else begin
      miss_entry   <= ENTRY_W'(send_index);
      miss_iface   <= send_iface;
      miss_vpn     <= send_vpn;
      miss_trusted <= send_trusted;
      miss_write   <= send_write;
    end
  end

  // ==========================================================================
  // Install preparation
  // ==========================================================================

  install_prep #(
    .ENTRIES (ENTRIES)
  ) u_install_prep (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .entry_filled      (entry_filled),
    .entry_fault       (fill_data_fault),
    .entry_stale       (stale),
    .entry_iface       (key_iface),
    .entry_vpn         (key_vpn),
    .entry_epoch       (key_epoch),
    .entry_trusted     (key_trusted),
    .entry_locked      (key_locked),
    .entry_ppn         (fill_data_ppn),
    .entry_perm        (fill_data_perm),
    .answer_now        (answer_now),
    .inval_valid       (inval_valid),
    .inval_iface       (inval_iface),
    .inval_epoch       (inval_epoch),
    .inject            (inject),
    .victim_set        (victim_set),
    .victim_way        (victim_way),
    .install_ready     (install_ready),
    .install_entry     (install_entry),
    .install_set       (install_set),
    .install_way       (install_way),
    .install_tag_word  (install_tag_word),
    .install_data_word (install_data_word),
    .install_take      (install_take)
  );

  // ==========================================================================
  // Waiters
  // ==========================================================================

  waiter_pool #(
    .ENTRIES (ENTRIES),
    .WAITERS (WAITERS)
  ) u_waiter_pool (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .add              (park),
    .add_entry        (target_index),
    .add_port         (miss_request.port),
    .add_tag          (miss_request.tag),
    .add_write        (miss_request.write),
    .add_answering    ((merge & starting) != '0),
    .slot_free        (waiter_free),
    .entry_to_answer  (starting),
    .credit_available (credit_available),
    .ready            (waiter_ready),
    .ready_port       (waiter_port),
    .take             (waiter_take),
    .answered_entry   (answered),
    .entry_iface      (key_iface),
    .entry_epoch      (key_epoch),
    .entry_ppn        (fill_data_ppn),
    .entry_perm       (fill_data_perm),
    .entry_fault      (fill_data_fault),
    .entry_stale      (stale),
    .answer_valid     (answer_valid),
    .answer_port      (answer_port),
    .answer_tag       (answer_tag),
    .answer_ppn       (answer_ppn),
    .answer_iface     (answer_iface),
    .answer_epoch     (answer_epoch),
    .answer_status    (answer_status)
  );

endmodule
