// ============================================================================
// dma_port.sv : request skid buffer, table check and response stage
// ============================================================================

module dma_port
  import atc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Request port
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [IFACE_W-1:0]  req_iface,
  input  logic [VPN_W-1:0]    req_vpn,
  input  logic [TAG_W-1:0]    req_tag,
  input  logic                req_write,
  input  logic                req_trusted,

  // Table read for the request taken at the last edge
  output logic [IFACE_W-1:0]  check_iface,
  input  logic [1:0]          check_state,
  input  logic [EPOCH_W-1:0]  check_epoch,

  // Held request with its table verdict, offered to the router
  output logic                lookup_valid,
  output logic [IFACE_W-1:0]  lookup_iface,
  output logic [VPN_W-1:0]    lookup_vpn,
  output logic [TAG_W-1:0]    lookup_tag,
  output logic                lookup_write,
  output logic                lookup_trusted,
  output logic                lookup_blocked,
  output logic                lookup_locked,
  output logic [EPOCH_W-1:0]  lookup_epoch,
  input  logic                lookup_take,
  output logic                accept_event,

  // Request sent on to a slice, counted in flight from its table check
  output logic                route_valid,
  output logic [IFACE_W-1:0]  route_iface,
  output logic                route_parity,

  // Response from the merge
  input  logic                merge_valid,
  output logic                merge_ready,
  input  logic [TAG_W-1:0]    merge_tag,
  input  logic [PPN_W-1:0]    merge_ppn,
  input  logic [IFACE_W-1:0]  merge_iface,
  input  logic [EPOCH_W-1:0]  merge_epoch,
  input  logic [STATUS_W-1:0] merge_status,
  input  logic                merge_local,

  // Response port
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [TAG_W-1:0]    rsp_tag,
  output logic [PPN_W-1:0]    rsp_ppn,
  output logic [IFACE_W-1:0]  rsp_iface,
  output logic [EPOCH_W-1:0]  rsp_epoch,
  output logic [STATUS_W-1:0] rsp_status,

  // Table check of the response about to load
  output logic [NUM_IFACES-1:0] load_select,
  output logic [EPOCH_W-1:0]  load_epoch,
  input  logic                load_blocked,
  input  logic                load_stale,

  // Transition in its handshake cycle, and the one before
  input  logic                effect_valid,
  input  logic [IFACE_W-1:0]  effect_iface,
  input  logic                effect_blocked,
  input  logic [EPOCH_W-1:0]  effect_epoch,
  input  logic                last_valid,
  input  logic [IFACE_W-1:0]  last_iface,
  input  logic                last_blocked,
  input  logic [EPOCH_W-1:0]  last_epoch,

  // Routed request that leaves as a non-translation, for the in-flight count
  output logic                release_valid,
  output logic [IFACE_W-1:0]  release_iface,
  output logic                release_parity
);

  localparam int REQUEST_W  = IFACE_W + VPN_W + TAG_W + 2;
  localparam int RESPONSE_W = 1 + TAG_W + PPN_W + IFACE_W + EPOCH_W + STATUS_W;

  // ==========================================================================
  // Request input register and skid buffer
  // ==========================================================================

  logic                 ready;
  logic                 entry_valid;
  logic [REQUEST_W-1:0] entry_request;
  logic                 skid_valid;
  logic                 skid_next;
  logic [REQUEST_W-1:0] skid_request;
  logic [REQUEST_W-1:0] port_request;
  logic                 accept;
  logic                 entry_free;
  logic                 entry_fresh;
  logic                 skid_fresh;

  assign port_request = {req_iface, req_vpn, req_tag, req_write, req_trusted};

  // Ready is high while the skid buffer is empty. The reset term drops it as soon as reset asserts.
  assign req_ready  = ready && rst_n;
  assign accept     = req_valid && ready;
  assign entry_free = !entry_valid || lookup_take;
  assign skid_next  = !entry_free && (skid_valid || accept);

  // A request taken lands in the entry when it frees, else in the skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      entry_valid  <= 1'b0;
      skid_valid   <= 1'b0;
      entry_fresh  <= 1'b0;
      skid_fresh   <= 1'b0;
      accept_event <= 1'b0;
    end else begin
      ready        <= !skid_next;
      skid_valid   <= skid_next;
      entry_fresh  <= accept && entry_free;
      skid_fresh   <= accept && !entry_free;
      accept_event <= accept;
      if (entry_free) begin
        entry_valid <= skid_valid || accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_free) begin
      entry_request <= skid_valid ? skid_request : port_request;
    end
    if (!skid_valid) begin
      skid_request <= port_request;
    end
  end

  // ==========================================================================
  // Table check in the cycle after the handshake
  // ==========================================================================

  // A request may wait here for queue space, but its state and epoch are taken from
  // the table in the cycle after its handshake and travel with it.

  localparam int VERDICT_W = 2 + EPOCH_W;

  logic                 check_trusted;
  logic                 check_blocked;
  logic                 check_locked;
  logic [VERDICT_W-1:0] check_verdict;
  logic [VERDICT_W-1:0] entry_verdict;
  logic [VERDICT_W-1:0] entry_held;
  logic [VERDICT_W-1:0] skid_verdict;
  logic [VERDICT_W-1:0] skid_held;

  assign check_iface   = skid_fresh ? skid_request[REQUEST_W-1 -: IFACE_W]
                                    : entry_request[REQUEST_W-1 -: IFACE_W];
  assign check_trusted = skid_fresh ? skid_request[0] : entry_request[0];

  assign check_blocked = (check_state == TDISP_ERROR) || (check_trusted && check_state != TDISP_RUN);
  assign check_locked  = (check_state == TDISP_LOCKED) || (check_state == TDISP_RUN);
  assign check_verdict = {check_blocked, check_locked, check_epoch};

  assign entry_verdict = entry_fresh ? check_verdict : entry_held;
  assign skid_verdict  = skid_fresh ? check_verdict : skid_held;

  always_ff @(posedge clk) begin
    entry_held <= entry_free ? skid_verdict : entry_verdict;
    skid_held  <= skid_verdict;
  end

  assign lookup_valid = entry_valid;
  assign {lookup_iface, lookup_vpn, lookup_tag, lookup_write, lookup_trusted} = entry_request;
  assign {lookup_blocked, lookup_locked, lookup_epoch} = entry_verdict;

  // In-flight count from the check, by the epoch given there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= (entry_fresh || skid_fresh) && !check_blocked;
    end
  end

  always_ff @(posedge clk) begin
    route_iface  <= check_iface;
    route_parity <= check_epoch[0];
  end

  // ==========================================================================
  // Response output register and skid buffer
  // ==========================================================================

  logic                  out_valid;
  logic [RESPONSE_W-1:0] out_response;
  logic                  spare_valid;
  logic [RESPONSE_W-1:0] spare_response;
  logic [RESPONSE_W-1:0] merge_response;
  logic [RESPONSE_W-1:0] next_response;
  logic                  handshake;
  logic                  out_free;

  assign merge_response = {merge_local, merge_tag, merge_ppn, merge_iface, merge_epoch, merge_status};
  assign merge_ready    = !spare_valid;
  assign handshake      = out_valid && rsp_ready;
  assign out_free       = !out_valid || handshake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid   <= spare_valid || merge_valid;
        spare_valid <= 1'b0;
      end else if (merge_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  assign next_response = spare_valid ? spare_response : merge_response;

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_response <= next_response;
    end
    if (!spare_valid) begin
      spare_response <= merge_response;
    end
  end

  // ==========================================================================
  // Last check at the handshake
  // ==========================================================================

  // The table is read when a response loads, and the verdict is registered. At the
  // port it is corrected by the transition of the previous cycle, which the table has
  // taken since, and by the one in its handshake cycle, so the port logic compares
  // registers only.

  logic                out_local;
  logic [TAG_W-1:0]    out_tag;
  logic [PPN_W-1:0]    out_ppn;
  logic [IFACE_W-1:0]  out_iface;
  logic [EPOCH_W-1:0]  out_epoch;
  logic [STATUS_W-1:0] out_status;
  logic [IFACE_W-1:0]  next_iface;
  logic                verdict_blocked;
  logic                verdict_stale;
  logic                table_blocked;
  logic                table_stale;
  logic                last_hit;
  logic                effect_hit;
  logic                blocked;
  logic                stale;
  logic                out_ok;
  logic                translation;

  assign {out_local, out_tag, out_ppn, out_iface, out_epoch, out_status} = out_response;

  // Table read for the next content
  assign next_iface = next_response[EPOCH_W+STATUS_W +: IFACE_W];
  assign load_epoch = next_response[STATUS_W +: EPOCH_W];

  for (genvar i = 0; i < NUM_IFACES; i++) begin : g_select
    assign load_select[i] = next_iface == IFACE_W'(i);
  end

  // Verdict against the table of this cycle
  assign last_hit      = last_valid && last_iface == out_iface;
  assign table_blocked = last_hit ? last_blocked : verdict_blocked;
  assign table_stale   = last_hit ? last_epoch != out_epoch : verdict_stale;

  always_ff @(posedge clk) begin
    if (out_free) begin
      verdict_blocked <= load_blocked;
      verdict_stale   <= load_stale;
    end else begin
      verdict_blocked <= table_blocked;
      verdict_stale   <= table_stale;
    end
  end

  // With a transition in its handshake cycle
  assign effect_hit = effect_valid && effect_iface == out_iface;
  assign blocked    = effect_hit ? effect_blocked : table_blocked;
  assign stale      = effect_hit ? effect_epoch != out_epoch : table_stale;

  assign out_ok      = out_status == STATUS_OK;
  assign translation = out_ok && !blocked && !stale;

  assign rsp_valid = out_valid && rst_n;
  assign rsp_tag   = out_tag;
  assign rsp_iface = out_iface;
  assign rsp_epoch = out_epoch;
  assign rsp_ppn   = translation ? out_ppn : '0;

  always_comb begin
    rsp_status = out_status;
    if (out_ok && blocked) begin
      rsp_status = STATUS_BLOCKED;
    end else if (out_ok && stale) begin
      rsp_status = STATUS_STALE;
    end
  end

  // In-flight release of a routed request that leaves as a non-translation. A
  // translation stays counted until its completion, and a local answer was never counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= handshake && !out_local && !translation;
    end
  end

  always_ff @(posedge clk) begin
    release_iface  <= out_iface;
    release_parity <= out_epoch[0];
  end

endmodule
