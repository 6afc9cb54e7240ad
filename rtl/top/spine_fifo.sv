// ============================================================================
// spine_fifo.sv : first-word fall-through queue with gated entries
// ============================================================================

module spine_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(DEPTH);
  localparam logic [DEPTH-1:0]   FIRST      = DEPTH'(1);

  // One-hot pointers, so neither the gate enables nor the head select need a decoder
  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0]            read_pointer;
  logic [COUNT_W-1:0]          count;
  logic [COUNT_W-1:0]          count_next;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= FIRST;
      read_pointer  <= FIRST;
      count         <= '0;
      head_valid    <= 1'b0;
      full          <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count      <= count_next;
      head_valid <= count_next != '0;
      full       <= count_next == FULL_COUNT;
    end
  end

  // ==========================================================================
  // Storage, one clock gate per entry
  // ==========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entries[i] = entry_data;

  end

  // Head select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_pointer[i]}} & entries[i]);
    end
  end

endmodule
