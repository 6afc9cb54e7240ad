// ============================================================================
// rr_arbiter.sv : round-robin one-hot grant
// ============================================================================

module rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;
  logic [WIDTH-1:0] grant_running;

  // Requests above the last grant go first
  assign masked = request & above_last;

  first_one #(
    .WIDTH (WIDTH)
  ) u_masked_first (
    .request (masked),
    .first   (masked_first)
  );

  first_one #(
    .WIDTH (WIDTH)
  ) u_request_first (
    .request (request),
    .first   (request_first)
  );

  assign grant = (masked != '0) ? masked_first : request_first;

  prefix_or #(
    .WIDTH (WIDTH)
  ) u_grant_running (
    .in  (grant),
    .out (grant_running)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance) begin
      above_last <= grant_running << 1;
    end
  end

endmodule
