// ============================================================================
// atc_pkg.sv : shared widths, codes and slice hash
// ============================================================================

package atc_pkg;

  // Field widths
  localparam int IFACE_W   = 6;
  localparam int VPN_W     = 28;
  localparam int TAG_W     = 8;
  localparam int PPN_W     = 36;
  localparam int EPOCH_W   = 4;
  localparam int STATUS_W  = 6;
  localparam int SET_W     = 8;
  localparam int PAGE_W    = 20;
  localparam int ENTRY_W   = 5;
  localparam int WALK_ID_W = 7;
  localparam int COUNT_W   = 12;

  localparam int NUM_SLICES = 4;
  localparam int NUM_WAYS   = 4;
  localparam int NUM_SETS   = 256;
  localparam int NUM_IFACES = 64;

  // Credit pools across the spine
  localparam int LKP_QUEUE_DEPTH  = 8;
  localparam int RSP_BUFFER_DEPTH = 8;
  localparam int MISS_QUEUE_DEPTH = 4;

  // Response status
  localparam logic [STATUS_W-1:0] STATUS_OK            = 6'h00;
  localparam logic [STATUS_W-1:0] STATUS_FAULT         = 6'h01;
  localparam logic [STATUS_W-1:0] STATUS_DENIED        = 6'h02;
  localparam logic [STATUS_W-1:0] STATUS_BLOCKED       = 6'h03;
  localparam logic [STATUS_W-1:0] STATUS_STALE         = 6'h04;
  localparam logic [STATUS_W-1:0] STATUS_RETRY         = 6'h05;
  localparam logic [STATUS_W-1:0] STATUS_UNCORRECTABLE = 6'h06;

  // TDISP interface states
  localparam logic [1:0] TDISP_UNLOCKED = 2'd0;
  localparam logic [1:0] TDISP_LOCKED   = 2'd1;
  localparam logic [1:0] TDISP_RUN      = 2'd2;
  localparam logic [1:0] TDISP_ERROR    = 2'd3;

  // TDISP transition status
  localparam logic [1:0] TDISP_ACCEPTED = 2'd0;
  localparam logic [1:0] TDISP_PENDING  = 2'd1;
  localparam logic [1:0] TDISP_ILLEGAL  = 2'd2;

  // Slice select and set index
  function automatic logic [1:0] slice_of(input logic [IFACE_W-1:0] iface,
                                          input logic [VPN_W-1:0]   vpn);
    slice_of = vpn[1:0] ^ vpn[9:8] ^ iface[1:0] ^ iface[5:4];
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [IFACE_W-1:0] iface,
                                              input logic [VPN_W-1:0]   vpn);
    set_of = vpn[7:0] ^ {iface, 2'b00};
  endfunction

endpackage
