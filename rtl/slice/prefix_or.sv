// ============================================================================
// prefix_or.sv : running OR from bit 0 upward, logarithmic depth
// ============================================================================

module prefix_or #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] level;

  // Bit i of the last level holds the OR of in[i:0]
  assign level[0] = in;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    assign level[l+1] = level[l] | (level[l] << (1 << l));
  end

  assign out = level[LEVELS];

endmodule
