// ============================================================================
// valid_bits.sv : valid flip-flop of every way of every set
// ============================================================================

module valid_bits
  import atc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Read ports
  input  logic [SET_W-1:0]    lookup_set,
  output logic [NUM_WAYS-1:0] lookup_valid,
  input  logic [SET_W-1:0]    victim_set,
  output logic [NUM_WAYS-1:0] victim_valid,

  // Install, in the slot of its SRAM write
  input  logic                fill,
  input  logic [SET_W-1:0]    fill_set,
  input  logic [1:0]          fill_way,

  // Clear request of stage 6
  input  logic [SET_W-1:0]    clear_set,
  input  logic [NUM_WAYS-1:0] clear_ways,

  // Installs of the two slots before the clear takes effect
  input  logic                s5_install,
  input  logic [SET_W-1:0]    s5_set,
  input  logic [1:0]          s5_way,
  input  logic                s6_install,
  input  logic [SET_W-1:0]    s6_set,
  input  logic [1:0]          s6_way
);

  logic [NUM_SETS-1:0][NUM_WAYS-1:0] valid_q;
  logic [SET_W-1:0]    request_set;
  logic [NUM_WAYS-1:0] request_ways;
  logic [NUM_WAYS-1:0] rewritten_ways;
  logic [NUM_WAYS-1:0] apply_ways;
  logic [NUM_WAYS-1:0] fill_onehot;

  assign lookup_valid = valid_q[lookup_set];
  assign victim_valid = valid_q[victim_set];

  // ==========================================================================
  // Clear request
  // ==========================================================================

  // A clear comes from a read three slots back. A way that an install wrote since that
  // read holds a new line and keeps its valid bit; an install in this slot wins below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ways <= '0;
    end else begin
      request_ways <= clear_ways;
    end
  end

  always_ff @(posedge clk) begin
    request_set <= clear_set;
  end

  always_comb begin
    rewritten_ways = '0;
    if (s5_install && s5_set == request_set) begin
      rewritten_ways[s5_way] = 1'b1;
    end
    if (s6_install && s6_set == request_set) begin
      rewritten_ways[s6_way] = 1'b1;
    end
  end

  assign apply_ways = request_ways & ~rewritten_ways;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_fill
    assign fill_onehot[w] = fill && fill_way == 2'(w);
  end

  // ==========================================================================
  // Valid flip-flops
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SETS; s++) begin
      if (!rst_n) begin
        valid_q[s] <= '0;
      end else begin
        valid_q[s] <= (fill_set == SET_W'(s) ? fill_onehot : '0)
                    | (valid_q[s] & ~(request_set == SET_W'(s) ? apply_ways : '0));
      end
    end
  end

endmodule
