// ============================================================================
// tc_alloc_bypass.sv : lookup compare against allocations in flight
// ============================================================================

module tc_alloc_bypass
  import tc_pkg::*;
(
  input  logic [LINE_BITS-1:0]                   lookup_line,
  input  logic [MISS_ENTRIES-1:0]                entry_busy,
  input  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0] entry_line,
  input  logic [MISS_ENTRIES-1:0][1:0]           entry_way,
  output logic                                   line_pending,
  output logic [ENTRY_BITS-1:0]                  pending_entry,
  output logic [1:0]                             pending_way,
  output logic [3:0]                             pending_ways
);

  logic [MISS_ENTRIES-1:0] line_match;
  logic [MISS_ENTRIES-1:0] set_match;

  // Every busy entry holds its line's true tag, whether or not the tag
  // SRAM has been written yet, so the tag SRAM is never trusted for a
  // pending way.
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      line_match[entry] = entry_busy[entry] & (entry_line[entry] == lookup_line);
      set_match[entry]  = entry_busy[entry] & (entry_line[entry][5:0] == lookup_line[5:0]);
    end
  end

  // Matching entry, at most one
  always_comb begin
    pending_entry = '0;
    pending_way   = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (line_match[entry]) begin
        pending_entry = pending_entry | entry[ENTRY_BITS-1:0];
        pending_way   = pending_way | entry_way[entry];
      end
    end
  end

  assign line_pending = |line_match;

  // Pending ways of the lookup's set
  always_comb begin
    pending_ways = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (set_match[entry]) begin
        pending_ways[entry_way[entry]] = 1'b1;
      end
    end
  end

endmodule
