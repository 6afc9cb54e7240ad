// ============================================================================
// lookup_queue.sv : slice input register and lookup queue
// ============================================================================

module lookup_queue
  import atc_pkg::*;
  import atc_slice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push,
  input  lookup_t             push_request,

  // Epoch check of the lookup pushed at the last edge
  output logic [IFACE_W-1:0]  fresh_iface,
  output logic [EPOCH_W-1:0]  fresh_epoch,
  input  logic                fresh_stale,

  // Invalidate taken this cycle
  input  logic                inval_valid,
  input  logic [IFACE_W-1:0]  inval_iface,
  input  logic [EPOCH_W-1:0]  inval_epoch,

  output logic                head_valid,
  output lookup_t             head_request,
  output logic                head_stale,
  input  logic                pop,
  output logic                credit
);

  localparam int DEPTH = LKP_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  lookup_t [DEPTH-1:0] slot;
  logic [DEPTH-1:0] slot_stale;
  logic             fresh_valid;
  logic [PTR_W-1:0] fresh_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;

  // ==========================================================================
  // Storage, one gated register per slot
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot[i] <= push_request;
    end

    // A waiting lookup turns stale when its interface's epoch advances
    always_ff @(posedge clk) begin
      if (push && write_ptr == PTR_W'(i)) begin
        slot_stale[i] <= 1'b0;
      end else if (fresh_valid && fresh_ptr == PTR_W'(i)) begin
        slot_stale[i] <= fresh_stale;
      end else begin
        slot_stale[i] <= slot_stale[i] ||
                         (inval_valid && slot[i].iface == inval_iface &&
                          slot[i].epoch != inval_epoch);
      end
    end
  end

  // ==========================================================================
  // Epoch check after the push
  // ==========================================================================

  // The epoch of a new lookup is checked in the cycle after its push, from registered
  // copies, to keep the epoch table off the input ports. A lookup taken in that cycle
  // reads the arrays and is answered stale in stage 6.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    fresh_ptr   <= write_ptr;
    fresh_iface <= push_request.iface;
    fresh_epoch <= push_request.epoch;
  end

  // ==========================================================================
  // Pointers and credit return
  // ==========================================================================

  // The spine sends only against a credit, so a push never meets a full queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      credit    <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr  <= read_ptr + PTR_W'(pop);
      count     <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
      credit    <= pop;
    end
  end

  assign head_valid   = count != '0;
  assign head_request = slot[read_ptr];
  assign head_stale   = slot_stale[read_ptr];

endmodule
