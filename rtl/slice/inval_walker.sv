// ============================================================================
// inval_walker.sv : circular set walk clearing lines of invalidated epochs
// ============================================================================

module inval_walker
  import atc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Invalidate port and its registered copy
  input  logic                             inval_valid,
  input  logic [IFACE_W-1:0]               inval_iface,
  input  logic [EPOCH_W-1:0]               inval_epoch,
  output logic                             inval_q_valid,
  output logic [IFACE_W-1:0]               inval_q_iface,
  output logic [EPOCH_W-1:0]               inval_q_epoch,

  // Walk steps
  output logic                             walk_active,
  output logic [SET_W-1:0]                 walk_set,
  input  logic                             walk_take,

  // Step in stage 5
  input  logic                             s5_walk,
  input  logic [SET_W-1:0]                 s5_set,

  // Step in stage 6
  input  logic [NUM_WAYS-1:0]              walk_live,
  input  logic [NUM_WAYS-1:0][IFACE_W-1:0] walk_iface,
  input  logic [NUM_WAYS-1:0][EPOCH_W-1:0] walk_epoch,
  output logic [NUM_WAYS-1:0]              walk_clear,

  // Epoch checks of a lookup after its push, in stage 5 and in stage 6
  input  logic [IFACE_W-1:0]               fresh_iface,
  input  logic [EPOCH_W-1:0]               fresh_epoch,
  output logic                             fresh_stale,
  input  logic [IFACE_W-1:0]               s5_iface,
  input  logic [EPOCH_W-1:0]               s5_epoch,
  output logic                             s5_stale,
  input  logic [IFACE_W-1:0]               s6_iface,
  input  logic [EPOCH_W-1:0]               s6_epoch,
  output logic                             s6_stale,

  // Done report
  output logic                             inval_done_valid,
  output logic [IFACE_W-1:0]               inval_done_iface
);

  logic [NUM_IFACES-1:0]                   pending;
  logic [NUM_IFACES-1:0][EPOCH_W-1:0]      epoch;
  logic [NUM_IFACES-1:0][SET_W-1:0]        start;
  logic [NUM_IFACES-1:0]                   join_now;
  logic [NUM_IFACES-1:0]                   finish;
  logic [NUM_IFACES-1:0]                   finished;
  logic [NUM_IFACES-1:0]                   pending_next;
  logic [NUM_IFACES-1:0]                   done;
  logic [NUM_IFACES-1:0]                   done_first;
  logic [NUM_IFACES-1:0]                   reported;
  logic [IFACE_W-1:0]                      done_index;
  logic [SET_W-1:0]                        position;

  // ==========================================================================
  // Invalidate input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_q_valid <= 1'b0;
    end else begin
      inval_q_valid <= inval_valid;
    end
  end

  always_ff @(posedge clk) begin
    inval_q_iface <= inval_iface;
    inval_q_epoch <= inval_epoch;
  end

  // ==========================================================================
  // Per-interface state
  // ==========================================================================

  // An interface joins at the walker's present set and is done after one full turn
  for (genvar i = 0; i < NUM_IFACES; i++) begin : g_iface
    logic iface_clk;

    assign join_now[i] = inval_q_valid && inval_q_iface == IFACE_W'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (join_now[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (iface_clk)
    );

    always_ff @(posedge iface_clk) begin
      if (!rst_n) begin
        epoch[i] <= '0;
      end else begin
        epoch[i] <= inval_q_epoch;
      end
      start[i] <= position;
    end
  end

  // ==========================================================================
  // Walk position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position    <= '0;
      walk_active <= 1'b0;
    end else begin
      position    <= position + SET_W'(walk_take);
      walk_active <= pending_next != '0;
    end
  end

  assign walk_set = position;

  // ==========================================================================
  // Clear decision of stage 6
  // ==========================================================================

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    assign walk_clear[w] = walk_live[w] && pending[walk_iface[w]] &&
                           epoch[walk_iface[w]] != walk_epoch[w];
  end

  // ==========================================================================
  // Lookup epoch checks
  // ==========================================================================

  // A lookup is stale when its epoch is not the slice's copy for its interface. The copy
  // is taken from an invalidate held in the input register this cycle, as it is current
  // from the next edge on. Stage 6 sees the copy through the stage-5 check and needs the
  // invalidate of its own cycle alone.
  assign fresh_stale = (inval_q_valid && inval_q_iface == fresh_iface) ?
                       inval_q_epoch != fresh_epoch : epoch[fresh_iface] != fresh_epoch;
  assign s5_stale    = (inval_q_valid && inval_q_iface == s5_iface) ?
                       inval_q_epoch != s5_epoch : epoch[s5_iface] != s5_epoch;
  assign s6_stale    = inval_q_valid && inval_q_iface == s6_iface && inval_q_epoch != s6_epoch;

  // ==========================================================================
  // Turn completion
  // ==========================================================================

  // Found in stage 5 with the pending flags of that cycle: an interface that joins later
  // has a start set past this step and must not count it as its last
  always_comb begin
    for (int i = 0; i < NUM_IFACES; i++) begin
      finish[i] = s5_walk && pending[i] && start[i] == s5_set + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      finished <= finish;
    end
  end

  assign pending_next = join_now | (pending & ~finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      done    <= '0;
    end else begin
      pending <= pending_next;
      done    <= (done & ~reported) | (finished & ~join_now);
    end
  end

  // ==========================================================================
  // Done report, one interface a cycle
  // ==========================================================================

  // The choice is registered for timing. Its done bit clears one cycle later, so the
  // next choice masks it.
  first_one #(
    .WIDTH (NUM_IFACES)
  ) u_first_done (
    .request (done & ~reported),
    .first   (done_first)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= '0;
    end else begin
      reported <= done_first;
    end
  end

  always_comb begin
    done_index = '0;
    for (int i = 0; i < NUM_IFACES; i++) begin
      done_index = done_index | ({IFACE_W{reported[i]}} & IFACE_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_done_valid <= 1'b0;
      inval_done_iface <= '0;
    end else begin
      inval_done_valid <= reported != '0;
      inval_done_iface <= done_index;
    end
  end

endmodule
