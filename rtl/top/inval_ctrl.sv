// ============================================================================
// inval_ctrl.sv : invalidate broadcast, done gathering and report
// ============================================================================

module inval_ctrl
  import atc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Epoch advance at the TDISP handshake
  input  logic                                 advance_valid,
  input  logic [IFACE_W-1:0]                   advance_iface,
  input  logic [EPOCH_W-1:0]                   advance_epoch,

  // Broadcast to the slices
  output logic                                 inval_valid,
  output logic [IFACE_W-1:0]                   inval_iface,
  output logic [EPOCH_W-1:0]                   inval_epoch,

  // Walks finished in the slices
  input  logic [NUM_SLICES-1:0]                slice_done_valid,
  input  logic [NUM_SLICES-1:0][IFACE_W-1:0]   slice_done_iface,

  // Done condition
  input  logic [NUM_IFACES-1:0]                pending,
  input  logic [NUM_IFACES-1:0]                previous_zero,
  output logic [NUM_IFACES-1:0]                done_clear,

  // Done report on the TDISP port
  output logic                                 tdisp_done_valid,
  input  logic                                 tdisp_done_ready,
  output logic [IFACE_W-1:0]                   tdisp_done_iface,

  // Register read
  input  logic [IFACE_W-1:0]                   read_iface,
  output logic [NUM_SLICES-1:0]                read_walked
);

  // ==========================================================================
  // Broadcast register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_valid <= 1'b0;
    end else begin
      inval_valid <= advance_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_valid) begin
      inval_iface <= advance_iface;
      inval_epoch <= advance_epoch;
    end
  end

  // ==========================================================================
  // Walk done landing register
  // ==========================================================================

  logic [NUM_SLICES-1:0]               landed_valid;
  logic [NUM_SLICES-1:0][IFACE_W-1:0]  landed_iface;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= '0;
    end else begin
      landed_valid <= slice_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    landed_iface <= slice_done_iface;
  end

  // ==========================================================================
  // Walked slices and done per interface
  // ==========================================================================

  logic [NUM_IFACES-1:0][NUM_SLICES-1:0]  walked;
  logic [NUM_IFACES-1:0]                  report;
  logic [NUM_IFACES-1:0]                  report_taken;
  logic [NUM_IFACES-1:0]                  report_held;

  for (genvar i = 0; i < NUM_IFACES; i++) begin : g_iface

    logic restart;

    assign restart = advance_valid && advance_iface == IFACE_W'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walked[i] <= '0;
        report[i] <= 1'b0;
      end else begin
        if (restart) begin
          walked[i] <= '0;
        end else begin
          for (int s = 0; s < NUM_SLICES; s++) begin
            if (landed_valid[s] && landed_iface[s] == IFACE_W'(i)) begin
              walked[i][s] <= 1'b1;
            end
          end
        end
        if (done_clear[i] && !report_held[i]) begin
          report[i] <= 1'b1;
        end else if (report_taken[i]) begin
          report[i] <= 1'b0;
        end
      end
    end

    assign done_clear[i] = pending[i] && (walked[i] == '1) && previous_zero[i];

  end

  // ==========================================================================
  // Done report output register
  // ==========================================================================

  logic                valid;
  logic [IFACE_W-1:0]  first_iface;

  always_comb begin
    logic found;
    first_iface = '0;
    found       = 1'b0;
    for (int i = 0; i < NUM_IFACES; i++) begin
      if (report[i] && !found) begin
        first_iface = IFACE_W'(i);
        found       = 1'b1;
      end
    end
  end

  // One report at a time, with one flag per interface, so reports never queue up.
  // A done of the interface already in the output register is covered by that report.
  for (genvar i = 0; i < NUM_IFACES; i++) begin : g_taken
    assign report_taken[i] = !valid && report[i] && first_iface == IFACE_W'(i);
    assign report_held[i]  = valid && tdisp_done_iface == IFACE_W'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (!valid) begin
      valid <= report != '0;
    end else if (tdisp_done_ready) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!valid) begin
      tdisp_done_iface <= first_iface;
    end
  end

  assign tdisp_done_valid = valid && rst_n;

  // ==========================================================================
  // Register read
  // ==========================================================================

  always_comb begin
    read_walked = '0;
    for (int i = 0; i < NUM_IFACES; i++) begin
      read_walked = read_walked | ({NUM_SLICES{read_iface == IFACE_W'(i)}} & walked[i]);
    end
  end

endmodule
