// ============================================================================
// tc_splitter.sv : lines and taps of a quad, one lookup per cycle
// ============================================================================

module tc_splitter
  import tc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Quad source, in tile form
  input  logic                  load,
  input  logic [9:0]            column_tile,
  input  logic [9:0]            row_tile,
  input  logic [7:0]            column_first,
  input  logic [7:0]            column_second,
  input  logic [7:0]            row_first,
  input  logic [7:0]            row_second,
  input  logic [15:0]           low,
  input  logic [2:0]            slot,
  input  logic [STAMP_BITS-1:0] stamp,
  input  logic [5:0]            entry,
  input  logic                  clear,
  output logic                  free,

  // Next lookup of the held quad
  output logic                  next_valid,
  output logic                  next_empty,
  output logic                  next_first,
  output logic                  next_last,
  output logic [1:0]            next_bank,
  output logic [LINE_BITS-1:0]  next_line,
  output logic [POS_BITS-1:0]   next_pos,
  output logic [TAP_LANES-1:0]  next_lanes,
  output logic [15:0]           next_taps,
  output logic [15:0]           next_low,
  output logic [5:0]            next_entry,
  output logic [STAMP_BITS-1:0] next_stamp,
  input  logic                  issue,

  output logic                  rule
);

  // ==========================================================================
  // Held quad
  // ==========================================================================

  logic                  held_valid;
  logic                  held_new;
  logic                  started;
  logic                  held_clk;
  logic [5:0]            held_entry;
  logic [STAMP_BITS-1:0] held_stamp;
  logic [2:0]            held_slot;
  logic [9:0]            held_column;
  logic [9:0]            held_row;
  logic [7:0]            held_column_in [2];
  logic [7:0]            held_row_in [2];
  logic [15:0]           held_low;
  logic [15:0]           line_taps [4];
  logic [3:0]            held_lines;
  logic                  outside;
  logic [3:0]            tap_position [16];
  logic                  next_done;
  logic                  done_soon;

  assign free = ~held_valid | (issue & done_soon);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_new   <= 1'b0;
      started    <= 1'b0;
    end else begin
      held_new <= load & ~clear;
      if (clear) begin
        held_valid <= 1'b0;
        started    <= 1'b0;
      end else if (load) begin
        held_valid <= 1'b1;
        started    <= 1'b0;
      end else if (issue) begin
        held_valid <= ~next_last;
        started    <= 1'b1;
      end
    end
  end

  // Taps of each line, line a + 2b at column a and row b of the window. The
  // held registers keep tap columns and rows rather than taps, which leaves
  // the AND out of the load path.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      int pixel;
      int column;
      int row;

      pixel  = k / 4;
      column = 2 * pixel + (k % 2);
      row    = 2 * pixel + ((k / 2) % 2);
      for (int l = 0; l < 4; l++) begin
        line_taps[l][k] = held_column_in[l % 2][column] & held_row_in[l / 2][row];
      end
    end
  end

  // Lines with taps, tap positions and the rule, from the held quad
  always_comb begin
    logic [15:0] covered;

    covered = '0;
    for (int l = 0; l < 4; l++) begin
      held_lines[l] = |line_taps[l];
      covered       = covered | line_taps[l];
    end

    for (int k = 0; k < 16; k++) begin
      logic [1:0] column;
      logic [1:0] row;

      column          = held_low[4*(k/4) +: 2] + 2'(k % 2);
      row             = held_low[4*(k/4) + 2 +: 2] + 2'((k / 2) % 2);
      tap_position[k] = {row, column};
    end

    outside = ~&covered;
  end

  // Rule pulse, repeated when a quad is replayed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule <= 1'b0;
    end else begin
      rule <= held_new & outside;
    end
  end

  tc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_entry        <= entry;
    held_stamp        <= stamp;
    held_slot         <= slot;
    held_column       <= column_tile;
    held_row          <= row_tile;
    held_column_in[0] <= column_first;
    held_column_in[1] <= column_second;
    held_row_in[0]    <= row_first;
    held_row_in[1]    <= row_second;
    held_low          <= low;
  end

  // ==========================================================================
  // Line choice
  // ==========================================================================

  logic [1:0]  line_index;
  logic [19:0] morton;
  logic [9:0]  line_column;
  logic [9:0]  line_row;

  // The second tile of the window is the first plus one, modulo 1024
  always_comb begin
    line_column = held_column + 10'(line_index[0]);
    line_row    = held_row + 10'(line_index[1]);
    for (int b = 0; b < 10; b++) begin
      morton[2*b]   = line_column[b];
      morton[2*b+1] = line_row[b];
    end
  end

  assign next_valid = held_valid;
  assign next_first = ~started;
  assign next_bank  = morton[1:0];
  assign next_line  = {held_slot, morton[19:2]};
  assign next_taps  = line_taps[line_index];
  assign next_low   = held_low;
  assign next_entry = held_entry;
  assign next_stamp = held_stamp;
  assign next_last  = next_done;

  if (TAP_LANES == 16) begin : g_whole_lines

    // One lookup per line with taps
    logic [3:0] issued;
    logic [3:0] lines_left;
    logic [3:0] line_bit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued <= 4'd0;
      end else if (load) begin
        issued <= 4'd0;
      end else if (issue) begin
        issued <= issued | line_bit;
      end
    end

    assign lines_left = held_lines & ~issued;

    always_comb begin
      line_index = 2'd0;
      for (int l = 3; l >= 0; l--) begin
        if (lines_left[l]) begin
          line_index = l[1:0];
        end
      end
    end

    assign line_bit   = lines_left & ~(lines_left - 4'd1);
    assign next_empty = (lines_left == 4'd0);
    assign next_done  = ((lines_left & ~line_bit) == 4'd0);
    assign done_soon  = next_done;
    assign next_pos   = '0;
    assign next_lanes = '1;

  end else begin : g_lane_groups

    // Lookups of up to TAP_LANES distinct positions of one line
    localparam int RANK_BITS = 5;

    logic [15:0]          wanted [4];
    logic [15:0]          done [4];
    logic [15:0]          current;
    logic [15:0]          taken;
    logic [RANK_BITS-1:0] rank [16];
    logic [3:0]           line_used;
    logic                 others;

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        wanted[l] = '0;
        for (int k = 0; k < 16; k++) begin
          wanted[l][tap_position[k]] = wanted[l][tap_position[k]] | line_taps[l][k];
        end
        wanted[l] = wanted[l] & ~done[l];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int l = 0; l < 4; l++) begin
          done[l] <= '0;
        end
      end else if (load) begin
        for (int l = 0; l < 4; l++) begin
          done[l] <= '0;
        end
      end else if (issue) begin
        done[line_index] <= done[line_index] | taken;
      end
    end

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        line_used[l] = |wanted[l];
      end
      line_index = 2'd0;
      for (int l = 3; l >= 0; l--) begin
        if (line_used[l]) begin
          line_index = l[1:0];
        end
      end
      current = wanted[line_index];
    end

    // Rank of each wanted position within the line
    always_comb begin
      rank[0] = '0;
      for (int q = 1; q < 16; q++) begin
        rank[q] = rank[q-1] + {{(RANK_BITS-1){1'b0}}, current[q-1]};
      end
    end

    always_comb begin
      next_pos   = '0;
      next_lanes = '0;
      for (int q = 0; q < 16; q++) begin
        taken[q] = current[q] & (rank[q] < RANK_BITS'(TAP_LANES));
        for (int j = 0; j < TAP_LANES; j++) begin
          if (current[q] && (rank[q] == RANK_BITS'(j))) begin
            next_pos[4*j +: 4] = next_pos[4*j +: 4] | q[3:0];
            next_lanes[j]      = 1'b1;
          end
        end
      end
      others = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (l != int'(line_index)) begin
          others = others | line_used[l];
        end
      end
    end

    assign next_empty = (line_used == 4'd0);
    assign next_done  = ~others & ((current & ~taken) == 16'd0);

    // The exact last flag is too deep for the load path, so the splitter
    // frees itself early only when the coming lookup is known to be the last.
    // Otherwise it frees one cycle after the last lookup.
    logic [RANK_BITS-1:0] total;
    logic [3:0]           line_small;
    logic [3:0]           lines_after;
    logic                 last_ahead;

    logic                 single_after;
    logic                 single_load;

    always_comb begin
      logic [RANK_BITS-1:0] count;
      logic [2:0]           lines;

      total = rank[15] + {{(RANK_BITS-1){1'b0}}, current[15]};
      lines = '0;
      for (int l = 0; l < 4; l++) begin
        count = '0;
        for (int q = 0; q < 16; q++) begin
          count = count + {{(RANK_BITS-1){1'b0}}, wanted[l][q]};
        end
        line_small[l]  = (count <= RANK_BITS'(TAP_LANES));
        lines_after[l] = line_used[l] & (l != int'(line_index));
        lines          = lines + {2'b00, lines_after[l]};
      end
      single_after = (lines == 3'd1);
    end

    // A quad whose taps all lie in one tile, at no more positions than
    // there are lanes, takes one lookup. It is found from the loaded quad,
    // so that the first lookup of such a quad also frees the splitter. All
    // taps lie in the first tile of the window exactly when every tap
    // column and row is in it.
    always_comb begin
      logic [15:0]          positions;
      logic [RANK_BITS-1:0] count;
      logic                 one_tile;

      positions = '0;
      one_tile  = &column_first & &row_first;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          logic [1:0] column;
          logic [1:0] row;

          column = low[4*i +: 2] + 2'(j % 2);
          row    = low[4*i + 2 +: 2] + 2'(j / 2);
          positions[{row, column}] = 1'b1;
        end
      end

      count = '0;
      for (int q = 0; q < 16; q++) begin
        count = count + {{(RANK_BITS-1){1'b0}}, positions[q]};
      end
      single_load = one_tile & (count <= RANK_BITS'(TAP_LANES));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_ahead <= 1'b0;
      end else if (clear) begin
        last_ahead <= 1'b0;
      end else if (load) begin
        last_ahead <= single_load;
      end else if (issue) begin
        if (total > RANK_BITS'(TAP_LANES)) begin
          last_ahead <= ~others & (total <= RANK_BITS'(2 * TAP_LANES));
        end else begin
          last_ahead <= single_after & |(lines_after & line_small);
        end
      end
    end

    assign done_soon = last_ahead;

    // An early free is only ever taken on the last lookup
    assert property (@(posedge clk) disable iff (!rst_n) !(issue && last_ahead && !next_done));

  end

endmodule
