// ============================================================================
// plru.sv : tree pseudo-LRU per set and fill victim choice
// ============================================================================

module plru
  import atc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Victim of the next install
  input  logic [SET_W-1:0]    victim_set,
  input  logic [NUM_WAYS-1:0] victim_valid,
  output logic [1:0]          victim_way,

  // Hit of stage 6
  input  logic                hit,
  input  logic [SET_W-1:0]    hit_set,
  input  logic [1:0]          hit_way,

  // Install
  input  logic                fill,
  input  logic [SET_W-1:0]    fill_set,
  input  logic [1:0]          fill_way
);

  // Bit 0 picks the pair (1: ways 2 and 3), bit 1 the way of the low pair, bit 2 of the high pair
  logic [NUM_SETS-1:0][2:0] tree;
  logic [2:0] victim_tree;

  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [1:0] way);
    touch    = bits;
    touch[0] = !way[1];
    if (way[1]) begin
      touch[2] = !way[0];
    end else begin
      touch[1] = !way[0];
    end
  endfunction

  // ==========================================================================
  // Victim: the lowest invalid way, else the tree's choice
  // ==========================================================================

  assign victim_tree = tree[victim_set];

  always_comb begin
    if (!victim_valid[0]) begin
      victim_way = 2'd0;
    end else if (!victim_valid[1]) begin
      victim_way = 2'd1;
    end else if (!victim_valid[2]) begin
      victim_way = 2'd2;
    end else if (!victim_valid[3]) begin
      victim_way = 2'd3;
    end else if (victim_tree[0]) begin
      victim_way = {1'b1, victim_tree[2]};
    end else begin
      victim_way = {1'b0, victim_tree[1]};
    end
  end

  // ==========================================================================
  // Update on hit or install
  // ==========================================================================

  // An install meeting a hit to its set is the later use, and updates the tree alone
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SETS; s++) begin
      if (!rst_n) begin
        tree[s] <= '0;
      end else if (fill && fill_set == SET_W'(s)) begin
        tree[s] <= touch(tree[s], fill_way);
      end else if (hit && hit_set == SET_W'(s)) begin
        tree[s] <= touch(tree[s], hit_way);
      end
    end
  end

endmodule
