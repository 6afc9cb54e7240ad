// ============================================================================
// rsp_merge.sv : slice response buffers merged onto two ports
// ============================================================================

module rsp_merge
  import atc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Response buses from the slices
  input  logic [NUM_SLICES-1:0]                slice_valid,
  input  logic [NUM_SLICES-1:0]                slice_port,
  input  logic [NUM_SLICES-1:0][TAG_W-1:0]     slice_tag,
  input  logic [NUM_SLICES-1:0][PPN_W-1:0]     slice_ppn,
  input  logic [NUM_SLICES-1:0][IFACE_W-1:0]   slice_iface,
  input  logic [NUM_SLICES-1:0][EPOCH_W-1:0]   slice_epoch,
  input  logic [NUM_SLICES-1:0][STATUS_W-1:0]  slice_status,
  output logic [NUM_SLICES-1:0][1:0]           slice_credit,

  // Local answers of the router
  input  logic [1:0]                           local_valid,
  input  logic [1:0][TAG_W-1:0]                local_tag,
  input  logic [1:0][IFACE_W-1:0]              local_iface,
  input  logic [1:0][EPOCH_W-1:0]              local_epoch,
  output logic [1:0]                           local_pop,

  // Merged responses to the ports
  output logic [1:0]                           merge_valid,
  input  logic [1:0]                           merge_ready,
  output logic [1:0][TAG_W-1:0]                merge_tag,
  output logic [1:0][PPN_W-1:0]                merge_ppn,
  output logic [1:0][IFACE_W-1:0]              merge_iface,
  output logic [1:0][EPOCH_W-1:0]              merge_epoch,
  output logic [1:0][STATUS_W-1:0]             merge_status,
  output logic [1:0]                           merge_local
);

  localparam int RESPONSE_W = TAG_W + PPN_W + IFACE_W + EPOCH_W + STATUS_W;
  localparam int SOURCES    = NUM_SLICES + 1;
  localparam int LOCAL      = NUM_SLICES;

  logic [NUM_SLICES-1:0][RESPONSE_W-1:0]       slice_response;
  logic [1:0][NUM_SLICES-1:0]                  buffer_valid;
  logic [1:0][NUM_SLICES-1:0][RESPONSE_W-1:0]  buffer_head;
  logic [1:0][NUM_SLICES-1:0]                  buffer_pop;

  // ==========================================================================
  // Response buffers, one per slice and port
  // ==========================================================================

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice

    assign slice_response[s] = {slice_tag[s], slice_ppn[s], slice_iface[s],
                                slice_epoch[s], slice_status[s]};

    for (genvar p = 0; p < 2; p++) begin : g_port

      // The slice sends only against a credit, so a buffer never overflows
      spine_fifo #(
        .WIDTH (RESPONSE_W),
        .DEPTH (RSP_BUFFER_DEPTH)
      ) u_buffer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (slice_valid[s] && slice_port[s] == 1'(p)),
        .push_data  (slice_response[s]),
        .pop        (buffer_pop[p][s]),
        .head_valid (buffer_valid[p][s]),
        .head_data  (buffer_head[p][s]),
        .full       ()
      );

    end

    // Credit pulses back to the slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_credit[s] <= '0;
      end else begin
        slice_credit[s] <= {buffer_pop[1][s], buffer_pop[0][s]};
      end
    end

  end

  // ==========================================================================
  // Round-robin merge per port
  // ==========================================================================

  for (genvar p = 0; p < 2; p++) begin : g_merge

    logic [SOURCES-1:0]                 request;
    logic [SOURCES-1:0]                 higher;
    logic [SOURCES-1:0]                 grant;
    logic [SOURCES-1:0]                 higher_next;
    logic [SOURCES-1:0][RESPONSE_W-1:0] source;
    logic [RESPONSE_W-1:0]              selected;
    logic                               take;

    assign request = {local_valid[p], buffer_valid[p]};

    assign source[LOCAL] = {local_tag[p], {PPN_W{1'b0}}, local_iface[p],
                            local_epoch[p], STATUS_BLOCKED};

    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_source
      assign source[s] = buffer_head[p][s];
    end

    // Grant above the last winner first, then from the bottom
    always_comb begin
      logic found;
      grant = '0;
      found = 1'b0;
      for (int i = 0; i < SOURCES; i++) begin
        if (request[i] && higher[i] && !found) begin
          grant[i] = 1'b1;
          found    = 1'b1;
        end
      end
      for (int i = 0; i < SOURCES; i++) begin
        if (request[i] && !found) begin
          grant[i] = 1'b1;
          found    = 1'b1;
        end
      end
    end

    // Sources above the winner come first next time
    always_comb begin
      logic below;
      below = 1'b0;
      for (int i = 0; i < SOURCES; i++) begin
        higher_next[i] = below;
        below          = below || grant[i];
      end
    end

    always_comb begin
      selected = '0;
      for (int i = 0; i < SOURCES; i++) begin
        selected = selected | ({RESPONSE_W{grant[i]}} & source[i]);
      end
    end

    assign take = merge_ready[p] && (request != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        higher <= '0;
      end else if (take) begin
        higher <= higher_next;
      end
    end

    assign buffer_pop[p] = {NUM_SLICES{merge_ready[p]}} & grant[NUM_SLICES-1:0];
    assign local_pop[p]  = merge_ready[p] && grant[LOCAL];
    assign merge_valid[p] = take;
    assign merge_local[p] = grant[LOCAL];

    assign {merge_tag[p], merge_ppn[p], merge_iface[p], merge_epoch[p], merge_status[p]} = selected;

  end

endmodule
