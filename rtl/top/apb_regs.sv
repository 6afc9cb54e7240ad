// ============================================================================
// apb_regs.sv : APB4 slave, toggle bridge and control registers
// ============================================================================

module apb_regs
  import atc_pkg::*;
(
  // APB domain, with presetn and rst_n synchronized to pclk
  input  logic                         pclk,
  input  logic                         apb_rst_n,
  input  logic                         apb_core_rst_n,
  input  logic                         psel,
  input  logic                         penable,
  input  logic                         pwrite,
  input  logic [11:0]                  paddr,
  input  logic [31:0]                  pwdata,
  input  logic [3:0]                   pstrb,
  output logic [31:0]                  prdata,
  output logic                         pready,
  output logic                         pslverr,

  // Core domain, with rst_n and presetn synchronized to clk
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         core_apb_rst_n,

  // Event pulses
  input  logic [1:0]                   lookup_event,
  input  logic                         miss_event,
  input  logic [NUM_SLICES-1:0]        err_corrected,
  input  logic [NUM_SLICES-1:0]        err_uncorrectable,
  input  logic [NUM_SLICES-1:0]        err_parity,
  input  logic [NUM_SLICES-1:0]        err_idle_fill,
  input  logic                         overflow_event,
  input  logic                         orphan_event,

  // Error injection, decoded per slice
  output logic [NUM_SLICES-1:0][2:0]   cfg_inject,

  // Selected interface
  output logic [IFACE_W-1:0]           read_iface,
  input  logic [1:0]                   read_state,
  input  logic [EPOCH_W-1:0]           read_epoch,
  input  logic                         read_pending,
  input  logic [NUM_SLICES-1:0]        read_walked,
  input  logic [1:0][COUNT_W-1:0]      read_count
);

  // Register offsets
  localparam logic [11:0] OFFSET_ID             = 12'h000;
  localparam logic [11:0] OFFSET_ERR_INJECT     = 12'h004;
  localparam logic [11:0] OFFSET_ERR_COUNT      = 12'h008;
  localparam logic [11:0] OFFSET_ERR_FLAGS      = 12'h00C;
  localparam logic [11:0] OFFSET_IFACE_SELECT   = 12'h010;
  localparam logic [11:0] OFFSET_IFACE_STATUS   = 12'h014;
  localparam logic [11:0] OFFSET_IFACE_INFLIGHT = 12'h018;
  localparam logic [11:0] OFFSET_LOOKUP_COUNT   = 12'h01C;
  localparam logic [11:0] OFFSET_MISS_COUNT     = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4841_5A01;

  // Crossing in both directions
  logic         request_toggle;
  logic         request_sync;
  logic         acknowledge_toggle;
  logic         acknowledge_sync;
  logic [11:0]  hold_addr;
  logic [31:0]  hold_wdata;
  logic         hold_write;
  logic [3:0]   hold_strb;
  logic [31:0]  response_rdata;
  logic         response_error;

  // ==========================================================================
  // APB half of the bridge
  // ==========================================================================

  logic ready;
  logic error;
  logic busy;
  logic core_up;
  logic access;
  logic complete;
  logic apb_bridge_rst_n;

  bit_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // Either reset clears both halves, so both toggles restart together
  assign apb_bridge_rst_n = apb_rst_n && apb_core_rst_n;

  assign access   = psel && penable && !ready;
  assign complete = busy && acknowledge_sync == request_toggle;

  // Core out of reset, as seen from the APB side
  always_ff @(posedge pclk) begin
    if (!apb_core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_bridge_rst_n) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
    end else if (access && core_up && !busy) begin
      request_toggle <= !request_toggle;
      busy           <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  // Held for the core half until the acknowledge returns
  always_ff @(posedge pclk) begin
    if (access && !busy) begin
      hold_addr  <= paddr;
      hold_wdata <= pwdata;
      hold_write <= pwrite;
      hold_strb  <= pstrb;
    end
  end

  // Responder
  // An access that finds the core in reset ends at once with an error.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= 1'b0;
      if (access && !core_up) begin
        ready <= 1'b1;
        error <= 1'b1;
      end else if (access && complete) begin
        ready <= 1'b1;
        error <= response_error;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (access && !core_up) begin
      prdata <= '0;
    end else if (access && complete) begin
      prdata <= response_rdata;
    end
  end

  // The reset term drops both as soon as presetn asserts
  assign pready  = ready && apb_rst_n;
  assign pslverr = error && apb_rst_n;

  // ==========================================================================
  // Core half of the bridge
  // ==========================================================================

  logic         core_bridge_rst_n;
  logic         request_seen;
  logic         new_request;
  logic         execute;
  logic         perform;
  logic         settled;
  logic [11:0]  command_addr;
  logic [31:0]  command_wdata;
  logic         command_write;
  logic [3:0]   command_strb;

  bit_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  assign core_bridge_rst_n = rst_n && core_apb_rst_n;
  assign new_request       = request_sync != request_seen;

  // A command waits while a counter carry is still moving up its segments
  assign perform = execute && settled;

  always_ff @(posedge clk) begin
    if (!core_bridge_rst_n) begin
      request_seen       <= 1'b0;
      execute            <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (new_request) begin
        execute <= 1'b1;
      end else if (perform) begin
        execute <= 1'b0;
      end
      if (perform) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // Command capture, qualified by the synchronized toggle
  always_ff @(posedge clk) begin
    if (new_request) begin
      command_addr  <= hold_addr;
      command_wdata <= hold_wdata;
      command_write <= hold_write;
      command_strb  <= hold_strb;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic hit_id;
  logic hit_inject;
  logic hit_count;
  logic hit_flags;
  logic hit_select;
  logic hit_status;
  logic hit_inflight;
  logic hit_lookups;
  logic hit_misses;
  logic hit_any;
  logic write_enable;

  assign hit_id       = command_addr == OFFSET_ID;
  assign hit_inject   = command_addr == OFFSET_ERR_INJECT;
  assign hit_count    = command_addr == OFFSET_ERR_COUNT;
  assign hit_flags    = command_addr == OFFSET_ERR_FLAGS;
  assign hit_select   = command_addr == OFFSET_IFACE_SELECT;
  assign hit_status   = command_addr == OFFSET_IFACE_STATUS;
  assign hit_inflight = command_addr == OFFSET_IFACE_INFLIGHT;
  assign hit_lookups  = command_addr == OFFSET_LOOKUP_COUNT;
  assign hit_misses   = command_addr == OFFSET_MISS_COUNT;

  assign hit_any = hit_id || hit_inject || hit_count || hit_flags || hit_select ||
                   hit_status || hit_inflight || hit_lookups || hit_misses;

  assign write_enable = perform && command_write;

  // ==========================================================================
  // Core registers
  // ==========================================================================

  logic [2:0]                 inject_kind;
  logic [1:0]                 inject_slice;
  logic [IFACE_W-1:0]         iface_select;
  logic [7:0]                 count_corrected;
  logic [7:0]                 count_uncorrectable;
  logic [7:0]                 count_parity;
  logic [2:0]                 flags;
  logic [NUM_SLICES-1:0]      landed_corrected;
  logic [NUM_SLICES-1:0]      landed_uncorrectable;
  logic [NUM_SLICES-1:0]      landed_parity;
  logic [NUM_SLICES-1:0]      landed_idle_fill;
  logic [2:0]                 sum_corrected;
  logic [2:0]                 sum_uncorrectable;
  logic [2:0]                 sum_parity;
  logic [2:0]                 count_clear;
  logic [2:0]                 flag_clear;
  logic [2:0]                 flag_set;

  function automatic logic [2:0] ones(input logic [NUM_SLICES-1:0] pulses);
    ones = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      ones = ones + 3'(pulses[s]);
    end
  endfunction

  function automatic logic [7:0] saturate(input logic [7:0] base, input logic [2:0] amount);
    logic [8:0] total;
    total    = {1'b0, base} + 9'(amount);
    saturate = total[8] ? 8'hFF : total[7:0];
  endfunction

  assign sum_corrected     = ones(landed_corrected);
  assign sum_uncorrectable = ones(landed_uncorrectable);
  assign sum_parity        = ones(landed_parity);

  assign count_clear = {3{write_enable && hit_count}} & command_strb[2:0];
  assign flag_clear  = {3{write_enable && hit_flags && command_strb[0]}} & command_wdata[2:0];
  assign flag_set    = {landed_idle_fill != '0, orphan_event, overflow_event};

  // Slice error pulses land before they are counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_corrected     <= '0;
      landed_uncorrectable <= '0;
      landed_parity        <= '0;
      landed_idle_fill     <= '0;
    end else begin
      landed_corrected     <= err_corrected;
      landed_uncorrectable <= err_uncorrectable;
      landed_parity        <= err_parity;
      landed_idle_fill     <= err_idle_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_kind         <= '0;
      inject_slice        <= '0;
      iface_select        <= '0;
      count_corrected     <= '0;
      count_uncorrectable <= '0;
      count_parity        <= '0;
      flags               <= '0;
    end else begin
      if (write_enable && hit_inject && command_strb[0]) begin
        inject_kind  <= command_wdata[2:0];
        inject_slice <= command_wdata[5:4];
      end
      if (write_enable && hit_select && command_strb[0]) begin
        iface_select <= command_wdata[IFACE_W-1:0];
      end

      // A clear and an event in one cycle leave the event counted
      count_corrected     <= saturate(count_clear[0] ? 8'h00 : count_corrected, sum_corrected);
      count_uncorrectable <= saturate(count_clear[1] ? 8'h00 : count_uncorrectable, sum_uncorrectable);
      count_parity        <= saturate(count_clear[2] ? 8'h00 : count_parity, sum_parity);
      flags               <= (flags & ~flag_clear) | flag_set;
    end
  end

  // ==========================================================================
  // Lookup and miss counters
  // ==========================================================================

  // Byte segments with a registered carry between them keep each add short. The
  // value is exact whenever no carry is pending, and a command waits for that.
  localparam int SEGMENTS = 4;

  logic [SEGMENTS-1:0][7:0]  lookup_segment;
  logic [SEGMENTS-2:0]       lookup_carry;
  logic [SEGMENTS-1:0][7:0]  miss_segment;
  logic [SEGMENTS-2:0]       miss_carry;
  logic [31:0]               lookup_count;
  logic [31:0]               miss_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_segment <= '0;
      lookup_carry   <= '0;
      miss_segment   <= '0;
      miss_carry     <= '0;
    end else begin
      {lookup_carry[0], lookup_segment[0]} <= {1'b0, lookup_segment[0]} + 9'(lookup_event[0]) + 9'(lookup_event[1]);
      {miss_carry[0], miss_segment[0]}     <= {1'b0, miss_segment[0]} + 9'(miss_event);
      for (int k = 1; k < SEGMENTS - 1; k++) begin
        {lookup_carry[k], lookup_segment[k]} <= {1'b0, lookup_segment[k]} + 9'(lookup_carry[k-1]);
        {miss_carry[k], miss_segment[k]}     <= {1'b0, miss_segment[k]} + 9'(miss_carry[k-1]);
      end
      lookup_segment[SEGMENTS-1] <= lookup_segment[SEGMENTS-1] + 8'(lookup_carry[SEGMENTS-2]);
      miss_segment[SEGMENTS-1]   <= miss_segment[SEGMENTS-1] + 8'(miss_carry[SEGMENTS-2]);
    end
  end

  assign lookup_count = lookup_segment;
  assign miss_count   = miss_segment;
  assign settled      = (lookup_carry == '0) && (miss_carry == '0);

  // Injection kind to the selected slice only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        cfg_inject[s] <= (inject_slice == 2'(s)) ? inject_kind : 3'b000;
      end
    end
  end

  // ==========================================================================
  // Selected interface status, all fields sampled at one edge
  // ==========================================================================

  logic [1:0]                status_state;
  logic [EPOCH_W-1:0]        status_epoch;
  logic                      status_pending;
  logic [NUM_SLICES-1:0]     status_walked;
  logic [1:0][COUNT_W-1:0]   status_count;
  logic [COUNT_W-1:0]        status_current;
  logic [COUNT_W-1:0]        status_previous;

  assign read_iface = iface_select;

  always_ff @(posedge clk) begin
    status_state   <= read_state;
    status_epoch   <= read_epoch;
    status_pending <= read_pending;
    status_walked  <= read_walked;
    status_count   <= read_count;
  end

  // Counters are kept by epoch parity
  assign status_current  = status_count[status_epoch[0]];
  assign status_previous = status_count[!status_epoch[0]];

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_inject) begin
      read_data[2:0] = inject_kind;
      read_data[5:4] = inject_slice;
    end
    if (hit_count) begin
      read_data[23:0] = {count_parity, count_uncorrectable, count_corrected};
    end
    if (hit_flags) begin
      read_data[2:0] = flags;
    end
    if (hit_select) begin
      read_data[IFACE_W-1:0] = iface_select;
    end
    if (hit_status) begin
      read_data[1:0]   = status_state;
      read_data[7:4]   = status_epoch;
      read_data[8]     = status_pending;
      read_data[15:12] = status_walked;
    end
    if (hit_inflight) begin
      read_data[11:0]  = status_current;
      read_data[27:16] = status_previous;
    end
    if (hit_lookups) begin
      read_data = lookup_count;
    end
    if (hit_misses) begin
      read_data = miss_count;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      response_rdata <= command_write ? 32'h0 : read_data;
      response_error <= !hit_any;
    end
  end

endmodule
