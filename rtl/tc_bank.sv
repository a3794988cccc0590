// ============================================================================
// tc_bank.sv : cache bank, tag pipeline, line state and fills
// ============================================================================

module tc_bank
  import tc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // Lookup
  input  logic                  bank_valid,
  input  logic [LINE_BITS-1:0]  bank_line,
  input  logic                  bank_head,
  input  logic [1:0]            bank_home,
  input  logic [POS_BITS-1:0]   bank_pos,
  output logic                  bank_hold,
  input  logic [3:0]            bank_release,

  // Response and fill notice
  output logic                  bank_resp_valid,
  output logic [1:0]            bank_resp_home,
  output logic [1:0]            bank_resp_status,
  output logic [ENTRY_BITS-1:0] bank_resp_entry,
  output logic [LANE_BITS-1:0]  bank_resp_texel,
  output logic                  bank_notice_valid,
  output logic [ENTRY_BITS-1:0] bank_notice_entry,

  // Miss and fill
  output logic                  miss_valid,
  output logic [LINE_BITS-1:0]  miss_line,
  output logic [ENTRY_BITS-1:0] miss_entry,
  input  logic                  miss_ack,
  input  logic                  fill_valid,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic                  fill_beat,
  input  logic [127:0]          fill_data,
  output logic                  fill_ready,

  // Commit
  input  logic                  flush,
  output logic                  bank_idle
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Pipeline
  logic                                   b0_valid;
  logic [LINE_BITS-1:0]                   b0_line;
  logic                                   b0_head;
  logic [1:0]                             b0_home;
  logic                                   b1_valid;
  logic [LINE_BITS-1:0]                   b1_line;
  logic                                   b1_head;
  logic [1:0]                             b1_home;
  logic                                   b2_valid;
  logic [LINE_BITS-1:0]                   b2_line;
  logic                                   b2_head;
  logic [1:0]                             b2_home;
  logic                                   b3_valid;
  logic                                   b3_hit;
  logic [1:0]                             b3_home;
  logic [1:0]                             b3_status;
  logic [ENTRY_BITS-1:0]                  b3_entry;
  logic                                   b3_notice;
  logic [ENTRY_BITS-1:0]                  b3_notice_entry;
  logic                                   b4_valid;
  logic                                   b4_hit;
  logic [1:0]                             b4_home;
  logic [1:0]                             b4_status;
  logic [ENTRY_BITS-1:0]                  b4_entry;
  logic                                   b4_notice;
  logic [ENTRY_BITS-1:0]                  b4_notice_entry;
  logic [POS_BITS-1:0]                    b4_pos;

  // Captured controls
  logic [3:0]                             release_homes;
  logic                                   flush_captured;

  // Tag SRAM
  logic                                   tag_read;
  logic                                   tag_write;
  logic [5:0]                             tag_addr;
  logic [63:0]                            tag_wdata;
  logic [63:0]                            tag_wmask;
  logic [63:0]                            tag_rdata;
  logic [63:0]                            tag_word;

  // Compare and decide
  logic [5:0]                             lookup_set;
  logic [14:0]                            lookup_tag;
  logic [3:0]                             set_valid;
  logic [1:0]                             set_pointer;
  logic [3:0]                             tag_match;
  logic [3:0]                             hit_ways;
  logic                                   line_hit;
  logic [1:0]                             hit_way;
  logic                                   line_pending;
  logic [ENTRY_BITS-1:0]                  pending_entry;
  logic [1:0]                             pending_way;
  logic [3:0]                             pending_ways;
  logic [3:0]                             pinned_ways;
  logic                                   any_refused;
  logic [3:0]                             candidate_ways;
  logic                                   victim_found;
  logic [1:0]                             victim_way;
  logic                                   allocate_allowed;
  logic                                   lookup_miss;
  logic                                   allocate;
  logic                                   refused;
  logic                                   head_lookup;
  logic                                   pin_write;
  logic [1:0]                             pin_way;
  logic [1:0]                             lookup_status;
  logic [ENTRY_BITS-1:0]                  lookup_entry;

  // Miss queue
  logic                                   free_any;
  logic [ENTRY_BITS-1:0]                  free_entry;
  logic [MISS_ENTRIES-1:0]                entry_busy;
  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0] entry_line;
  logic [MISS_ENTRIES-1:0][1:0]           entry_way;
  logic                                   tag_pending;
  logic [ENTRY_BITS:0]                    tag_backlog;
  logic [LINE_BITS-1:0]                   tag_line;
  logic [1:0]                             tag_way;
  logic                                   line_filled;

  // Fill
  logic                                   beat_valid;
  logic [ENTRY_BITS-1:0]                  beat_entry;
  logic                                   beat_index;
  logic [127:0]                           beat_data;
  logic                                   beat_taken;
  logic                                   beat_written;
  logic                                   fill_slot;
  logic [5:0]                             filled_set;
  logic [1:0]                             filled_way;

  // Data SRAMs and response
  logic                                   data_read;
  logic [7:0]                             data_addr;
  logic [3:0]                             row_write;
  logic [3:0][63:0]                       row_rdata;
  logic [3:0][63:0]                       row_word;
  logic                                   row_clk;
  logic [LANE_BITS-1:0]                   lanes;
  logic                                   texel_clk;

  // Empty slots
  logic                                   beat_backlog;
  logic                                   slot_coming;
  logic                                   hold_for_fill;
  logic                                   hold_for_tag;
  logic                                   pipeline_empty;

  // --------------------------------------------------------------------------
  // B0 and B1: input register and tag read
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_valid       <= 1'b0;
      b0_line        <= '0;
      b0_head        <= 1'b0;
      b0_home        <= '0;
      release_homes  <= '0;
      flush_captured <= 1'b0;
      b1_valid       <= 1'b0;
      b1_line        <= '0;
      b1_head        <= 1'b0;
      b1_home        <= '0;
    end else begin
      b0_valid       <= bank_valid;
      b0_line        <= bank_line;
      b0_head        <= bank_head;
      b0_home        <= bank_home;
      release_homes  <= bank_release;
      flush_captured <= flush;
      b1_valid       <= b0_valid;
      b1_line        <= b0_line;
      b1_head        <= b0_head;
      b1_home        <= b0_home;
    end
  end

  // Tag SRAM port
  // A tag write takes a cycle in which B0 holds no lookup.
  assign tag_read  = b0_valid;
  assign tag_write = ~b0_valid & tag_pending;
  assign tag_addr  = b0_valid ? b0_line[5:0] : tag_line[5:0];
  assign tag_wdata = {4{1'b0, tag_line[LINE_BITS-1:6]}};
  assign tag_wmask = 64'hFFFF << {tag_way, 4'b0000};

  tc_sram_64x64 u_tags (
    .clk       (clk),
    .test_mode (test_mode),
    .read      (tag_read),
    .write     (tag_write),
    .addr      (tag_addr),
    .wdata     (tag_wdata),
    .wmask     (tag_wmask),
    .rdata     (tag_rdata)
  );

  // --------------------------------------------------------------------------
  // B2: tags at the pins, compare and decide
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
      b2_line  <= '0;
      b2_head  <= 1'b0;
      b2_home  <= '0;
    end else begin
      b2_valid <= b1_valid;
      b2_line  <= b1_line;
      b2_head  <= b1_head;
      b2_home  <= b1_home;
    end
  end

  always_ff @(posedge clk) begin
    tag_word <= tag_rdata;
  end

  assign lookup_set = b2_line[5:0];
  assign lookup_tag = b2_line[LINE_BITS-1:6];

  // Valid lines, read at B1
  tc_bank_state u_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_set       (b1_line[5:0]),
    .lookup_valid   (set_valid),
    .lookup_pointer (set_pointer),
    .lookup_set     (lookup_set),
    .allocate       (allocate),
    .allocate_way   (victim_way),
    .line_filled    (line_filled),
    .filled_set     (filled_set),
    .filled_way     (filled_way),
    .flush          (flush_captured)
  );

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_match[way] = tag_word[16*way +: 15] == lookup_tag;
    end
  end

  assign hit_ways = tag_match & set_valid;
  assign line_hit = |hit_ways;
  assign hit_way  = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};

  // Pending lines, from the miss entries
  tc_alloc_bypass u_bypass (
    .clk            (clk),
    .rst_n          (rst_n),
    .entry_busy     (entry_busy),
    .entry_line     (entry_line),
    .entry_way      (entry_way),
    .read_line      (b1_line),
    .lookup_line    (b2_line),
    .allocate       (allocate),
    .allocate_entry (free_entry),
    .line_filled    (line_filled),
    .filled_entry   (beat_entry),
    .line_pending   (line_pending),
    .pending_entry  (pending_entry),
    .pending_way    (pending_way),
    .pending_ways   (pending_ways)
  );

  // Pins and refused marks
  tc_bank_pins u_pins (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_set      (b1_line[5:0]),
    .pinned_ways   (pinned_ways),
    .any_refused   (any_refused),
    .lookup_set    (lookup_set),
    .head_lookup   (head_lookup),
    .head_home     (b2_home),
    .head_refused  (refused),
    .pin_write     (pin_write),
    .pin_way       (pin_way),
    .release_homes (release_homes)
  );

  // Victim: first free way from the set's pointer
  assign candidate_ways = ~(pending_ways | pinned_ways);
  assign victim_found   = |candidate_ways;

  always_comb begin
    victim_way = set_pointer;
    for (int step = 3; step >= 0; step--) begin
      if (candidate_ways[set_pointer + step[1:0]]) begin
        victim_way = set_pointer + step[1:0];
      end
    end
  end

  // Outcome
  assign allocate_allowed = victim_found & free_any & (b2_head | ~any_refused);
  assign lookup_miss      = b2_valid & ~line_hit & ~line_pending;
  assign allocate         = lookup_miss & allocate_allowed;
  assign refused          = lookup_miss & ~allocate_allowed;
  assign head_lookup      = b2_valid & b2_head;
  assign pin_write        = head_lookup & ~refused;

  always_comb begin
    if (line_hit) begin
      lookup_status = STATUS_HIT;
      lookup_entry  = '0;
      pin_way       = hit_way;
    end else if (line_pending) begin
      lookup_status = STATUS_PENDING;
      lookup_entry  = pending_entry;
      pin_way       = pending_way;
    end else if (allocate_allowed) begin
      lookup_status = STATUS_PENDING;
      lookup_entry  = free_entry;
      pin_way       = victim_way;
    end else begin
      lookup_status = STATUS_NOFILL;
      lookup_entry  = '0;
      pin_way       = victim_way;
    end
  end

  // Fill slot
  // A beat for an entry that is not in use is dropped.
  assign fill_slot    = ~b2_valid & beat_valid;
  assign beat_written = fill_slot & entry_busy[beat_entry];
  assign beat_taken   = fill_slot;
  assign filled_set   = entry_line[beat_entry][5:0];
  assign filled_way   = entry_way[beat_entry];

  // --------------------------------------------------------------------------
  // B3 and B4: data read and data at the pins
  // --------------------------------------------------------------------------

  // Every lookup reads, so that the read enable does not wait for the compare
  assign data_read = b2_valid;
  assign data_addr = b2_valid ? {lookup_set, hit_way} : {filled_set, filled_way};

  generate
    for (genvar row = 0; row < 4; row++) begin : g_rows
      assign row_write[row] = beat_written & (beat_index == row[1]);

      tc_sram_256x64 u_data (
        .clk       (clk),
        .test_mode (test_mode),
        .read      (data_read),
        .write     (row_write[row]),
        .addr      (data_addr),
        .wdata     (beat_data[64*(row%2) +: 64]),
        .wmask     ({64{1'b1}}),
        .rdata     (row_rdata[row])
      );
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b3_valid        <= 1'b0;
      b3_hit          <= 1'b0;
      b3_home         <= '0;
      b3_status       <= '0;
      b3_entry        <= '0;
      b3_notice       <= 1'b0;
      b3_notice_entry <= '0;
      b4_valid        <= 1'b0;
      b4_hit          <= 1'b0;
      b4_home         <= '0;
      b4_status       <= '0;
      b4_entry        <= '0;
      b4_notice       <= 1'b0;
      b4_notice_entry <= '0;
    end else begin
      b3_valid        <= b2_valid;
      b3_hit          <= b2_valid & line_hit;
      b3_home         <= b2_home;
      b3_status       <= lookup_status;
      b3_entry        <= lookup_entry;
      b3_notice       <= line_filled;
      b3_notice_entry <= beat_entry;
      b4_valid        <= b3_valid;
      b4_hit          <= b3_hit;
      b4_home         <= b3_home;
      b4_status       <= b3_status;
      b4_entry        <= b3_entry;
      b4_notice       <= b3_notice;
      b4_notice_entry <= b3_notice_entry;
    end
  end

  // Data at the pins, clocked only for hits
  tc_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (b3_hit),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_word <= row_rdata;
  end

  // Texel positions ride along below 16 lanes
  generate
    if (TAP_LANES < 16) begin : g_positions
      logic [POS_BITS-1:0] b0_pos;
      logic [POS_BITS-1:0] b1_pos;
      logic [POS_BITS-1:0] b2_pos;
      logic [POS_BITS-1:0] b3_pos;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          b0_pos <= '0;
          b1_pos <= '0;
          b2_pos <= '0;
          b3_pos <= '0;
          b4_pos <= '0;
        end else begin
          b0_pos <= bank_pos;
          b1_pos <= b0_pos;
          b2_pos <= b1_pos;
          b3_pos <= b2_pos;
          b4_pos <= b3_pos;
        end
      end
    end else begin : g_whole_line
      assign b4_pos = '0;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // B5: lane select and response
  // --------------------------------------------------------------------------

  tc_lane_select u_lanes (
    .line_texels (row_word),
    .positions   (b4_pos),
    .lanes       (lanes)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_resp_valid   <= 1'b0;
      bank_resp_home    <= '0;
      bank_resp_status  <= '0;
      bank_resp_entry   <= '0;
      bank_notice_valid <= 1'b0;
      bank_notice_entry <= '0;
    end else begin
      bank_resp_valid   <= b4_valid;
      bank_resp_home    <= b4_home;
      bank_resp_status  <= b4_status;
      bank_resp_entry   <= b4_entry;
      bank_notice_valid <= b4_notice;
      bank_notice_entry <= b4_notice_entry;
    end
  end

  tc_clock_gate u_texel_gate (
    .clk       (clk),
    .enable    (b4_hit),
    .scan_en   (scan_en),
    .gated_clk (texel_clk)
  );

  always_ff @(posedge texel_clk) begin
    bank_resp_texel <= lanes;
  end

  // --------------------------------------------------------------------------
  // Miss queue and fill register
  // --------------------------------------------------------------------------

  tc_miss_queue u_misses (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (allocate),
    .allocate_line (b2_line),
    .allocate_way  (victim_way),
    .free_any      (free_any),
    .free_entry    (free_entry),
    .entry_busy    (entry_busy),
    .entry_line    (entry_line),
    .entry_way     (entry_way),
    .tag_pending   (tag_pending),
    .tag_backlog   (tag_backlog),
    .tag_line      (tag_line),
    .tag_way       (tag_way),
    .tag_written   (tag_write),
    .beat_written  (beat_written),
    .beat_entry    (beat_entry),
    .beat_index    (beat_index),
    .line_filled   (line_filled),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_entry    (miss_entry),
    .miss_ack      (miss_ack)
  );

  tc_bank_fill u_fill (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_entry (fill_entry),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .beat_valid (beat_valid),
    .beat_entry (beat_entry),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .beat_taken (beat_taken)
  );

  // --------------------------------------------------------------------------
  // Empty slots and idle
  // --------------------------------------------------------------------------

  // Hold is raised only for work that no empty slot already on its way will
  // take. An empty B0 serves a tag write at once and a fill beat two cycles
  // later at B2. The tag backlog leaves out this cycle's allocation, which
  // only picks one of two precomputed comparisons.
  assign beat_backlog   = beat_valid & ~beat_taken;
  assign slot_coming    = ~b0_valid | ~b1_valid | bank_hold;
  assign hold_for_fill  = beat_backlog & ~slot_coming;
  assign hold_for_tag   = allocate ? (tag_backlog >= {{ENTRY_BITS{1'b0}}, bank_hold})
                                   : (tag_backlog > {{ENTRY_BITS{1'b0}}, bank_hold});
  assign pipeline_empty = ~(b0_valid | b1_valid | b2_valid | b3_valid | b4_valid |
                            b3_notice | b4_notice | bank_resp_valid | bank_notice_valid);

  // Hold resets high, so that no lookup is granted to a bank in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_hold <= 1'b1;
      bank_idle <= 1'b1;
    end else begin
      bank_hold <= hold_for_fill | hold_for_tag;
      bank_idle <= pipeline_empty & ~|entry_busy & ~beat_valid;
    end
  end

endmodule
