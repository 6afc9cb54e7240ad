// ============================================================================
// waiter_pool.sv : parked misses shared by all tracker entries
// ============================================================================

module waiter_pool
  import atc_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int WAITERS = 32,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Parked miss
  input  logic                            add,
  input  logic [INDEX_W-1:0]              add_entry,
  input  logic                            add_port,
  input  logic [TAG_W-1:0]                add_tag,
  input  logic                            add_write,
  input  logic                            add_answering,
  output logic                            slot_free,

  // Answer choice
  input  logic [ENTRIES-1:0]              entry_to_answer,
  input  logic [1:0]                      credit_available,
  output logic                            ready,
  output logic                            ready_port,
  input  logic                            take,
  output logic [ENTRIES-1:0]              answered_entry,

  // Entry fields
  input  logic [ENTRIES-1:0][IFACE_W-1:0] entry_iface,
  input  logic [ENTRIES-1:0][EPOCH_W-1:0] entry_epoch,
  input  logic [ENTRIES-1:0][PPN_W-1:0]   entry_ppn,
  input  logic [ENTRIES-1:0][1:0]         entry_perm,
  input  logic [ENTRIES-1:0]              entry_fault,
  input  logic [ENTRIES-1:0]              entry_stale,

  // Answer of stage 6
  output logic                            answer_valid,
  output logic                            answer_port,
  output logic [TAG_W-1:0]                answer_tag,
  output logic [PPN_W-1:0]                answer_ppn,
  output logic [IFACE_W-1:0]              answer_iface,
  output logic [EPOCH_W-1:0]              answer_epoch,
  output logic [STATUS_W-1:0]             answer_status
);

  logic [WAITERS-1:0]              valid;
  logic [WAITERS-1:0]              answering;
  logic [WAITERS-1:0][INDEX_W-1:0] entry;
  logic [WAITERS-1:0]              port;
  logic [WAITERS-1:0][TAG_W-1:0]   tag;
  logic [WAITERS-1:0]              write;

  logic [WAITERS-1:0]              free_first;
  logic [WAITERS-1:0]              waiting;
  logic [WAITERS-1:0]              eligible;
  logic [WAITERS-1:0]              grant;

  logic                            chosen_valid;
  logic [WAITERS-1:0]              chosen;
  logic [INDEX_W-1:0]              chosen_entry;
  logic                            chosen_port;
  logic [TAG_W-1:0]                chosen_tag;
  logic                            chosen_write;
  logic [1:0]                      chosen_perm;
  logic                            chosen_denied;
  logic [STATUS_W-1:0]             chosen_status;
  logic                            answer_clk;

  // ==========================================================================
  // Slots
  // ==========================================================================

  first_one #(
    .WIDTH (WAITERS)
  ) u_first_free (
    .request (~valid),
    .first   (free_first)
  );
  assign slot_free  = valid != '1;

  for (genvar w = 0; w < WAITERS; w++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (add && free_first[w]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry[w] <= add_entry;
      port[w]  <= add_port;
      tag[w]   <= add_tag;
      write[w] <= add_write;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[w] <= 1'b0;
      end else if (add && free_first[w]) begin
        valid[w] <= 1'b1;
      end else if (take && grant[w]) begin
        valid[w] <= 1'b0;
      end
    end

    // Answering flag, set when the entry starts to answer. A merge can meet that cycle,
    // so a waiter added then takes the flag at once.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answering[w] <= 1'b0;
      end else if (add && free_first[w]) begin
        answering[w] <= add_answering;
      end else begin
        answering[w] <= answering[w] || (valid[w] && entry_to_answer[entry[w]]);
      end
    end

    assign eligible[w] = valid[w] && answering[w] && credit_available[port[w]];
    assign waiting[w]  = valid[w] && answering[w];
  end

  // ==========================================================================
  // Answer choice
  // ==========================================================================

  rr_arbiter #(
    .WIDTH (WAITERS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (take),
    .grant   (grant)
  );

  // Readiness per port first, so the credits enter late
  assign ready      = ((waiting & ~port) != '0 && credit_available[0]) ||
                      ((waiting & port) != '0 && credit_available[1]);
  assign ready_port = (grant & port) != '0;

  // ==========================================================================
  // Answer payload
  // ==========================================================================

  // The chosen slot and its entry keep their fields for one more cycle even when freed,
  // because a new owner writes them at the following edge at the earliest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    chosen <= grant;
  end

  always_comb begin
    chosen_entry = '0;
    chosen_port  = 1'b0;
    chosen_tag   = '0;
    chosen_write = 1'b0;
    for (int w = 0; w < WAITERS; w++) begin
      chosen_entry = chosen_entry | ({INDEX_W{chosen[w]}} & entry[w]);
      chosen_port  = chosen_port | (chosen[w] & port[w]);
      chosen_tag   = chosen_tag | ({TAG_W{chosen[w]}} & tag[w]);
      chosen_write = chosen_write | (chosen[w] & write[w]);
    end
  end

  // The entry counts the answer one cycle after the choice
  assign answered_entry = chosen_valid ? (ENTRIES'(1) << chosen_entry) : '0;

  assign chosen_perm   = entry_perm[chosen_entry];
  assign chosen_denied = !chosen_perm[0] || (chosen_write && !chosen_perm[1]);

  always_comb begin
    // A stale entry's waiters may be answered before its fill, so stale comes first
    if (entry_stale[chosen_entry]) begin
      chosen_status = STATUS_STALE;
    end else if (entry_fault[chosen_entry]) begin
      chosen_status = STATUS_FAULT;
    end else if (chosen_denied) begin
      chosen_status = STATUS_DENIED;
    end else begin
      chosen_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= chosen_valid;
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (chosen_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_port   <= chosen_port;
    answer_tag    <= chosen_tag;
    answer_ppn    <= chosen_status == STATUS_OK ? entry_ppn[chosen_entry] : '0;
    answer_iface  <= entry_iface[chosen_entry];
    answer_epoch  <= entry_epoch[chosen_entry];
    answer_status <= chosen_status;
  end

endmodule
