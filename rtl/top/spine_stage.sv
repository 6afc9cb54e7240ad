// ============================================================================
// spine_stage.sv : optional pipeline stations on a long spine bus
// ============================================================================

module spine_stage #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 0,
  parameter bit RESET  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (STAGES == 0) begin : g_wire

    assign data_out = data_in;

  end else begin : g_station

    logic [STAGES-1:0][WIDTH-1:0] station;

    always_ff @(posedge clk) begin
      if (RESET && !rst_n) begin
        station <= '0;
      end else begin
        station[0] <= data_in;
        for (int i = 1; i < STAGES; i++) begin
          station[i] <= station[i-1];
        end
      end
    end

    assign data_out = station[STAGES-1];

  end

endmodule
