// ============================================================================
// tc_tb_pkg.sv : bench types, addressing and L2 contents
// ============================================================================

package tc_tb_pkg;

  import tc_pkg::TAP_LANES;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  // One offered quad; limit is the latency bound in cycles, 0 for none
  typedef struct packed {
    logic [47:0] u;
    logic [47:0] v;
    logic [2:0]  slot;
    logic [7:0]  limit;
  } quad_t;

  // Values that decide every texel: committed BASE and the L2 contents
  typedef struct packed {
    logic [7:0][31:0] base;
    logic [31:0]      gen;
    logic [31:0]      err_seed;
    logic [31:0]      err_permille;
  } epoch_t;

  // One tap: inside the 2x2 window or not, which window tile, position in the tile
  typedef struct packed {
    logic       in_window;
    logic [1:0] corner;
    logic [3:0] pos;
  } tap_t;

  typedef struct packed {
    logic [9:0]        tx0;
    logic [9:0]        ty0;
    tap_t [15:0]       taps;
    logic [3:0][15:0]  masks;
    logic              rule;
  } split_t;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h4D54_4301;

  // Register offsets
  localparam logic [7:0] REG_CONTROL    = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_ERROR_ADDR = 8'h08;
  localparam logic [7:0] REG_ID         = 8'h0C;
  localparam logic [7:0] REG_BASE0      = 8'h20;

  // --------------------------------------------------------------------------
  // Run state shared by the bench modules
  // --------------------------------------------------------------------------

  int      error_count = '0;
  longint  cycle       = '0;
  realtime drive_delay = 1.0;

  bit      finished = '0;

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that both simulators draw the same sequence
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed) * 32'h85EB_CA6B, 32'(seed)};
    if (random_state == 0)
      random_state = 64'h1;
    repeat (8)
      void'(random32());
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Hashes and L2 contents
  // --------------------------------------------------------------------------

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // 16-bit value at an even byte address of the L2
  function automatic logic [15:0] l2_half(logic [31:0] address, logic [31:0] gen);
    logic [31:0] h;
    h = mix32({address[31:1], 1'b0} ^ mix32(gen ^ 32'h5BD1_E995));
    return h[15:0];
  endfunction

  // Response of one beat of the line read at a 32-byte aligned address
  function automatic logic [1:0] l2_resp(logic [31:0] line, logic [31:0] seed,
                                         logic [31:0] permille, bit beat);
    logic [31:0] h;
    h = mix32(line ^ mix32(seed ^ 32'h27D4_EB2F));
    if (permille == 0 || (h % 1000) >= permille)
      return RESP_OKAY;
    case (h[21:20])
      2'd0:    return beat ? RESP_OKAY : RESP_SLVERR;
      2'd1:    return beat ? RESP_SLVERR : RESP_OKAY;
      2'd2:    return beat ? RESP_OKAY : RESP_DECERR;
      default: return RESP_DECERR;
    endcase
  endfunction

  function automatic bit l2_line_error(logic [31:0] line, logic [31:0] seed, logic [31:0] permille);
    return l2_resp(line, seed, permille, 1'b0) != RESP_OKAY ||
           l2_resp(line, seed, permille, 1'b1) != RESP_OKAY;
  endfunction

  // Data of one beat: halfword h at byte 16 beat + 2 h of the line
  function automatic logic [127:0] l2_beat(logic [31:0] line, bit beat, logic [31:0] gen);
    logic [127:0] data;
    for (int h = 0; h < 8; h++)
      data[16*h +: 16] = l2_half(line + 32'(16 * int'(beat) + 2 * h), gen);
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Addressing
  // --------------------------------------------------------------------------

  function automatic logic [19:0] morton(logic [9:0] tx, logic [9:0] ty);
    logic [19:0] m;
    for (int k = 0; k < 10; k++) begin
      m[2*k]     = tx[k];
      m[2*k + 1] = ty[k];
    end
    return m;
  endfunction

  function automatic logic [9:0] morton_x(logic [19:0] m);
    logic [9:0] tx;
    for (int k = 0; k < 10; k++)
      tx[k] = m[2*k];
    return tx;
  endfunction

  function automatic logic [9:0] morton_y(logic [19:0] m);
    logic [9:0] ty;
    for (int k = 0; k < 10; k++)
      ty[k] = m[2*k + 1];
    return ty;
  endfunction

  function automatic logic [31:0] line_address(logic [31:0] base, logic [9:0] tx, logic [9:0] ty);
    return base + {7'd0, morton(tx, ty), 5'd0};
  endfunction

  function automatic logic [1:0] tile_bank(logic [9:0] tx, logic [9:0] ty);
    return {ty[0], tx[0]};
  endfunction

  // Smallest coordinate of the four pixels, taken relative to pixel 0
  function automatic logic [11:0] axis_min(logic [47:0] c);
    logic signed [11:0] d;
    logic signed [11:0] lowest;
    lowest = 0;
    for (int i = 1; i < 4; i++) begin
      d = $signed(c[12*i +: 12] - c[11:0]);
      if (d < lowest)
        lowest = d;
    end
    return c[11:0] + lowest;
  endfunction

  // Window, taps and lines of a quad
  function automatic split_t split_quad(logic [47:0] u, logic [47:0] v);
    split_t     s;
    logic [11:0] x;
    logic [11:0] y;
    logic [9:0]  dx;
    logic [9:0]  dy;
    tap_t        t;
    s = '0;
    s.tx0 = axis_min(u) >> 2;
    s.ty0 = axis_min(v) >> 2;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        x = u[12*i +: 12] + 12'(j & 1);
        y = v[12*i +: 12] + 12'(j >> 1);
        dx = x[11:2] - s.tx0;
        dy = y[11:2] - s.ty0;
        t.in_window = (dx <= 1) && (dy <= 1);
        t.corner = {dy[0], dx[0]};
        t.pos    = {y[1:0], x[1:0]};
        s.taps[4*i + j] = t;
        if (t.in_window)
          s.masks[t.corner][t.pos] = 1'b1;
        else
          s.rule = 1'b1;
      end
    end
    return s;
  endfunction

  // All taps within 5x5 texels: pixels spread by at most 3 on each axis
  function automatic bit axis_wellformed(logic [47:0] c);
    logic signed [11:0] d;
    logic signed [11:0] lowest;
    logic signed [11:0] highest;
    lowest  = 0;
    highest = 0;
    for (int i = 1; i < 4; i++) begin
      d = $signed(c[12*i +: 12] - c[11:0]);
      if (d < lowest)
        lowest = d;
      if (d > highest)
        highest = d;
    end
    return 13'(highest) - 13'(lowest) <= 13'd3;
  endfunction

  function automatic bit quad_wellformed(logic [47:0] u, logic [47:0] v);
    return axis_wellformed(u) && axis_wellformed(v);
  endfunction

  function automatic logic [9:0] corner_tx(split_t s, int corner);
    return s.tx0 + 10'(corner & 1);
  endfunction

  function automatic logic [9:0] corner_ty(split_t s, int corner);
    return s.ty0 + 10'(corner >> 1);
  endfunction

  // Lookups a quad takes: one per TAP_LANES positions of each line
  function automatic int quad_lookups(logic [47:0] u, logic [47:0] v);
    split_t s;
    int     lookups;
    s = split_quad(u, v);
    lookups = 0;
    for (int c = 0; c < 4; c++)
      lookups += ($countones(s.masks[c]) + TAP_LANES - 1) / TAP_LANES;
    return lookups;
  endfunction

  function automatic int quad_lines(logic [47:0] u, logic [47:0] v);
    split_t s;
    int     lines;
    s = split_quad(u, v);
    lines = 0;
    for (int c = 0; c < 4; c++)
      lines += (s.masks[c] != 0) ? 1 : 0;
    return lines;
  endfunction

  // Texels that a quad returns under one epoch
  function automatic logic [255:0] expect_texels(logic [47:0] u, logic [47:0] v, logic [2:0] slot,
                                                 epoch_t e);
    split_t       s;
    logic [255:0] texels;
    logic [31:0]  line;
    tap_t         t;
    s = split_quad(u, v);
    texels = '0;
    for (int k = 0; k < 16; k++) begin
      t = s.taps[k];
      if (t.in_window) begin
        line = line_address(e.base[slot], corner_tx(s, int'(t.corner)), corner_ty(s, int'(t.corner)));
        if (!l2_line_error(line, e.err_seed, e.err_permille))
          texels[16*k +: 16] = l2_half(line + 32'(2 * int'(t.pos)), e.gen);
      end
    end
    return texels;
  endfunction

  // --------------------------------------------------------------------------
  // Quad generators
  // --------------------------------------------------------------------------

  // Pixel coordinates on one axis whose taps cover exactly tiles tile and,
  // when two tiles are asked for, tile + 1
  function automatic logic [47:0] axis_coords(logic [9:0] tile, int tiles);
    int          start;
    int          spread;
    int          low_pixel;
    int          high_pixel;
    logic [47:0] c;
    if (tiles == 1) begin
      start  = random_range(0, 2);
      spread = random_range(0, 2 - start);
    end else begin
      start  = random_range(0, 3);
      spread = random_range((start < 3) ? 3 - start : 0, 3);
    end
    low_pixel  = random_range(0, 3);
    high_pixel = random_range(0, 3);
    if (high_pixel == low_pixel && spread != 0)
      high_pixel = (low_pixel + 1) % 4;
    for (int i = 0; i < 4; i++) begin
      int offset;
      if (i == low_pixel)
        offset = 0;
      else if (i == high_pixel)
        offset = spread;
      else
        offset = random_range(0, spread);
      c[12*i +: 12] = 12'({tile, 2'b00} + 12'(start + offset));
    end
    return c;
  endfunction

  // Well-formed quad covering x_tiles by y_tiles tiles from (tx, ty)
  function automatic quad_t make_quad(logic [2:0] slot, logic [9:0] tx, logic [9:0] ty,
                                      int x_tiles, int y_tiles);
    quad_t q;
    q.u     = axis_coords(tx, x_tiles);
    q.v     = axis_coords(ty, y_tiles);
    q.slot  = slot;
    q.limit = 0;
    return q;
  endfunction

  // Well-formed quad of three lines: the window's corner (1,1) has no tap
  function automatic quad_t make_quad3(logic [2:0] slot, logic [9:0] tx, logic [9:0] ty);
    quad_t      q;
    logic [11:0] x0;
    logic [11:0] y0;
    x0 = {tx, 2'b00};
    y0 = {ty, 2'b00};
    for (int i = 0; i < 4; i++) begin
      if (i[0]) begin
        q.u[12*i +: 12] = x0 + 12'd3;
        q.v[12*i +: 12] = y0 + 12'(random_range(0, 2));
      end else begin
        q.u[12*i +: 12] = x0 + 12'(random_range(0, 2));
        q.v[12*i +: 12] = y0 + 12'd3;
      end
    end
    q.u[11:0] = x0;
    q.u[35:24] = x0 + 12'd1;
    q.v[23:12] = y0 + 12'd0;
    q.v[47:36] = y0 + 12'd1;
    q.slot  = slot;
    q.limit = 0;
    return q;
  endfunction

  // Any coordinates, usually breaking the 5x5 rule
  function automatic quad_t make_wild_quad(logic [2:0] slot);
    quad_t       q;
    logic [11:0] u0;
    logic [11:0] v0;
    int          reach;
    u0 = 12'(random32());
    v0 = 12'(random32());
    reach = chance(50) ? 8 : 2048;
    for (int i = 0; i < 4; i++) begin
      q.u[12*i +: 12] = u0 + 12'(random_range(-reach, reach - 1));
      q.v[12*i +: 12] = v0 + 12'(random_range(-reach, reach - 1));
    end
    q.slot  = slot;
    q.limit = 0;
    return q;
  endfunction

  // One axis of a quad whose pixels spread over nearly the whole 4096
  // range: offsets from low cluster near 0, near 2048 and just below 4096,
  // so that the smallest offset taken relative to pixel 0 sits next to a
  // pixel that lies a tile or two below it through the wrap
  function automatic logic [47:0] axis_far(logic [11:0] low);
    logic [11:0] offset [4];
    logic [47:0] c;
    int          far_pixel;
    far_pixel = random_range(0, 3);
    for (int i = 0; i < 4; i++) begin
      case (random_range(0, 3))
        0:       offset[i] = 12'(random_range(0, 15));
        1:       offset[i] = 12'(random_range(2036, 2060));
        default: offset[i] = 12'(4096 - random_range(1, 12));
      endcase
    end
    offset[far_pixel] = 12'(4096 - random_range(1, 12));
    offset[(far_pixel + random_range(1, 3)) % 4] = 12'd0;
    for (int i = 0; i < 4; i++)
      c[12*i +: 12] = low + offset[i];
    return c;
  endfunction

  // Quad with one or both axes spread over nearly the whole range, on a few
  // tiles so that its lines are used again
  function automatic quad_t make_far_quad(logic [2:0] slot);
    quad_t       q;
    logic [11:0] low_u;
    logic [11:0] low_v;
    low_u = {10'(random_range(0, 7) * 147 - 2), 2'(random32())};
    low_v = {10'(random_range(0, 7) * 131 - 1), 2'(random32())};
    q.u = axis_far(low_u);
    q.v = axis_far(low_v);
    if (chance(30))
      q.u = axis_coords(low_u[11:2], random_range(1, 2));
    else if (chance(30))
      q.v = axis_coords(low_v[11:2], random_range(1, 2));
    q.slot  = slot;
    q.limit = 0;
    return q;
  endfunction

  // One axis whose far pixel lies 2^step tiles from a neighbour of the first
  // tile (first + 1 + 2^step, or first - 1 + 2^step when below is set), so
  // that one bit of the plus-one tile compare decides its taps. align picks
  // the tile whose low step + 1 bits are all ones (1 the first, 2 the far
  // one), which makes the compare's carry run up to that bit.
  function automatic logic [47:0] axis_step(int step, bit below, int first_pixel, int far_pixel,
                                            int align, bit far_carry);
    int          first_tile;
    int          far_tile;
    int          first;
    int          far;
    int          span;
    int          coord [4];
    logic [47:0] c;
    int          ones;
    ones       = (1 << (step + 1)) - 1;
    first_tile = random_range(0, 1023);
    if (align == 1)
      first_tile = first_tile | ones;
    far_tile = first_tile + (below ? -1 : 1) + (1 << step);
    if (align == 2) begin
      far_tile   = far_tile | ones;
      first_tile = far_tile - (below ? -1 : 1) - (1 << step);
    end
    first = 4 * first_tile + random_range(0, 3);
    far   = 4 * far_tile + (far_carry ? 3 : random_range(0, 3));
    if (far < first)
      far += 4096;
    span = far - first;
    for (int i = 0; i < 4; i++) begin
      if (i == first_pixel)
        coord[i] = first;
      else if (i == far_pixel)
        coord[i] = far;
      else if (i == 0)
        coord[i] = first + random_range((span > 2047) ? span - 2047 : 1, (span > 2048) ? 2048 : span);
      else
        coord[i] = first + random_range(1, (span < 7) ? span : 7);
    end
    for (int i = 0; i < 4; i++)
      c[12*i +: 12] = 12'(coord[i]);
    return c;
  endfunction

  // Quad with one such axis and a well-formed other axis
  function automatic quad_t make_step_quad(logic [2:0] slot, bit rows, int step, bit below,
                                           int first_pixel, int far_pixel, int align,
                                           bit far_carry);
    quad_t q;
    q.u = axis_coords(10'(random32()), random_range(1, 2));
    q.v = axis_coords(10'(random32()), random_range(1, 2));
    if (rows)
      q.v = axis_step(step, below, first_pixel, far_pixel, align, far_carry);
    else
      q.u = axis_step(step, below, first_pixel, far_pixel, align, far_carry);
    q.slot  = slot;
    q.limit = 0;
    return q;
  endfunction

endpackage
