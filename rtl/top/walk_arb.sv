// ============================================================================
// walk_arb.sv : miss queues onto the walker port, fills back
// ============================================================================

module walk_arb
  import atc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Miss streams from the slices
  input  logic [NUM_SLICES-1:0]               miss_valid,
  input  logic [NUM_SLICES-1:0][ENTRY_W-1:0]  miss_entry,
  input  logic [NUM_SLICES-1:0][IFACE_W-1:0]  miss_iface,
  input  logic [NUM_SLICES-1:0][VPN_W-1:0]    miss_vpn,
  input  logic [NUM_SLICES-1:0]               miss_trusted,
  input  logic [NUM_SLICES-1:0]               miss_write,
  output logic [NUM_SLICES-1:0]               miss_credit,

  // Walker request port
  output logic                                walk_req_valid,
  input  logic                                walk_req_ready,
  output logic [WALK_ID_W-1:0]                walk_req_id,
  output logic [IFACE_W-1:0]                  walk_req_iface,
  output logic [VPN_W-1:0]                    walk_req_vpn,
  output logic                                walk_req_trusted,
  output logic                                walk_req_write,

  // Walker fill port
  input  logic                                walk_fill_valid,
  output logic                                walk_fill_ready,
  input  logic [WALK_ID_W-1:0]                walk_fill_id,
  input  logic [PPN_W-1:0]                    walk_fill_ppn,
  input  logic [1:0]                          walk_fill_perm,
  input  logic                                walk_fill_fault,

  // Fills to the slices
  output logic [NUM_SLICES-1:0]               fill_valid,
  output logic [ENTRY_W-1:0]                  fill_entry,
  output logic [PPN_W-1:0]                    fill_ppn,
  output logic [1:0]                          fill_perm,
  output logic                                fill_fault,

  // Walker requests issued
  output logic                                miss_event
);

  localparam int MISS_W    = ENTRY_W + IFACE_W + VPN_W + 2;
  localparam int REQUEST_W = WALK_ID_W + IFACE_W + VPN_W + 2;
  localparam int FILL_W    = ENTRY_W + PPN_W + 3;

  logic [NUM_SLICES-1:0]              queue_valid;
  logic [NUM_SLICES-1:0][MISS_W-1:0]  queue_head;
  logic [NUM_SLICES-1:0]              queue_pop;

  // ==========================================================================
  // Miss queues, one per slice
  // ==========================================================================

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice

    // The slice sends only against a credit, so a queue never overflows
    spine_fifo #(
      .WIDTH (MISS_W),
      .DEPTH (MISS_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (miss_valid[s]),
      .push_data  ({miss_entry[s], miss_iface[s], miss_vpn[s], miss_trusted[s], miss_write[s]}),
      .pop        (queue_pop[s]),
      .head_valid (queue_valid[s]),
      .head_data  (queue_head[s]),
      .full       ()
    );

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_credit <= '0;
    end else begin
      miss_credit <= queue_pop;
    end
  end

  // ==========================================================================
  // Round-robin arbitration
  // ==========================================================================

  logic [NUM_SLICES-1:0]  higher;
  logic [NUM_SLICES-1:0]  higher_next;
  logic [NUM_SLICES-1:0]  grant;
  logic [1:0]             grant_slice;
  logic [MISS_W-1:0]      selected;
  logic                   arbiter_ready;
  logic                   push;

  always_comb begin
    logic found;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      if (queue_valid[i] && higher[i] && !found) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
    for (int i = 0; i < NUM_SLICES; i++) begin
      if (queue_valid[i] && !found) begin
        grant[i] = 1'b1;
        found    = 1'b1;
      end
    end
  end

  // Sources above the winner come first next time
  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      higher_next[i] = below;
      below          = below || grant[i];
    end
  end

  always_comb begin
    selected    = '0;
    grant_slice = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      selected    = selected | ({MISS_W{grant[i]}} & queue_head[i]);
      grant_slice = grant_slice | ({2{grant[i]}} & 2'(i));
    end
  end

  assign push      = arbiter_ready && (queue_valid != '0);
  assign queue_pop = {NUM_SLICES{arbiter_ready}} & grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      higher <= '0;
    end else if (push) begin
      higher <= higher_next;
    end
  end

  // ==========================================================================
  // Walker request output register and skid buffer
  // ==========================================================================

  logic                 out_valid;
  logic [REQUEST_W-1:0] out_request;
  logic                 spare_valid;
  logic [REQUEST_W-1:0] spare_request;
  logic [REQUEST_W-1:0] push_request;
  logic                 handshake;
  logic                 out_free;

  assign push_request  = {grant_slice, selected};
  assign arbiter_ready = !spare_valid;
  assign handshake     = out_valid && walk_req_ready;
  assign out_free      = !out_valid || handshake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      miss_event  <= 1'b0;
    end else begin
      miss_event <= handshake;
      if (out_free) begin
        out_valid   <= spare_valid || push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_request <= spare_valid ? spare_request : push_request;
    end
    if (!spare_valid) begin
      spare_request <= push_request;
    end
  end

  assign walk_req_valid = out_valid && rst_n;
  assign {walk_req_id, walk_req_iface, walk_req_vpn, walk_req_trusted, walk_req_write} = out_request;

  // ==========================================================================
  // Fill input register, routed by the slice field of the request ID
  // ==========================================================================

  logic              fill_ready;
  logic              fill_accept;
  logic              fill_clk;
  logic [FILL_W-1:0] fill_data;

  assign walk_fill_ready = fill_ready && rst_n;
  assign fill_accept     = walk_fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      fill_valid <= '0;
    end else begin
      fill_ready <= 1'b1;
      for (int s = 0; s < NUM_SLICES; s++) begin
        fill_valid[s] <= fill_accept && walk_fill_id[WALK_ID_W-1 -: 2] == 2'(s);
      end
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= {walk_fill_id[ENTRY_W-1:0], walk_fill_ppn, walk_fill_perm, walk_fill_fault};
  end

  assign {fill_entry, fill_ppn, fill_perm, fill_fault} = fill_data;

endmodule
