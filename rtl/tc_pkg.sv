// ============================================================================
// tc_pkg.sv : sizes and codes shared by hub and slice
// ============================================================================

package tc_pkg;

  // Sizing
  localparam int TAP_LANES = 16;

  localparam int LANE_BITS  = 16 * TAP_LANES;
  localparam int POS_BITS   = (TAP_LANES < 16) ? 4 * TAP_LANES : 1;
  localparam int LINE_BITS  = 21;
  localparam int STAMP_BITS = 10;
  localparam int ENTRY_BITS = 3;

  // Stamp window: 2^(STAMP_BITS-1) less 16 for quads already on their way
  localparam int STAMP_LIMIT = 496;

  // Window and miss queue
  localparam int WINDOW_ENTRIES = 64;
  localparam int MISS_ENTRIES   = 8;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int HUB_CHAINS   = 4;
  localparam int TOP_CHAINS   = 4 * SLICE_CHAINS + HUB_CHAINS + 1;

  // Response status
  localparam logic [1:0] STATUS_HIT     = 2'd0;
  localparam logic [1:0] STATUS_PENDING = 2'd1;
  localparam logic [1:0] STATUS_NOFILL  = 2'd2;

endpackage
