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

  // Tile window of a quad along one axis: the first tile and the tile
  // offset of each pixel from it, pixel i in bits 2i+1:2i
  typedef struct packed {
    logic [7:0] offset;
    logic [9:0] tile;
  } axis_t;

  // Quad in compact tile form, as the port stage holds it and the home
  // takes it
  typedef struct packed {
    logic [STAMP_BITS-1:0] stamp;
    logic [2:0]            slot;
    logic [15:0]           low;
    axis_t                 row;
    axis_t                 column;
  } quad_t;

  // Tile of a pixel against the window's first tile along one axis. The
  // code is the tile offset modulo 4, with every tile that is not within
  // one of the window folded into OFFSET_OUTSIDE. OFFSET_BEFORE occurs only
  // for quads that break the 5x5 rule by nearly the whole texture, where a
  // pixel's tap plus one wraps into the first tile.
  localparam logic [1:0] OFFSET_FIRST   = 2'd0;
  localparam logic [1:0] OFFSET_SECOND  = 2'd1;
  localparam logic [1:0] OFFSET_OUTSIDE = 2'd2;
  localparam logic [1:0] OFFSET_BEFORE  = 2'd3;

  // Window that starts at the tile of the picked pixel (one-hot), or the
  // kept one while load is low. The pick comes last and passes one AND-OR.
  function automatic axis_t choose_window(
    input logic [3:0]  pick,
    input axis_t [3:0] window,
    input logic        load,
    input axis_t       kept
  );
    axis_t chosen;

    chosen = {$bits(axis_t){~load}} & kept;
    for (int m = 0; m < 4; m++) begin
      chosen = chosen | ({$bits(axis_t){load & pick[m]}} & window[m]);
    end
    return chosen;
  endfunction

  // Window tiles of the eight taps of one axis, {second, first}. Tap 2i+o
  // lies in tile offset_i + (o AND carry_i), modulo 4, where carry_i is
  // high when pixel i is the last texel of its tile.
  function automatic logic [15:0] tap_tiles(input logic [7:0] offset, input logic [3:0] carry);
    logic [7:0] first;
    logic [7:0] second;

    for (int i = 0; i < 4; i++) begin
      for (int o = 0; o < 2; o++) begin
        logic [1:0] tile;

        tile          = offset[2*i +: 2] + 2'((o == 1) & carry[i]);
        first[2*i+o]  = (tile == OFFSET_FIRST);
        second[2*i+o] = (tile == OFFSET_SECOND);
      end
    end
    return {second, first};
  endfunction

  // Response status
  localparam logic [1:0] STATUS_HIT     = 2'd0;
  localparam logic [1:0] STATUS_PENDING = 2'd1;
  localparam logic [1:0] STATUS_NOFILL  = 2'd2;

endpackage
