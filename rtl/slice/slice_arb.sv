// ============================================================================
// slice_arb.sv : SRAM slot arbitration, response credits, pipeline stages
// ============================================================================

module slice_arb
  import atc_pkg::*;
  import atc_slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lookup queue head
  input  logic             head_valid,
  input  lookup_t          head_request,
  input  logic             head_stale,
  output logic             head_pop,

  // Response credits
  input  logic [1:0]       rsp_credit,
  output logic [1:0]       credit_available,

  // Fill install
  input  logic             install_ready,
  input  logic [SET_W-1:0] install_set,
  input  logic [1:0]       install_way,
  output logic             install_take,

  // Waiter answers
  input  logic             waiter_ready,
  input  logic             waiter_port,
  output logic             waiter_take,

  // Invalidation walker
  input  logic             walk_active,
  input  logic [SET_W-1:0] walk_set,
  output logic             walk_take,

  // Epoch checks of stages 5 and 6
  input  logic             s5_stale_check,
  input  logic             s6_stale_check,

  // Outcome of the lookup in stage 6
  input  logic             hit_any,
  input  logic             park,

  // SRAM access
  output logic [SET_W-1:0] sram_set,
  output logic [3:0]       tag_enable,
  output logic [3:0]       tag_write,
  output logic [3:0]       data_enable,
  output logic [3:0]       data_write,

  // Stage 5
  output logic             s5_lookup,
  output logic             s5_install,
  output logic             s5_walk,
  output logic [SET_W-1:0] s5_set,
  output logic [1:0]       s5_way,
  output lookup_t          s5_request,

  // Stage 6
  output logic             s6_lookup,
  output logic             s6_install,
  output logic [SET_W-1:0] s6_set,
  output logic [1:0]       s6_way,
  output lookup_t          s6_request,
  output logic             s6_stale,
  output logic             s6_miss
);

  localparam int CREDIT_W = $clog2(RSP_BUFFER_DEPTH + 1);

  logic                     walked_last;
  logic                     walk_owed;
  logic                     sram_free;
  logic                     take_replay;
  logic                     take_lookup;
  logic                     take_stale;
  logic                     record_move;
  logic                     take_walk_idle;
  logic                     lookup_slot;
  lookup_t                  slot_request;
  logic                     lookup_waiting;
  logic [NUM_WAYS-1:0]      install_way_hit;

  logic                     reserve;
  logic                     reserve_port;
  logic [1:0][CREDIT_W-1:0] credit_count;
  logic [1:0][CREDIT_W-1:0] credit_base;
  logic [1:0]               credit_taken;

  lookup_t [1:0]            replay_request;
  logic                     replay_write_ptr;
  logic                     replay_read_ptr;
  logic [1:0]               replay_count;
  logic                     replay_pending;
  logic                     s6_replay;
  logic                     s5_pass;
  logic                     s6_pass;
  logic                     s6_old;
  logic                     s6_old_lookup;

  logic                     s5_request_clk;
  logic                     s6_request_clk;

  // ==========================================================================
  // Slot arbitration
  // ==========================================================================

  // The walker is owed every second slot while a walk is pending
  assign walk_owed       = walk_active && !walked_last;
  assign sram_free       = !walk_owed && !install_ready;
  assign replay_pending  = replay_count != '0;
  assign lookup_waiting  = replay_pending || head_valid;

  // A waiter answer needs no SRAM access, so it shares a slot with a walk step or an install
  assign install_take    = !walk_owed && install_ready;
  assign waiter_take     = waiter_ready;
  assign take_replay     = sram_free && !waiter_ready && replay_pending;
  assign take_lookup     = sram_free && !waiter_ready && !replay_pending && head_valid &&
                           !head_stale && credit_available[head_request.port];
  assign take_walk_idle  = sram_free && !lookup_waiting && walk_active;
  assign walk_take       = walk_owed || take_walk_idle;
  assign head_pop        = take_lookup || take_stale;

  // A stale head needs the response output only, so it passes beside a walk step or an install
  assign take_stale      = !waiter_ready && !replay_pending && head_valid && head_stale &&
                           credit_available[head_request.port];

  // New lookups wait while a replay is pending, so the pending flag alone picks the record
  assign lookup_slot     = take_lookup || take_replay;
  assign record_move     = lookup_slot || take_stale;
  assign slot_request    = replay_pending ? replay_request[replay_read_ptr] : head_request;

  // ==========================================================================
  // SRAM address and enables
  // ==========================================================================

  // The address is chosen from registered state only; the late credit and waiter checks
  // reach the enables alone. An idle walk step takes only a slot that no lookup waits for.
  always_comb begin
    if (walk_owed) begin
      sram_set = walk_set;
    end else if (install_ready) begin
      sram_set = install_set;
    end else if (lookup_waiting) begin
      sram_set = set_of(slot_request.iface, slot_request.vpn);
    end else begin
      sram_set = walk_set;
    end
  end

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_enable
    assign install_way_hit[w] = install_take && install_way == 2'(w);
    assign tag_enable[w]      = walk_take || install_way_hit[w] || lookup_slot;
    assign tag_write[w]       = install_way_hit[w];
    assign data_enable[w]     = install_way_hit[w] || lookup_slot;
    assign data_write[w]      = install_way_hit[w];
  end

  // ==========================================================================
  // Response credits
  // ==========================================================================

  // A lookup or a waiter answer reserves its port's credit; a parked miss gives it back
  assign reserve      = take_lookup || take_stale || waiter_take;
  assign reserve_port = waiter_take ? waiter_port : head_request.port;

  // The reservation is late, so it only picks between two sums, and the nonzero flag is
  // registered with the count
  for (genvar p = 0; p < 2; p++) begin : g_credit
    assign credit_base[p]  = credit_count[p]
                           + CREDIT_W'(rsp_credit[p])
                           + CREDIT_W'(park && s6_request.port == 1'(p));
    assign credit_taken[p] = reserve && reserve_port == 1'(p);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[p]     <= CREDIT_W'(RSP_BUFFER_DEPTH);
        credit_available[p] <= 1'b1;
      end else if (credit_taken[p]) begin
        credit_count[p]     <= credit_base[p] - 1'b1;
        credit_available[p] <= credit_base[p] != CREDIT_W'(1);
      end else begin
        credit_count[p]     <= credit_base[p];
        credit_available[p] <= credit_base[p] != '0;
      end
    end
  end

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  // A miss of an epoch that is no longer the slice's is answered stale, neither replayed
  // nor tracked
  assign s6_old_lookup = s6_lookup && !hit_any && (s6_old || s6_stale_check);
  assign s6_stale      = s6_pass || s6_old_lookup;

  // A miss that read its set just before an install to that set is replayed. New lookups
  // wait while a replay is pending, so at most two replays are ever outstanding.
  assign s6_replay = s6_lookup && !hit_any && !s6_old_lookup && s5_install && s5_set == s6_set;
  assign s6_miss   = s6_lookup && !hit_any && !s6_old_lookup && !s6_replay;

  for (genvar i = 0; i < 2; i++) begin : g_replay
    logic replay_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s6_replay && replay_write_ptr == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (replay_clk)
    );

    always_ff @(posedge replay_clk) begin
      replay_request[i] <= s6_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_write_ptr <= 1'b0;
      replay_read_ptr  <= 1'b0;
      replay_count     <= '0;
    end else begin
      replay_write_ptr <= replay_write_ptr ^ s6_replay;
      replay_read_ptr  <= replay_read_ptr ^ take_replay;
      replay_count     <= replay_count + 2'(s6_replay) - 2'(take_replay);
    end
  end

  // ==========================================================================
  // Stage 5 and stage 6 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walked_last <= 1'b0;
      s5_lookup   <= 1'b0;
      s5_install  <= 1'b0;
      s5_walk     <= 1'b0;
      s5_pass     <= 1'b0;
      s6_lookup   <= 1'b0;
      s6_install  <= 1'b0;
      s6_pass     <= 1'b0;
    end else begin
      walked_last <= walk_take;
      s5_lookup   <= lookup_slot;
      s5_install  <= install_take;
      s5_walk     <= walk_take;
      s5_pass     <= take_stale;
      s6_lookup   <= s5_lookup;
      s6_install  <= s5_install;
      s6_pass     <= s5_pass;
    end
  end

  always_ff @(posedge clk) begin
    s5_set <= sram_set;
    s5_way <= install_way;
    s6_set <= s5_set;
    s6_way <= s5_way;
    s6_old <= s5_stale_check;
  end

  // Lookup records move only with a lookup or a stale pass
  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (record_move),
    .test_enable (scan_en),
    .gated_clk   (s5_request_clk)
  );

  clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_lookup || s5_pass),
    .test_enable (scan_en),
    .gated_clk   (s6_request_clk)
  );

  always_ff @(posedge s5_request_clk) begin
    s5_request <= slot_request;
  end

  always_ff @(posedge s6_request_clk) begin
    s6_request <= s5_request;
  end

endmodule
