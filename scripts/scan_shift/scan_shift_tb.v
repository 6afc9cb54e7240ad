// ============================================================================
// scan_shift_tb.v : scan shift flush through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter integer CHAINS    = 4;
  parameter integer CYCLES    = 1024;
  parameter real    PERIOD_NS = 10.0;

  // ==========================================================================
  // Shift clock and scan ports
  // ==========================================================================

  // Both clock ports take this one clock, so the core and APB chains shift
  // in phase as the tester drives them.
  reg                clk      = 1'b0;
  reg  [CHAINS-1:0]  scan_in  = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  reg  [CHAINS-1:0]  stimulus [0:CYCLES-1];
  reg  [1023:0]      stimulus_file;
  integer            cycle;

  `include "dut_instance.vh"

  // ==========================================================================
  // Flush
  // ==========================================================================

  // Each cycle applies its scan_in bits on the falling edge and samples
  // scan_out 1 ns before the rising edge, after every flop output delay.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("SHIFT ERROR no +stimulus file");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      clk     = 1'b0;
      scan_in = stimulus[cycle];
      #(PERIOD_NS / 2.0 - 1.0);
      $display("S %0d %b", cycle, scan_out);
      #1.0;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
    end
    $display("SHIFT DONE %0d", CYCLES);
    $finish;
  end

endmodule
