// ============================================================================
// atc_slice_pkg.sv : slice word layouts, lookup record and SEC-DED code
// ============================================================================

package atc_slice_pkg;

  import atc_pkg::*;

  // ==========================================================================
  // Lookup record
  // ==========================================================================

  typedef struct packed {
    logic                port;
    logic [TAG_W-1:0]    tag;
    logic [IFACE_W-1:0]  iface;
    logic [VPN_W-1:0]    vpn;
    logic [EPOCH_W-1:0]  epoch;
    logic                trusted;
    logic                write;
    logic                locked;
  } lookup_t;

  // ==========================================================================
  // Tag word
  // ==========================================================================

  localparam int TAG_WORD_W     = 34;
  localparam int TAG_PAGE_LSB   = 0;
  localparam int TAG_IFACE_LSB  = 20;
  localparam int TAG_EPOCH_LSB  = 26;
  localparam int TAG_VALID      = 30;
  localparam int TAG_LOCKED     = 31;
  localparam int TAG_TRUSTED    = 32;

  // ==========================================================================
  // Data word
  // ==========================================================================

  localparam int DATA_WORD_W    = 64;
  localparam int PERM_LSB       = 36;
  localparam int PAYLOAD_W      = 38;
  localparam int ECC_DATA_W     = 57;
  localparam int ECC_CHECK_W    = 6;
  localparam int ECC_CHECK_LSB  = 57;
  localparam int ECC_PARITY     = 63;

  // Permission bits
  localparam int PERM_READ      = 0;
  localparam int PERM_WRITE     = 1;

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [PAGE_W-1:0] page_of(input logic [VPN_W-1:0] vpn);
    page_of = vpn[VPN_W-1:SET_W];
  endfunction

  // Tag word without its parity bit, as stored for a request
  function automatic logic [TAG_WORD_W-2:0] tag_body(input logic [IFACE_W-1:0] iface,
                                                     input logic [VPN_W-1:0]   vpn,
                                                     input logic [EPOCH_W-1:0] epoch,
                                                     input logic               trusted,
                                                     input logic               locked);
    tag_body                                 = '0;
    tag_body[TAG_PAGE_LSB +: PAGE_W]         = page_of(vpn);
    tag_body[TAG_IFACE_LSB +: IFACE_W]       = iface;
    tag_body[TAG_EPOCH_LSB +: EPOCH_W]       = epoch;
    tag_body[TAG_VALID]                      = 1'b1;
    tag_body[TAG_LOCKED]                     = locked;
    tag_body[TAG_TRUSTED]                    = trusted;
  endfunction

  // Codeword position of data bit j: the j-th position in 3..63 that is not a power of two
  function automatic logic [ECC_CHECK_W-1:0] ecc_position(input int data_bit);
    int count;
    ecc_position = '0;
    count        = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_bit) begin
          ecc_position = ECC_CHECK_W'(position);
        end
        count++;
      end
    end
  endfunction

  // Data bits covered by Hamming check bit i
  function automatic logic [ECC_DATA_W-1:0] ecc_mask(input int check_bit);
    logic [ECC_CHECK_W-1:0] position;
    ecc_mask = '0;
    for (int j = 0; j < ECC_DATA_W; j++) begin
      position    = ecc_position(j);
      ecc_mask[j] = position[check_bit];
    end
  endfunction

endpackage
