// ============================================================================
// dma_port.sv : request skid buffer and response output stage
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

  // Held request, offered to the router
  output logic                lookup_valid,
  output logic [IFACE_W-1:0]  lookup_iface,
  output logic [VPN_W-1:0]    lookup_vpn,
  output logic [TAG_W-1:0]    lookup_tag,
  output logic                lookup_write,
  output logic                lookup_trusted,
  input  logic                lookup_take,
  output logic                accept_event,

  // Response from the merge
  input  logic                merge_valid,
  output logic                merge_ready,
  input  logic [TAG_W-1:0]    merge_tag,
  input  logic [PPN_W-1:0]    merge_ppn,
  input  logic [IFACE_W-1:0]  merge_iface,
  input  logic [EPOCH_W-1:0]  merge_epoch,
  input  logic [STATUS_W-1:0] merge_status,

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

  // Translation handed over, for the in-flight count
  output logic                issue_valid,
  output logic [IFACE_W-1:0]  issue_iface,
  output logic                issue_parity
);

  localparam int REQUEST_W  = IFACE_W + VPN_W + TAG_W + 2;
  localparam int RESPONSE_W = TAG_W + PPN_W + IFACE_W + EPOCH_W + STATUS_W;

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

  assign port_request = {req_iface, req_vpn, req_tag, req_write, req_trusted};

  // Ready is high while the skid buffer is empty. The reset term drops it as soon as reset asserts.
  assign req_ready  = ready && rst_n;
  assign accept     = req_valid && ready;
  assign entry_free = !entry_valid || lookup_take;
  assign skid_next  = !entry_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      entry_valid  <= 1'b0;
      skid_valid   <= 1'b0;
      accept_event <= 1'b0;
    end else begin
      ready        <= !skid_next;
      skid_valid   <= skid_next;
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

  assign lookup_valid = entry_valid;
  assign {lookup_iface, lookup_vpn, lookup_tag, lookup_write, lookup_trusted} = entry_request;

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

  assign merge_response = {merge_tag, merge_ppn, merge_iface, merge_epoch, merge_status};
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

  assign {out_tag, out_ppn, out_iface, out_epoch, out_status} = out_response;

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

  // In-flight issue, only for a translation that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= handshake && translation;
    end
  end

  always_ff @(posedge clk) begin
    issue_iface  <= out_iface;
    issue_parity <= out_epoch[0];
  end

endmodule
