// ============================================================================
// tag_match.sv : four-way tag compare, parity check, walk fields
// ============================================================================

module tag_match
  import atc_pkg::*;
  import atc_slice_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                s5_lookup,
  input  logic                                s5_walk,
  input  lookup_t                             s5_request,
  input  logic [NUM_WAYS-1:0]                 valid_flop,
  input  logic [NUM_WAYS-1:0][TAG_WORD_W-1:0] tag_word,

  // Lookup result
  output logic [NUM_WAYS-1:0]                 hit,
  output logic [NUM_WAYS-1:0]                 parity_error,

  // Walk step fields
  output logic [NUM_WAYS-1:0]                 walk_live,
  output logic [NUM_WAYS-1:0][IFACE_W-1:0]    walk_iface,
  output logic [NUM_WAYS-1:0][EPOCH_W-1:0]    walk_epoch
);

  logic [TAG_WORD_W-2:0]      expected;
  logic [NUM_WAYS-1:0]        match;
  logic [NUM_WAYS-1:0]        parity_fail;
  logic                       walk_clk;

  assign expected = tag_body(s5_request.iface, s5_request.vpn, s5_request.epoch,
                             s5_request.trusted, s5_request.locked);

  // ==========================================================================
  // Compare and parity
  // ==========================================================================

  // Only ways with a set valid flop count: an unwritten way may read as X
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    assign match[w]       = tag_word[w][TAG_WORD_W-2:0] == expected;
    assign parity_fail[w] = ^tag_word[w];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit          <= '0;
      parity_error <= '0;
      walk_live    <= '0;
    end else begin
      hit          <= {NUM_WAYS{s5_lookup}} & valid_flop & match & ~parity_fail;
      parity_error <= {NUM_WAYS{s5_lookup}} & valid_flop & parity_fail;
      walk_live    <= {NUM_WAYS{s5_walk}} & valid_flop;
    end
  end

  // ==========================================================================
  // Walk step fields
  // ==========================================================================

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (s5_walk),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_walk
    always_ff @(posedge walk_clk) begin
      walk_iface[w] <= valid_flop[w] ? tag_word[w][TAG_IFACE_LSB +: IFACE_W] : '0;
      walk_epoch[w] <= valid_flop[w] ? tag_word[w][TAG_EPOCH_LSB +: EPOCH_W] : '0;
    end
  end

endmodule
