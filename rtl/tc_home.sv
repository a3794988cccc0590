// ============================================================================
// tc_home.sv : home of one pipe, window, issue, replay and merge
// ============================================================================

module tc_home
  import tc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,

  // Quads from the port stage, in compact tile form
  input  logic                    quad_valid,
  input  logic [STAMP_BITS-1:0]   quad_stamp,
  input  logic [2:0]              quad_slot,
  input  logic [15:0]             quad_low,
  input  logic [9:0]              quad_column_tile,
  input  logic [9:0]              quad_row_tile,
  input  logic [7:0]              quad_column_offset,
  input  logic [7:0]              quad_row_offset,
  output logic                    quad_ready,

  // Results
  output logic                    result_valid,
  output logic [255:0]            result_texel,

  // Oldest quad held
  output logic                    head_valid,
  output logic [STAMP_BITS-1:0]   head_stamp,

  // Lookups
  output logic                    lookup_valid,
  output logic [1:0]              lookup_bank,
  output logic [LINE_BITS-1:0]    lookup_line,
  output logic [STAMP_BITS-1:0]   lookup_stamp,
  output logic                    lookup_head,
  output logic [POS_BITS-1:0]     lookup_pos,
  input  logic                    lookup_grant,
  output logic                    release_head,

  // Responses and fill notices
  input  logic                    resp_valid,
  input  logic [1:0]              resp_status,
  input  logic [ENTRY_BITS-1:0]   resp_entry,
  input  logic [LANE_BITS-1:0]    resp_texel,
  input  logic [3:0]              notice_valid,
  input  logic [4*ENTRY_BITS-1:0] notice_entry,

  output logic                    idle,
  output logic                    rule
);

  localparam int QUAD_BITS  = $bits(quad_t);
  localparam int LANE_FLAGS = (TAP_LANES < 16) ? TAP_LANES : 1;

  // A quad in tile form, as the skid's stored entry and the window hold it.
  // The stamp stays on top, where the skid reads it.
  typedef struct packed {
    logic [STAMP_BITS-1:0] stamp;
    logic [2:0]            slot;
    logic [15:0]           low;
    logic [7:0]            row_second;
    logic [7:0]            row_first;
    logic [7:0]            column_second;
    logic [7:0]            column_first;
    logic [9:0]            row_tile;
    logic [9:0]            column_tile;
  } tiles_t;

  localparam int TILE_BITS = $bits(tiles_t);

  typedef struct packed {
    logic                  empty;
    logic                  first;
    logic                  last;
    logic [1:0]            bank;
    logic [5:0]            entry;
    logic [STAMP_BITS-1:0] stamp;
    logic [POS_BITS-1:0]   pos;
    logic [LANE_FLAGS-1:0] lanes;
    logic [15:0]           taps;
    logic [15:0]           low;
  } track_t;

  typedef struct packed {
    track_t               track;
    logic [LINE_BITS-1:0] line;
  } lookup_t;

  // ==========================================================================
  // Window pointers and state
  // ==========================================================================

  logic [6:0] head_ptr;
  logic [6:0] tail_ptr;
  logic [6:0] issue_ptr;
  logic [6:0] head_after;
  logic [6:0] tail_after;
  logic       window_full;
  logic       parked;
  logic       replay_start;
  logic       in_flight;
  logic       replay_busy;

  logic       retire;
  logic       park;

  assign window_full = (tail_ptr[5:0] == head_ptr[5:0]) & (tail_ptr[6] != head_ptr[6]);

  // Entry e is the head after this edge
  function automatic logic head_after_edge(input logic [5:0] e);
    if (retire) begin
      return (e == head_after[5:0]);
    end
    return (e == head_ptr[5:0]);
  endfunction

  // ==========================================================================
  // Input skid
  // ==========================================================================

  logic                  skid_valid;
  tiles_t                skid_data;
  logic                  skid_stored_select;
  tiles_t                skid_stored_data;
  logic                  skid_pop;
  logic                  skid_kept_valid;
  logic [STAMP_BITS-1:0] skid_kept_stamp;
  quad_t                 quad_in;
  quad_t                 entry_quad;
  tiles_t                entry_tiles;

  assign quad_in = '{stamp:  quad_stamp,
                     slot:   quad_slot,
                     low:    quad_low,
                     row:    '{offset: quad_row_offset, tile: quad_row_tile},
                     column: '{offset: quad_column_offset, tile: quad_column_tile}};

  tc_home_skid #(
    .QUAD_WIDTH (QUAD_BITS),
    .TILE_WIDTH (TILE_BITS)
  ) u_skid (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .quad_valid    (quad_valid),
    .quad_data     (quad_in),
    .quad_ready    (quad_ready),
    .entry_data    (entry_quad),
    .entry_tiles   (entry_tiles),
    .head_valid    (skid_valid),
    .head_data     (skid_data),
    .stored_select (skid_stored_select),
    .stored_data   (skid_stored_data),
    .pop           (skid_pop),
    .kept_valid    (skid_kept_valid),
    .kept_stamp    (skid_kept_stamp)
  );

  // ==========================================================================
  // Tile form
  // ==========================================================================

  // Tap flags from the tile offsets
  always_comb begin
    logic [3:0] column_carry;
    logic [3:0] row_carry;

    for (int i = 0; i < 4; i++) begin
      column_carry[i] = &entry_quad.low[4*i +: 2];
      row_carry[i]    = &entry_quad.low[4*i+2 +: 2];
    end
    {entry_tiles.column_second, entry_tiles.column_first} = tap_tiles(entry_quad.column.offset, column_carry);
    {entry_tiles.row_second, entry_tiles.row_first}       = tap_tiles(entry_quad.row.offset, row_carry);
  end

  assign entry_tiles.column_tile = entry_quad.column.tile;
  assign entry_tiles.row_tile    = entry_quad.row.tile;
  assign entry_tiles.low         = entry_quad.low;
  assign entry_tiles.slot        = entry_quad.slot;
  assign entry_tiles.stamp       = entry_quad.stamp;

  // ==========================================================================
  // Window storage
  // ==========================================================================

  logic                 window_write;
  logic                 window_read;
  logic                 read_room;
  logic                 window_flush;
  logic                 replay_take;
  logic                 replay_valid;
  logic                 replay_select;
  logic [5:0]           replay_entry;
  tiles_t               replay_data;
  logic                 window_busy;

  tc_home_window #(
    .WIDTH (TILE_BITS)
  ) u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (window_write),
    .write_entry   (tail_ptr[5:0]),
    .write_data    (skid_data),
    .read          (window_read),
    .read_entry    (issue_ptr[5:0]),
    .read_room     (read_room),
    .flush         (window_flush),
    .take          (replay_take),
    .replay_valid  (replay_valid),
    .replay_select (replay_select),
    .replay_entry  (replay_entry),
    .replay_data   (replay_data),
    .busy          (window_busy)
  );

  // ==========================================================================
  // Splitter
  // ==========================================================================

  logic                  split_load;
  logic                  split_free;
  logic                  split_issue;
  tiles_t                split_quad;
  logic [5:0]            split_entry;
  logic                  next_valid;
  lookup_t               next_lookup;
  logic [TAP_LANES-1:0]  next_lanes_full;
  tiles_t                split_early;
  logic                  split_from_entry;

  // The entry quad's tile form arrives last, so it is chosen last
  assign split_early      = replay_select ? replay_data : skid_stored_data;
  assign split_from_entry = ~replay_select & ~skid_stored_select;
  assign split_quad       = split_from_entry ? entry_tiles : split_early;
  assign split_entry      = replay_valid ? replay_entry : tail_ptr[5:0];

  tc_splitter u_splitter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (split_load),
    .column_tile   (split_quad.column_tile),
    .row_tile      (split_quad.row_tile),
    .column_first  (split_quad.column_first),
    .column_second (split_quad.column_second),
    .row_first     (split_quad.row_first),
    .row_second    (split_quad.row_second),
    .low           (split_quad.low),
    .slot          (split_quad.slot),
    .stamp         (split_quad.stamp),
    .entry         (split_entry),
    .clear         (park),
    .free          (split_free),
    .next_valid    (next_valid),
    .next_empty    (next_lookup.track.empty),
    .next_first    (next_lookup.track.first),
    .next_last     (next_lookup.track.last),
    .next_bank     (next_lookup.track.bank),
    .next_line     (next_lookup.line),
    .next_pos      (next_lookup.track.pos),
    .next_lanes    (next_lanes_full),
    .next_taps     (next_lookup.track.taps),
    .next_low      (next_lookup.track.low),
    .next_entry    (next_lookup.track.entry),
    .next_stamp    (next_lookup.track.stamp),
    .issue         (split_issue),
    .rule          (rule)
  );

  assign next_lookup.track.lanes = next_lanes_full[LANE_FLAGS-1:0];

  // ==========================================================================
  // Intake and replay reads
  // ==========================================================================

  // New quads are written into the window as they leave the skid. While the
  // head is parked they are only written; otherwise they also enter the
  // splitter. Replay reads own the SRAM port, so no quad leaves the skid
  // until the replay has reached the tail.

  logic intake_run;
  logic intake_parked;

  assign replay_busy   = (issue_ptr != tail_ptr) | window_busy;
  assign intake_run    = ~parked & ~replay_busy & skid_valid & ~window_full & split_free;
  assign intake_parked = parked & skid_valid & ~window_full;
  assign window_write  = intake_run | intake_parked;
  assign skid_pop      = window_write;

  assign window_read   = ~parked & (issue_ptr != tail_ptr) & read_room;
  assign replay_take   = ~parked & replay_valid & split_free;
  assign split_load    = intake_run | replay_take;
  assign window_flush  = park;

  // Write and retire arrive late. Each pointer keeps its successor in a
  // register of its own, so that they only choose between registers and
  // their compares, and no carry runs behind them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr   <= 7'd0;
      head_after <= 7'd1;
      tail_ptr   <= 7'd0;
      tail_after <= 7'd1;
      issue_ptr  <= '0;
    end else begin
      if (retire) begin
        head_ptr   <= head_after;
        head_after <= head_ptr + 7'd2;
      end
      if (window_write) begin
        tail_ptr   <= tail_after;
        tail_after <= tail_ptr + 7'd2;
      end
      if (replay_start) begin
        issue_ptr <= head_ptr;
      end else if (window_read | intake_run) begin
        issue_ptr <= issue_ptr + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The grant of the lookup presented in cycle t is registered at the edge
  // that ends t, when the next lookup is already loaded. Behind a lost
  // lookup that one is a shadow: it is loaded with lookup_valid low, so it
  // never takes a bank. The lost lookup goes again, then the shadow.
  //
  // Every second loss of a home reloads the lost lookup as a bubble first,
  // so losses cost two and three cycles in turn. A fixed penalty keeps a
  // loser in phase with a winner whose banks repeat with that period (two
  // cycles for two banks in turn, three for three), and the two homes would
  // then meet in every cycle.

  logic    grant;
  logic    lookup_live;
  logic    lookup_port;
  lookup_t lookup_reg;
  logic    sent_live;
  logic    sent_port;
  logic    sent_shadow;
  lookup_t sent;
  logic    held_live;
  logic    held_port;
  lookup_t held;
  logic    lost;
  logic    retry;
  logic    stretch;
  logic    lost_stretch;
  logic    lookup_load;
  logic    lookup_port_next;
  logic    lookup_port_take;
  lookup_t lookup_next;
  logic    lookup_clk;
  logic    sent_clk;
  logic    held_clk;

  assign lost         = sent_port & ~grant;
  assign lost_stretch = lost & stretch;

  assign split_issue = ~parked & ~lost & ~retry & ~held_live & next_valid;

  always_comb begin
    lookup_next      = next_lookup;
    lookup_port_next = next_valid & ~next_lookup.track.empty;
    if (lost) begin
      lookup_next      = sent;
      lookup_port_next = sent_port;
    end else if (held_live) begin
      lookup_next      = held;
      lookup_port_next = held_port;
    end
  end

  assign lookup_load      = ~park & ~parked & ~retry & (lost | held_live | next_valid);
  assign lookup_port_take = ~park & ~parked & (retry | (lookup_load & ~lost_stretch & lookup_port_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant        <= 1'b0;
      lookup_live  <= 1'b0;
      lookup_port  <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_head  <= 1'b0;
      sent_live    <= 1'b0;
      sent_port    <= 1'b0;
      sent_shadow  <= 1'b0;
      held_live    <= 1'b0;
      held_port    <= 1'b0;
      retry        <= 1'b0;
      stretch      <= 1'b0;
    end else begin
      grant       <= lookup_grant;
      sent_live   <= lookup_live;
      sent_port   <= lookup_valid;
      sent_shadow <= lost;
      retry       <= ~park & ~parked & lost_stretch;
      stretch     <= stretch ^ lost;

      lookup_live <= ~park & ~parked & (retry | (lookup_load & ~lost_stretch));
      lookup_port <= lookup_port_take;
      if (retry) begin
        lookup_head <= ~park & ~parked & head_after_edge(lookup_reg.track.entry);
      end else begin
        lookup_head <= lookup_load & ~lost_stretch & head_after_edge(lookup_next.track.entry);
      end

      // lookup_grant reaches this register through one gate, within the
      // input budget, so that a shadow is withheld from its first cycle
      lookup_valid <= lookup_port_take & ~(lookup_valid & ~lookup_grant);

      if (park) begin
        held_live <= 1'b0;
        held_port <= 1'b0;
      end else if (lost) begin
        held_live <= lookup_live;
        held_port <= lookup_port;
      end else if (held_live && !retry) begin
        held_live <= 1'b0;
        held_port <= 1'b0;
      end
    end
  end

  tc_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_load),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  tc_clock_gate u_sent_gate (
    .clk       (clk),
    .enable    (lookup_live),
    .scan_en   (scan_en),
    .gated_clk (sent_clk)
  );

  tc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (lost),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // Reset so that the hub's arbiter never sees unknown fields
  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_reg <= '0;
    end else begin
      lookup_reg <= lookup_next;
    end
  end

  always_ff @(posedge sent_clk) begin
    sent <= lookup_reg;
  end

  always_ff @(posedge held_clk) begin
    held <= lookup_reg;
  end

  assign lookup_bank  = lookup_reg.track.bank;
  assign lookup_line  = lookup_reg.line;
  assign lookup_stamp = lookup_reg.track.stamp;
  assign lookup_pos   = lookup_reg.track.pos;

  // ==========================================================================
  // Lookups in flight
  // ==========================================================================

  // Stage s holds the lookup presented s cycles earlier. A granted lookup's
  // response is captured at the edge that ends stage 6, so stage 7 pairs
  // with the response register.

  localparam int DEPTH = 7;

  logic   track_live [2:DEPTH];
  track_t track_load [2:DEPTH];
  track_t track [2:DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 2; s <= DEPTH; s++) begin
        track_live[s] <= 1'b0;
      end
    end else begin
      track_live[2] <= sent_live & ~sent_shadow & (sent.track.empty | grant);
      for (int s = 3; s <= DEPTH; s++) begin
        track_live[s] <= track_live[s-1];
      end
    end
  end

  for (genvar s = 2; s <= DEPTH; s++) begin : g_track
    logic   enable;
    logic   stage_clk;
    track_t stage;

    if (s == 2) begin : g_first
      assign enable        = sent_live;
      assign track_load[s] = sent.track;
    end else begin : g_next
      assign enable        = track_live[s-1];
      assign track_load[s] = track[s-1];
    end

    tc_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= track_load[s];
    end

    assign track[s] = stage;
  end

  always_comb begin
    in_flight = lookup_live | held_live | sent_live;
    for (int s = 2; s <= DEPTH; s++) begin
      in_flight = in_flight | track_live[s];
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  track_t                answer;
  logic                  answer_head;
  logic                  answer_used;
  logic [1:0]            answer_status;
  logic [ENTRY_BITS-1:0] answer_miss;
  logic                  answer_mismatch;
  logic [TAP_LANES-1:0]  answer_lanes;

  assign answer       = track[DEPTH];
  assign answer_head  = (answer.entry == head_ptr[5:0]);
  assign answer_lanes = TAP_LANES'(answer.lanes);

  tc_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .resp_valid   (resp_valid),
    .resp_status  (resp_status),
    .resp_entry   (resp_entry),
    .resp_texel   (resp_texel),
    .expect_next  (track_live[DEPTH-1] & ~track[DEPTH-1].empty),
    .meta_valid   (track_live[DEPTH]),
    .meta_empty   (answer.empty),
    .meta_first   (answer.first),
    .meta_last    (answer.last),
    .meta_taps    (answer.taps),
    .meta_low     (answer.low),
    .meta_pos     (answer.pos),
    .meta_lanes   (answer_lanes),
    .meta_head    (answer_head),
    .used         (answer_used),
    .status       (answer_status),
    .miss_entry   (answer_miss),
    .retire       (retire),
    .park         (park),
    .mismatch     (answer_mismatch),
    .result_valid (result_valid),
    .result_texel (result_texel)
  );

  assign release_head = result_valid;

  // ==========================================================================
  // Parking and replay
  // ==========================================================================

  // The head's missing lines are tracked by bank, since the lines of one
  // quad never share a bank. A fill notice in the same cycle as the PENDING
  // response counts.

  logic [3:0]            notice_seen;
  logic [ENTRY_BITS-1:0] notice_seen_entry [4];
  logic [3:0]            waiting;
  logic [ENTRY_BITS-1:0] waiting_entry [4];
  logic                  refused;
  logic                  head_answer;
  logic                  head_restart;

  assign head_answer  = answer_used & answer_head;
  assign head_restart = head_answer & answer.first;
  assign replay_start = parked & ~in_flight & (refused | (waiting == 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_seen <= '0;
      for (int b = 0; b < 4; b++) begin
        notice_seen_entry[b] <= '0;
      end
    end else begin
      notice_seen <= notice_valid;
      for (int b = 0; b < 4; b++) begin
        notice_seen_entry[b] <= notice_entry[ENTRY_BITS*b +: ENTRY_BITS];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      refused <= 1'b0;
      parked  <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        waiting_entry[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic keep;
        logic start;

        keep  = waiting[b] & ~head_restart
              & ~(notice_seen[b] & (notice_seen_entry[b] == waiting_entry[b]));
        start = head_answer & (answer_status == STATUS_PENDING) & (answer.bank == 2'(b))
              & ~(notice_seen[b] & (notice_seen_entry[b] == answer_miss));
        waiting[b] <= keep | start;
        if (head_answer & (answer_status == STATUS_PENDING) & (answer.bank == 2'(b))) begin
          waiting_entry[b] <= answer_miss;
        end
      end

      if (head_answer) begin
        refused <= (refused & ~answer.first) | (answer_status == STATUS_NOFILL);
      end

      if (park) begin
        parked <= 1'b1;
      end else if (replay_start) begin
        parked <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Head stamp
  // ==========================================================================

  // The head's stamp is taken from any stage that holds a lookup or quad of
  // the head entry. While the head is in none of them the register keeps the
  // last value, which after a retirement can be the retired quad's stamp.
  // That is older than the true head and only makes the hub's stamp limit
  // stricter.

  localparam int SOURCES = DEPTH + 4;

  logic [SOURCES-1:0]    source_live;
  logic [5:0]            source_entry [SOURCES];
  logic [STAMP_BITS-1:0] source_stamp [SOURCES];
  logic [1:0]            head_seen;
  logic [STAMP_BITS-1:0] head_seen_stamp [2];
  logic                  window_empty;
  logic                  window_last;
  logic                  window_empty_next;

  // Occupancy after this edge, from compares of the registers chosen by
  // write and retire
  assign window_empty = (tail_ptr == head_ptr);
  assign window_last  = (tail_ptr == head_after);

  always_comb begin
    case ({window_write, retire})
      2'b10:   window_empty_next = (tail_after == head_ptr);
      2'b01:   window_empty_next = window_last;
      default: window_empty_next = window_empty;
    endcase
  end

  always_comb begin
    source_live[0]  = next_valid;
    source_entry[0] = next_lookup.track.entry;
    source_stamp[0] = next_lookup.track.stamp;
    source_live[1]  = lookup_live;
    source_entry[1] = lookup_reg.track.entry;
    source_stamp[1] = lookup_reg.track.stamp;
    source_live[2]  = held_live;
    source_entry[2] = held.track.entry;
    source_stamp[2] = held.track.stamp;
    source_live[3]  = sent_live;
    source_entry[3] = sent.track.entry;
    source_stamp[3] = sent.track.stamp;
    for (int s = 2; s <= DEPTH; s++) begin
      source_live[s+2]  = track_live[s];
      source_entry[s+2] = track[s].entry;
      source_stamp[s+2] = track[s].stamp;
    end
    source_live[DEPTH+3]  = replay_valid;
    source_entry[DEPTH+3] = replay_entry;
    source_stamp[DEPTH+3] = replay_data.stamp;

    // Every match carries the same stamp. Sources are matched with the head
    // (index 0) and with its successor (index 1), and retire picks one late.
    head_seen = '0;
    for (int h = 0; h < 2; h++) begin
      head_seen_stamp[h] = '0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      logic [1:0] match;

      match[0] = (source_entry[s] == head_ptr[5:0]);
      match[1] = (source_entry[s] == head_after[5:0]);
      for (int h = 0; h < 2; h++) begin
        if (source_live[s] && match[h]) begin
          head_seen[h]       = 1'b1;
          head_seen_stamp[h] = head_seen_stamp[h] | source_stamp[s];
        end
      end
    end
  end

  // A quad taken into an empty home is counted from the cycle after it
  // arrives, since quad_valid only reaches a register. head_valid can then
  // stay low for one cycle while the hub no longer holds that quad.
  logic                  head_kept_valid;
  logic [STAMP_BITS-1:0] head_kept_stamp;

  always_comb begin
    logic [1:0]            alone;
    logic [STAMP_BITS-1:0] kept [2];

    alone = {window_last, window_empty};
    for (int h = 0; h < 2; h++) begin
      kept[h] = head_stamp;
      if (alone[h]) begin
        if (window_write || skid_kept_valid) begin
          kept[h] = skid_kept_stamp;
        end
      end else if (head_seen[h]) begin
        kept[h] = head_seen_stamp[h];
      end
    end
    head_kept_stamp = retire ? kept[1] : kept[0];
  end

  assign head_kept_valid = ~window_empty_next | skid_kept_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_stamp <= '0;
    end else begin
      head_valid <= head_kept_valid;
      head_stamp <= head_kept_stamp;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  assign idle = (head_ptr == tail_ptr) & ~skid_valid & ~in_flight & ~next_valid
              & ~window_busy & ~parked;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A loss is never seen while a shadow is held or a retry waits, a shadow
  // is never granted, every expected response arrives, and the window SRAM
  // sees one access per cycle.
  assert property (@(posedge clk) disable iff (!rst_n) !(lost && (held_live || retry)));
  assert property (@(posedge clk) disable iff (!rst_n) !(sent_shadow && grant));
  assert property (@(posedge clk) disable iff (!rst_n) !answer_mismatch);
  assert property (@(posedge clk) disable iff (!rst_n) !(window_read && window_write));

endmodule
