// ============================================================================
// tc_home_skid.sv : two-entry quad skid buffer behind a registered ready
// ============================================================================

module tc_home_skid
  import tc_pkg::*;
#(
  parameter int QUAD_WIDTH = 109,
  parameter int TILE_WIDTH = 81
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Hub side
  input  logic                  quad_valid,
  input  logic [QUAD_WIDTH-1:0] quad_data,
  output logic                  quad_ready,

  // Entry quad, and the same quad in tile form
  output logic [QUAD_WIDTH-1:0] entry_data,
  input  logic [TILE_WIDTH-1:0] entry_tiles,

  // Oldest entry, in tile form, and the stored entry alone
  output logic                  head_valid,
  output logic [TILE_WIDTH-1:0] head_data,
  output logic                  stored_select,
  output logic [TILE_WIDTH-1:0] stored_data,
  input  logic                  pop,

  // Entries kept at this edge, not counting a quad taken at it
  output logic                  kept_valid,
  output logic [STAMP_BITS-1:0] kept_stamp
);

  // The entry register captures the hub's payload in every cycle in which
  // quad_ready is high, and quad_valid is only registered. A quad taken at
  // an edge is therefore known from the next cycle on, and quad_ready is
  // computed as if every edge with quad_ready high took a quad.
  //
  // The stored entry keeps the quad in tile form, which the home makes from
  // the entry register, so that the tile arithmetic lies behind the entry
  // register alone and both entries leave in the same form.

  logic                  entry_open;
  logic                  entry_arrival;
  logic                  entry_hold;
  logic                  entry_valid;
  logic                  entry_clk;

  logic                  stored_valid;
  logic                  stored_clk;

  logic                  stored_keep;
  logic                  entry_left;
  logic                  move;
  logic                  stored_next;
  logic                  hold_next;

  // Entry state
  assign entry_valid = entry_open ? entry_arrival : entry_hold;

  // Occupancy after this edge, quads taken at it aside
  // The stored entry is the older one. An entry quad that is not popped
  // moves into it, or stays put while the stored quad is kept.
  assign stored_keep = stored_valid & ~pop;
  assign entry_left  = entry_valid & ~(pop & ~stored_valid);
  assign move        = entry_left & ~stored_keep;
  assign stored_next = stored_keep | entry_left;
  assign hold_next   = stored_keep & entry_left;

  // stored_select is a copy of stored_valid that steers the data alone, so
  // that the control logic does not wait behind its buffer tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_open    <= 1'b0;
      entry_arrival <= 1'b0;
      entry_hold    <= 1'b0;
      stored_valid  <= 1'b0;
      stored_select <= 1'b0;
      quad_ready    <= 1'b0;
    end else begin
      entry_open    <= quad_ready;
      entry_arrival <= quad_valid;
      entry_hold    <= hold_next;
      stored_valid  <= stored_next;
      stored_select <= stored_next;
      if (quad_ready) begin
        quad_ready <= ~stored_next;
      end else begin
        quad_ready <= ~hold_next;
      end
    end
  end

  // Entry loads
  tc_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (quad_ready),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  tc_clock_gate u_stored_gate (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (stored_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= quad_data;
  end

  always_ff @(posedge stored_clk) begin
    stored_data <= entry_tiles;
  end

  assign head_valid = stored_valid | entry_valid;
  assign head_data  = stored_select ? stored_data : entry_tiles;

  assign kept_valid = stored_next;
  assign kept_stamp = head_data[TILE_WIDTH-1 -: STAMP_BITS];

  // An entry quad is never held while the entry register loads
  assert property (@(posedge clk) disable iff (!rst_n) !(quad_ready && hold_next));

endmodule
