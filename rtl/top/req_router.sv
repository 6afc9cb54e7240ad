// ============================================================================
// req_router.sv : state check, slice queues and lookup arbitration
// ============================================================================

module req_router
  import atc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Held requests of both ports, with the verdict of their table check
  input  logic [1:0]                          lookup_valid,
  input  logic [1:0][IFACE_W-1:0]             lookup_iface,
  input  logic [1:0][VPN_W-1:0]               lookup_vpn,
  input  logic [1:0][TAG_W-1:0]               lookup_tag,
  input  logic [1:0]                          lookup_write,
  input  logic [1:0]                          lookup_trusted,
  input  logic [1:0]                          lookup_blocked,
  input  logic [1:0]                          lookup_locked,
  input  logic [1:0][EPOCH_W-1:0]             lookup_epoch,
  output logic [1:0]                          lookup_take,

  // Local answers for blocked requests
  output logic [1:0]                          local_valid,
  output logic [1:0][TAG_W-1:0]               local_tag,
  output logic [1:0][IFACE_W-1:0]             local_iface,
  output logic [1:0][EPOCH_W-1:0]             local_epoch,
  input  logic [1:0]                          local_pop,

  // Lookup buses to the slices
  output logic [NUM_SLICES-1:0]               slice_valid,
  output logic [NUM_SLICES-1:0]               slice_port,
  output logic [NUM_SLICES-1:0][TAG_W-1:0]    slice_tag,
  output logic [NUM_SLICES-1:0][IFACE_W-1:0]  slice_iface,
  output logic [NUM_SLICES-1:0][VPN_W-1:0]    slice_vpn,
  output logic [NUM_SLICES-1:0][EPOCH_W-1:0]  slice_epoch,
  output logic [NUM_SLICES-1:0]               slice_trusted,
  output logic [NUM_SLICES-1:0]               slice_write,
  output logic [NUM_SLICES-1:0]               slice_locked,
  input  logic [NUM_SLICES-1:0]               slice_credit
);

  // Four entries per port and slice keep head-of-line stalls rare at 0.5 lookups per slice and cycle
  localparam int ROUTE_QUEUE_DEPTH = 4;
  localparam int LOCAL_QUEUE_DEPTH = 2;

  localparam int ROUTE_W  = TAG_W + IFACE_W + VPN_W + EPOCH_W + 3;
  localparam int LOCAL_W  = TAG_W + IFACE_W + EPOCH_W;
  localparam int CREDIT_W = $clog2(LKP_QUEUE_DEPTH + 1);

  localparam logic [CREDIT_W-1:0] CREDIT_RESET = CREDIT_W'(LKP_QUEUE_DEPTH);

  // ==========================================================================
  // Hash and queue write from cycle 1
  // ==========================================================================

  logic [1:0][1:0]                          target;
  logic [1:0]                               space;
  logic [1:0][ROUTE_W-1:0]                  route_entry;
  logic [1:0][NUM_SLICES-1:0]               queue_push;
  logic [1:0][NUM_SLICES-1:0]               queue_pop;
  logic [1:0][NUM_SLICES-1:0]               queue_valid;
  logic [1:0][NUM_SLICES-1:0]               queue_full;
  logic [1:0][NUM_SLICES-1:0][ROUTE_W-1:0]  queue_head;
  logic [1:0]                               local_push;
  logic [1:0]                               local_full;
  logic [1:0][LOCAL_W-1:0]                  local_head;

  for (genvar p = 0; p < 2; p++) begin : g_port

    assign target[p] = slice_of(lookup_iface[p], lookup_vpn[p]);

    assign space[p]       = lookup_blocked[p] ? !local_full[p] : !queue_full[p][target[p]];
    assign lookup_take[p] = lookup_valid[p] && space[p];
    assign local_push[p]  = lookup_take[p] && lookup_blocked[p];

    assign route_entry[p] = {lookup_tag[p], lookup_iface[p], lookup_vpn[p], lookup_epoch[p],
                             lookup_trusted[p], lookup_write[p], lookup_locked[p]};

    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice

      assign queue_push[p][s] = lookup_take[p] && !lookup_blocked[p] && target[p] == 2'(s);

      spine_fifo #(
        .WIDTH (ROUTE_W),
        .DEPTH (ROUTE_QUEUE_DEPTH)
      ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (queue_push[p][s]),
        .push_data  (route_entry[p]),
        .pop        (queue_pop[p][s]),
        .head_valid (queue_valid[p][s]),
        .head_data  (queue_head[p][s]),
        .full       (queue_full[p][s])
      );

    end

    // Local answer queue
    spine_fifo #(
      .WIDTH (LOCAL_W),
      .DEPTH (LOCAL_QUEUE_DEPTH)
    ) u_local (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (local_push[p]),
      .push_data  ({lookup_tag[p], lookup_iface[p], lookup_epoch[p]}),
      .pop        (local_pop[p]),
      .head_valid (local_valid[p]),
      .head_data  (local_head[p]),
      .full       (local_full[p])
    );

    assign {local_tag[p], local_iface[p], local_epoch[p]} = local_head[p];

  end

  // ==========================================================================
  // Arbitration and spine register in cycle 2
  // ==========================================================================

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_arbiter

    logic [CREDIT_W-1:0] credits;
    logic                favour_port1;
    logic                grant_port1;
    logic                send;
    logic                spine_clk;
    logic                spine_valid;
    logic                spine_port;
    logic [ROUTE_W-1:0]  spine_entry;

    assign grant_port1 = queue_valid[1][s] && (!queue_valid[0][s] || favour_port1);
    assign send        = (credits != '0) && (queue_valid[0][s] || queue_valid[1][s]);

    assign queue_pop[0][s] = send && !grant_port1;
    assign queue_pop[1][s] = send && grant_port1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits      <= CREDIT_RESET;
        favour_port1 <= 1'b0;
        spine_valid  <= 1'b0;
      end else begin
        credits      <= credits - CREDIT_W'(send) + CREDIT_W'(slice_credit[s]);
        spine_valid  <= send;
        if (send) begin
          favour_port1 <= !grant_port1;
        end
      end
    end

    // Spine register
    clock_gate u_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      spine_port  <= grant_port1;
      spine_entry <= grant_port1 ? queue_head[1][s] : queue_head[0][s];
    end

    assign slice_valid[s] = spine_valid;
    assign slice_port[s]  = spine_port;
    assign {slice_tag[s], slice_iface[s], slice_vpn[s], slice_epoch[s],
            slice_trusted[s], slice_write[s], slice_locked[s]} = spine_entry;

  end

endmodule
