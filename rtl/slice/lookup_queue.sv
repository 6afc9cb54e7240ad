// ============================================================================
// lookup_queue.sv : slice input register and lookup queue
// ============================================================================

module lookup_queue
  import atc_pkg::*;
  import atc_slice_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,

  input  logic    push,
  input  lookup_t push_request,

  output logic    head_valid,
  output lookup_t head_request,
  input  logic    pop,
  output logic    credit
);

  localparam int DEPTH = LKP_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  lookup_t [DEPTH-1:0] slot;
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

endmodule
