// ============================================================================
// response_out.sv : slice response register and error event pulses
// ============================================================================

module response_out
  import atc_pkg::*;
  import atc_slice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Lookup of stage 6
  input  logic                s6_lookup,
  input  lookup_t             s6_request,
  input  logic                hit_any,
  input  logic [PPN_W-1:0]    hit_ppn,
  input  logic                denied,
  input  logic                corrected,
  input  logic                uncorrectable,
  input  logic [NUM_WAYS-1:0] parity_error,
  input  logic                retry,
  input  logic                stale,

  // Waiter answer of stage 6
  input  logic                answer_valid,
  input  logic                answer_port,
  input  logic [TAG_W-1:0]    answer_tag,
  input  logic [PPN_W-1:0]    answer_ppn,
  input  logic [IFACE_W-1:0]  answer_iface,
  input  logic [EPOCH_W-1:0]  answer_epoch,
  input  logic [STATUS_W-1:0] answer_status,

  // Response port
  output logic                rsp_valid,
  output logic                rsp_port,
  output logic [TAG_W-1:0]    rsp_tag,
  output logic [PPN_W-1:0]    rsp_ppn,
  output logic [IFACE_W-1:0]  rsp_iface,
  output logic [EPOCH_W-1:0]  rsp_epoch,
  output logic [STATUS_W-1:0] rsp_status,

  // Error events
  output logic                err_corrected,
  output logic                err_uncorrectable,
  output logic                err_parity
);

  logic                lookup_answer;
  logic                translated;
  logic [STATUS_W-1:0] lookup_status;
  logic                payload_clk;

  // ==========================================================================
  // Lookup status
  // ==========================================================================

  // A stale answer is a missed lookup or a stale pass from the queue head
  assign lookup_answer = (s6_lookup && (hit_any || retry)) || stale;
  assign translated    = hit_any && !uncorrectable && !denied;

  always_comb begin
    if (stale) begin
      lookup_status = STATUS_STALE;
    end else if (!hit_any) begin
      lookup_status = STATUS_RETRY;
    end else if (uncorrectable) begin
      lookup_status = STATUS_UNCORRECTABLE;
    end else if (denied) begin
      lookup_status = STATUS_DENIED;
    end else begin
      lookup_status = STATUS_OK;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // A lookup and a waiter answer never share a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid         <= 1'b0;
      err_corrected     <= 1'b0;
      err_uncorrectable <= 1'b0;
      err_parity        <= 1'b0;
    end else begin
      rsp_valid         <= lookup_answer || answer_valid;
      err_corrected     <= s6_lookup && hit_any && corrected;
      err_uncorrectable <= s6_lookup && hit_any && uncorrectable;
      err_parity        <= s6_lookup && parity_error != '0;
    end
  end

  // Payload held between responses; the gate runs in reset to clear it
  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (lookup_answer || answer_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (!rst_n) begin
      rsp_port   <= 1'b0;
      rsp_tag    <= '0;
      rsp_ppn    <= '0;
      rsp_iface  <= '0;
      rsp_epoch  <= '0;
      rsp_status <= '0;
    end else if (answer_valid) begin
      rsp_port   <= answer_port;
      rsp_tag    <= answer_tag;
      rsp_ppn    <= answer_ppn;
      rsp_iface  <= answer_iface;
      rsp_epoch  <= answer_epoch;
      rsp_status <= answer_status;
    end else begin
      rsp_port   <= s6_request.port;
      rsp_tag    <= s6_request.tag;
      rsp_ppn    <= translated ? hit_ppn : '0;
      rsp_iface  <= s6_request.iface;
      rsp_epoch  <= s6_request.epoch;
      rsp_status <= lookup_status;
    end
  end

endmodule
