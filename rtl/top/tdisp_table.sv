// ============================================================================
// tdisp_table.sv : interface state, epoch and transition rules
// ============================================================================

module tdisp_table
  import atc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // TDISP state port
  input  logic                                tdisp_valid,
  output logic                                tdisp_ready,
  input  logic [IFACE_W-1:0]                  tdisp_iface,
  input  logic [1:0]                          tdisp_state,
  output logic [1:0]                          tdisp_status,

  // Routing reads
  input  logic [1:0][IFACE_W-1:0]             route_iface,
  output logic [1:0][1:0]                     route_state,
  output logic [1:0][EPOCH_W-1:0]             route_epoch,

  // Table check of each response as it loads into its output register
  input  logic [1:0][NUM_IFACES-1:0]          load_select,
  input  logic [1:0][EPOCH_W-1:0]             load_epoch,
  output logic [1:0]                          load_blocked,
  output logic [1:0]                          load_stale,

  // Transition in its handshake cycle, and the one before
  output logic                                effect_valid,
  output logic [IFACE_W-1:0]                  effect_iface,
  output logic                                effect_blocked,
  output logic [EPOCH_W-1:0]                  effect_epoch,
  output logic                                last_valid,
  output logic [IFACE_W-1:0]                  last_iface,
  output logic                                last_blocked,
  output logic [EPOCH_W-1:0]                  last_epoch,

  // Epochs for the in-flight counters
  output logic [NUM_IFACES-1:0][EPOCH_W-1:0]  epoch_table,

  // Invalidation
  output logic                                advance_valid,
  output logic [IFACE_W-1:0]                  advance_iface,
  output logic [EPOCH_W-1:0]                  advance_epoch,
  output logic [NUM_IFACES-1:0]               pending,
  input  logic [NUM_IFACES-1:0]               done_clear,

  // Register read
  input  logic [IFACE_W-1:0]                  read_iface,
  output logic [1:0]                          read_state,
  output logic [EPOCH_W-1:0]                  read_epoch,
  output logic                                read_pending
);

  // Table reads are one-hot AND-OR selects, far smaller than index mux trees
  localparam int TABLE_ENTRY_W = 1 + 2 + EPOCH_W;

  logic [NUM_IFACES-1:0][1:0]                state_table;
  logic [NUM_IFACES-1:0][TABLE_ENTRY_W-1:0]  table_entry;

  // ==========================================================================
  // Capture with decision, then handshake
  // ==========================================================================

  // The request is registered at the port before any decode, because the
  // table select from the west edge does not fit the 450 ps input budget. The
  // status is decided from that copy as the request is captured, so
  // tdisp_ready and tdisp_status come from registers in the next cycle. The
  // rules are evaluated per interface ahead of the request, and the epoch
  // increment is made after the capture register.

  localparam int RULE_W = 5;

  logic                               ready;
  logic                               capture;
  logic                               port_valid;
  logic [IFACE_W-1:0]                 port_iface;
  logic [1:0]                         port_state;
  logic                               port_spent;
  logic [IFACE_W-1:0]                 capture_iface;
  logic [NUM_IFACES-1:0][RULE_W-1:0]  rules;
  logic                               refuse_unlock;
  logic                               refuse_lock;
  logic                               illegal_lock;
  logic                               illegal_run;
  logic                               may_advance;
  logic [EPOCH_W-1:0]                 from_epoch;
  logic                               accept;
  logic                               advance;
  logic [1:0]                         decision;

  // Effect of the transition, valid in the handshake cycle
  logic [1:0]                         effect_state;
  logic                               effect_advance;
  logic [EPOCH_W-1:0]                 effect_base;

  // Outcome of each requested state, per interface
  for (genvar i = 0; i < NUM_IFACES; i++) begin : g_rules
    assign rules[i] = {
      state_table[i] == TDISP_ERROR && pending[i],
      state_table[i] == TDISP_UNLOCKED && pending[i],
      state_table[i] == TDISP_RUN || state_table[i] == TDISP_ERROR,
      state_table[i] == TDISP_UNLOCKED || state_table[i] == TDISP_ERROR,
      state_table[i] == TDISP_LOCKED || state_table[i] == TDISP_RUN
    };
  end

  // Port register
  always_ff @(posedge clk) begin
    port_iface <= tdisp_iface;
    port_state <= tdisp_state;
  end

  // The copy taken in a handshake cycle is the request just completed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_spent <= 1'b0;
    end else begin
      port_valid <= tdisp_valid;
      port_spent <= ready;
    end
  end

  assign capture = port_valid && !port_spent && !ready;

  always_comb begin
    logic [RULE_W-1:0]  rule;
    logic [EPOCH_W-1:0] epoch;
    rule  = '0;
    epoch = '0;
    for (int i = 0; i < NUM_IFACES; i++) begin
      rule  = rule | ({RULE_W{port_iface == IFACE_W'(i)}} & rules[i]);
      epoch = epoch | ({EPOCH_W{port_iface == IFACE_W'(i)}} & epoch_table[i]);
    end
    {refuse_unlock, refuse_lock, illegal_lock, illegal_run, may_advance} = rule;
    from_epoch = epoch;
  end

  // Transition rules
  always_comb begin
    decision = TDISP_ACCEPTED;
    advance  = 1'b0;
    case (port_state)
      TDISP_UNLOCKED: begin
        if (refuse_unlock) begin
          decision = TDISP_PENDING;
        end
        advance = may_advance;
      end
      TDISP_LOCKED: begin
        if (illegal_lock) begin
          decision = TDISP_ILLEGAL;
        end else if (refuse_lock) begin
          decision = TDISP_PENDING;
        end
      end
      TDISP_RUN: begin
        if (illegal_run) begin
          decision = TDISP_ILLEGAL;
        end
      end
      default: begin
        advance = may_advance;
      end
    endcase
  end

  assign accept = decision == TDISP_ACCEPTED;

  // The source holds valid until the handshake, so the edge after a capture is the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready          <= 1'b0;
      effect_valid   <= 1'b0;
      effect_advance <= 1'b0;
      tdisp_status   <= TDISP_ACCEPTED;
    end else begin
      ready          <= capture;
      effect_valid   <= capture && accept;
      effect_advance <= capture && accept && advance;
      if (capture) begin
        tdisp_status <= decision;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      capture_iface <= port_iface;
      effect_state  <= port_state;
      effect_base   <= from_epoch;
    end
  end

  assign effect_epoch = effect_base + EPOCH_W'(effect_advance);

  // ==========================================================================
  // Table, written at the handshake edge
  // ==========================================================================

  for (genvar i = 0; i < NUM_IFACES; i++) begin : g_iface

    logic write;

    assign write = effect_valid && capture_iface == IFACE_W'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_table[i] <= TDISP_UNLOCKED;
        epoch_table[i] <= '0;
        pending[i]     <= 1'b0;
      end else begin
        if (write) begin
          state_table[i] <= effect_state;
          epoch_table[i] <= effect_epoch;
        end
        if (write && effect_advance) begin
          pending[i] <= 1'b1;
        end else if (done_clear[i]) begin
          pending[i] <= 1'b0;
        end
      end
    end

  end

  for (genvar i = 0; i < NUM_IFACES; i++) begin : g_entry
    assign table_entry[i] = {pending[i], state_table[i], epoch_table[i]};
  end

  assign advance_valid = effect_valid && effect_advance;
  assign advance_iface = capture_iface;
  assign advance_epoch = effect_epoch;

  // ==========================================================================
  // Read ports
  // ==========================================================================

  for (genvar p = 0; p < 2; p++) begin : g_port

    always_comb begin
      logic [1:0]         state;
      logic [EPOCH_W-1:0] epoch;
      state = '0;
      epoch = '0;
      for (int i = 0; i < NUM_IFACES; i++) begin
        state = state | ({2{route_iface[p] == IFACE_W'(i)}} & state_table[i]);
        epoch = epoch | ({EPOCH_W{route_iface[p] == IFACE_W'(i)}} & epoch_table[i]);
      end
      route_state[p] = state;
      route_epoch[p] = epoch;
    end

    always_comb begin
      logic [1:0]         state;
      logic [EPOCH_W-1:0] epoch;
      state = '0;
      epoch = '0;
      for (int i = 0; i < NUM_IFACES; i++) begin
        state = state | ({2{load_select[p][i]}} & state_table[i]);
        epoch = epoch | ({EPOCH_W{load_select[p][i]}} & epoch_table[i]);
      end
      load_blocked[p] = state == TDISP_ERROR;
      load_stale[p]   = epoch != load_epoch[p];
    end

  end

  // Transition effects for the response check
  assign effect_iface   = capture_iface;
  assign effect_blocked = effect_state == TDISP_ERROR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= effect_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_iface   <= effect_iface;
    last_blocked <= effect_blocked;
    last_epoch   <= effect_epoch;
  end

  always_comb begin
    logic [TABLE_ENTRY_W-1:0] word;
    word = '0;
    for (int i = 0; i < NUM_IFACES; i++) begin
      word = word | ({TABLE_ENTRY_W{read_iface == IFACE_W'(i)}} & table_entry[i]);
    end
    {read_pending, read_state, read_epoch} = word;
  end

  // Ready comes from a register. The reset term drops it as soon as reset asserts.
  assign tdisp_ready = ready && rst_n;

endmodule
