// ============================================================================
// inflight_ctr.sv : in-flight counters per interface and epoch
// ============================================================================

module inflight_ctr
  import atc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Completion port
  input  logic [1:0]                          cpl_valid,
  output logic                                cpl_ready,
  input  logic [IFACE_W-1:0]                  cpl_iface0,
  input  logic [IFACE_W-1:0]                  cpl_iface1,
  input  logic [EPOCH_W-1:0]                  cpl_epoch0,
  input  logic [EPOCH_W-1:0]                  cpl_epoch1,

  // Requests routed to a slice, counted from routing
  input  logic [1:0]                          route_valid,
  input  logic [1:0][IFACE_W-1:0]             route_iface,
  input  logic [1:0]                          route_parity,

  // Routed requests that left the response ports as non-translations
  input  logic [1:0]                          release_valid,
  input  logic [1:0][IFACE_W-1:0]             release_iface,
  input  logic [1:0]                          release_parity,

  // Current epochs
  input  logic [NUM_IFACES-1:0][EPOCH_W-1:0]  epoch_table,

  // Done gathering
  output logic [NUM_IFACES-1:0]               previous_zero,

  // Error events
  output logic                                overflow_event,
  output logic                                orphan_event,

  // Register read, both counters of one interface by epoch parity
  input  logic [IFACE_W-1:0]                  read_iface,
  output logic [1:0][COUNT_W-1:0]             read_count
);

  // The two counters of an interface are indexed by epoch parity, so an epoch
  // advance turns the current counter into the previous one without moving a count.

  // ==========================================================================
  // Completion input register
  // ==========================================================================

  logic                     ready;
  logic [1:0]               landed_valid;
  logic [1:0][IFACE_W-1:0]  landed_iface;
  logic [1:0][EPOCH_W-1:0]  landed_epoch;

  assign cpl_ready = ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      landed_valid <= '0;
    end else begin
      ready        <= 1'b1;
      landed_valid <= cpl_valid & {2{ready}};
    end
  end

  always_ff @(posedge clk) begin
    landed_iface <= {cpl_iface1, cpl_iface0};
    landed_epoch <= {cpl_epoch1, cpl_epoch0};
  end

  // ==========================================================================
  // Completion classification against the live epochs
  // ==========================================================================

  logic [1:0]               settle_valid;
  logic [1:0][IFACE_W-1:0]  settle_iface;
  logic [1:0]               settle_parity;
  logic [1:0]               orphan;

  for (genvar k = 0; k < 2; k++) begin : g_slot

    logic [EPOCH_W-1:0] current;
    logic               live;

    always_comb begin
      current = '0;
      for (int i = 0; i < NUM_IFACES; i++) begin
        current = current | ({EPOCH_W{landed_iface[k] == IFACE_W'(i)}} & epoch_table[i]);
      end
    end

    // Live means the current epoch or the one before it
    assign live      = landed_epoch[k] == current || landed_epoch[k] + 1'b1 == current;
    assign orphan[k] = landed_valid[k] && !live;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        settle_valid[k] <= 1'b0;
      end else begin
        settle_valid[k] <= landed_valid[k] && live;
      end
    end

    always_ff @(posedge clk) begin
      settle_iface[k]  <= landed_iface[k];
      settle_parity[k] <= landed_epoch[k][0];
    end

  end

  // ==========================================================================
  // Counters, two routings, two releases and two completions each cycle
  // ==========================================================================

  // A request counts from its routing until it leaves as a non-translation, or
  // until its completion if it left as a translation. Events reach the counters a
  // cycle or two late. That only delays done, which comes hundreds of cycles after
  // the last routing with the old epoch.

  localparam int SUM_W = COUNT_W + 2;

  logic [NUM_IFACES-1:0][1:0][COUNT_W-1:0]  count;
  logic [NUM_IFACES-1:0][1:0]               zero;
  logic [NUM_IFACES-1:0][1:0]               overflow;
  logic [NUM_IFACES-1:0][1:0]               underflow;

  for (genvar i = 0; i < NUM_IFACES; i++) begin : g_iface

    logic [1:0] route_hit;
    logic [1:0] release_hit;
    logic [1:0] settle_hit;

    for (genvar j = 0; j < 2; j++) begin : g_event
      assign route_hit[j]   = route_valid[j] && route_iface[j] == IFACE_W'(i);
      assign release_hit[j] = release_valid[j] && release_iface[j] == IFACE_W'(i);
      assign settle_hit[j]  = settle_valid[j] && settle_iface[j] == IFACE_W'(i);
    end

    for (genvar b = 0; b < 2; b++) begin : g_parity

      logic [1:0]       plus;
      logic [2:0]       minus;
      logic [3:0]       step;
      logic [SUM_W-1:0] sum;

      assign plus  = 2'(route_hit[0] && route_parity[0] == 1'(b)) +
                     2'(route_hit[1] && route_parity[1] == 1'(b));
      assign minus = 3'(release_hit[0] && release_parity[0] == 1'(b)) +
                     3'(release_hit[1] && release_parity[1] == 1'(b)) +
                     3'(settle_hit[0] && settle_parity[0] == 1'(b)) +
                     3'(settle_hit[1] && settle_parity[1] == 1'(b));

      // Net step from -4 to +2, sign-extended onto the count
      assign step = {2'b00, plus} - {1'b0, minus};
      assign sum  = {2'b00, count[i][b]} + {{(SUM_W-4){step[3]}}, step};

      // Saturate at both ends. The error flags report it.
      assign underflow[i][b] = sum[SUM_W-1];
      assign overflow[i][b]  = !sum[SUM_W-1] && sum[SUM_W-2];

      always_ff @(posedge clk) begin
        if (!rst_n || underflow[i][b]) begin
          count[i][b] <= '0;
        end else if (overflow[i][b]) begin
          count[i][b] <= '1;
        end else begin
          count[i][b] <= sum[COUNT_W-1:0];
        end
      end

      assign zero[i][b] = count[i][b] == '0;

    end

    assign previous_zero[i] = epoch_table[i][0] ? zero[i][0] : zero[i][1];

  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  // Gathered in two registered steps, since 128 counters feed them
  localparam int GROUPS = 8;
  localparam int GROUP  = NUM_IFACES / GROUPS;

  logic [GROUPS-1:0]       overflow_group;
  logic [GROUPS-1:0]       underflow_group;
  logic                    orphan_seen;
  logic [2*NUM_IFACES-1:0] overflow_bits;
  logic [2*NUM_IFACES-1:0] underflow_bits;

  assign overflow_bits  = overflow;
  assign underflow_bits = underflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_group  <= '0;
      underflow_group <= '0;
      orphan_seen     <= 1'b0;
      overflow_event  <= 1'b0;
      orphan_event    <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        overflow_group[g]  <= overflow_bits[g*2*GROUP +: 2*GROUP] != '0;
        underflow_group[g] <= underflow_bits[g*2*GROUP +: 2*GROUP] != '0;
      end
      orphan_seen    <= orphan != '0;
      overflow_event <= overflow_group != '0;
      orphan_event   <= orphan_seen || (underflow_group != '0);
    end
  end

  always_comb begin
    read_count = '0;
    for (int i = 0; i < NUM_IFACES; i++) begin
      read_count = read_count | ({2*COUNT_W{read_iface == IFACE_W'(i)}} & count[i]);
    end
  end

endmodule
