// ============================================================================
// tc_miss_queue.sv : miss entries, tag write order and miss requests
// ============================================================================

module tc_miss_queue
  import tc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Allocation at B2
  input  logic                                   allocate,
  input  logic [LINE_BITS-1:0]                   allocate_line,
  input  logic [1:0]                             allocate_way,
  output logic                                   free_any,
  output logic [ENTRY_BITS-1:0]                  free_entry,

  // Entries in use
  output logic [MISS_ENTRIES-1:0]                entry_busy,
  output logic [MISS_ENTRIES-1:0][LINE_BITS-1:0] entry_line,
  output logic [MISS_ENTRIES-1:0][1:0]           entry_way,

  // Tag writes, in allocation order
  output logic                                   tag_pending,
  output logic [ENTRY_BITS:0]                    tag_backlog,
  output logic [LINE_BITS-1:0]                   tag_line,
  output logic [1:0]                             tag_way,
  input  logic                                   tag_written,

  // Fill beats
  input  logic                                   beat_written,
  input  logic [ENTRY_BITS-1:0]                  beat_entry,
  input  logic                                   beat_index,
  output logic                                   line_filled,

  // Miss requests
  output logic                                   miss_valid,
  output logic [LINE_BITS-1:0]                   miss_line,
  output logic [ENTRY_BITS-1:0]                  miss_entry,
  input  logic                                   miss_ack
);

  logic [MISS_ENTRIES-1:0][1:0]            beat_seen;
  logic [MISS_ENTRIES-1:0][ENTRY_BITS-1:0] order;
  logic [ENTRY_BITS:0]                     allocate_pointer;
  logic [ENTRY_BITS:0]                     tag_pointer;
  logic [ENTRY_BITS:0]                     offer_pointer;
  logic [ENTRY_BITS:0]                     allocate_pointer_next;
  logic [ENTRY_BITS:0]                     tag_pointer_next;
  logic [ENTRY_BITS-1:0]                   tag_entry;
  logic [ENTRY_BITS-1:0]                   offer_entry;
  logic                                    offer_ready;
  logic                                    ack_captured;
  logic                                    miss_taken;
  logic                                    offer_load;

  // Lowest free entry
  always_comb begin
    free_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_busy[entry]) begin
        free_entry = entry[ENTRY_BITS-1:0];
      end
    end
  end

  assign free_any = ~&entry_busy;

  // Second beat of a line
  assign line_filled = beat_written & beat_seen[beat_entry][~beat_index];

  // Entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_line <= '0;
      entry_way  <= '0;
      beat_seen  <= '0;
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (allocate && free_entry == entry[ENTRY_BITS-1:0]) begin
          entry_busy[entry] <= 1'b1;
          entry_line[entry] <= allocate_line;
          entry_way[entry]  <= allocate_way;
          beat_seen[entry]  <= 2'b00;
        end else if (beat_written && beat_entry == entry[ENTRY_BITS-1:0]) begin
          beat_seen[entry][beat_index] <= 1'b1;
          if (line_filled) begin
            entry_busy[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // Allocation order
  // Entries pass the tag pointer when their tag is written and the offer
  // pointer when they are shown on miss_*, so a miss never leaves before its
  // tag is in the SRAM and a fill can never make a way valid under an old tag.
  assign tag_pending           = tag_pointer != allocate_pointer;
  assign tag_entry             = order[tag_pointer[ENTRY_BITS-1:0]];
  assign tag_line              = entry_line[tag_entry];
  assign tag_way               = entry_way[tag_entry];
  assign allocate_pointer_next = allocate_pointer + {{ENTRY_BITS{1'b0}}, allocate};
  assign tag_pointer_next      = tag_pointer + {{ENTRY_BITS{1'b0}}, tag_written};
  assign tag_backlog           = allocate_pointer - tag_pointer_next;  // without this cycle's allocation

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order            <= '0;
      allocate_pointer <= '0;
      tag_pointer      <= '0;
    end else begin
      if (allocate) begin
        order[allocate_pointer[ENTRY_BITS-1:0]] <= free_entry;
      end
      allocate_pointer <= allocate_pointer_next;
      tag_pointer      <= tag_pointer_next;
    end
  end

  // Miss request register
  // The hub acknowledges in the cycle after it takes a request and ignores
  // an entry that it holds, so the request may stay shown until ack is seen.
  assign offer_ready = offer_pointer != tag_pointer;
  assign offer_entry = order[offer_pointer[ENTRY_BITS-1:0]];
  assign miss_taken  = ack_captured & miss_valid;
  assign offer_load  = offer_ready & (~miss_valid | miss_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_captured  <= 1'b0;
      offer_pointer <= '0;
      miss_valid    <= 1'b0;
      miss_line     <= '0;
      miss_entry    <= '0;
    end else begin
      ack_captured  <= miss_ack;
      offer_pointer <= offer_pointer + {{ENTRY_BITS{1'b0}}, offer_load};
      miss_valid    <= offer_load | (miss_valid & ~miss_taken);
      if (offer_load) begin
        miss_line  <= entry_line[offer_entry];
        miss_entry <= offer_entry;
      end
    end
  end

endmodule
