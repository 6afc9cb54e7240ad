// ============================================================================
// first_one.sv : lowest set bit of a vector
// ============================================================================

module first_one #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] running;

  prefix_or #(
    .WIDTH (WIDTH)
  ) u_prefix (
    .in  (request),
    .out (running)
  );

  assign first = request & ~(running << 1);

endmodule
