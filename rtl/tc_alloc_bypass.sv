// ============================================================================
// tc_alloc_bypass.sv : lookup compare against allocations in flight
// ============================================================================

module tc_alloc_bypass
  import tc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Miss entries
  input  logic [MISS_ENTRIES-1:0]                entry_busy,
  input  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0] entry_line,
  input  logic [MISS_ENTRIES-1:0][1:0]           entry_way,

  // Compare at B1, for the lookup entering B2
  input  logic [LINE_BITS-1:0]                   read_line,

  // Updates from B2
  input  logic [LINE_BITS-1:0]                   lookup_line,
  input  logic                                   allocate,
  input  logic [ENTRY_BITS-1:0]                  allocate_entry,
  input  logic                                   line_filled,
  input  logic [ENTRY_BITS-1:0]                  filled_entry,

  // Outcome at B2
  output logic                                   line_pending,
  output logic [ENTRY_BITS-1:0]                  pending_entry,
  output logic [1:0]                             pending_way,
  output logic [3:0]                             pending_ways
);

  logic [MISS_ENTRIES-1:0] read_line_match;
  logic [MISS_ENTRIES-1:0] read_set_match;
  logic [MISS_ENTRIES-1:0] line_match;
  logic [MISS_ENTRIES-1:0] set_match;
  logic                    same_line;
  logic                    same_set;

  // Compare at B1
  // Every busy entry holds its line's true tag, whether or not the tag
  // SRAM has been written yet, so the tag SRAM is never trusted for a
  // pending way. The allocation of the same edge is merged in. An entry
  // filled at that edge still matches its line, which is harmless because
  // the line is valid by then and HIT wins, but its way stops being pending.
  assign same_line = read_line == lookup_line;
  assign same_set  = read_line[5:0] == lookup_line[5:0];

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (allocate && allocate_entry == entry[ENTRY_BITS-1:0]) begin
        read_line_match[entry] = same_line;
        read_set_match[entry]  = same_set;
      end else begin
        read_line_match[entry] = entry_busy[entry] & (entry_line[entry] == read_line);
        read_set_match[entry]  = entry_busy[entry] & (entry_line[entry][5:0] == read_line[5:0]) &
                                 ~(line_filled & (filled_entry == entry[ENTRY_BITS-1:0]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_match <= '0;
      set_match  <= '0;
    end else begin
      line_match <= read_line_match;
      set_match  <= read_set_match;
    end
  end

  // Matching entry at B2, at most one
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

  // Pending ways of the set at B2
  always_comb begin
    pending_ways = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (set_match[entry]) begin
        pending_ways[entry_way[entry]] = 1'b1;
      end
    end
  end

endmodule
