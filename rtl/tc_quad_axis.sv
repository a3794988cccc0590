// ============================================================================
// tc_quad_axis.sv : tile window of a quad along one axis
// ============================================================================

module tc_quad_axis
  import tc_pkg::*;
(
  input  logic [47:0] coord,
  output logic [3:0]  pick,
  output axis_t [3:0] window
);

  // Sign of a - b modulo 4096. The borrow into bit 11 is a compare of the
  // low 11 bits, written as a tree because a subtractor is mapped as a
  // ripple chain, too slow for this path.
  function automatic logic difference_sign(input logic [11:0] a, input logic [11:0] b);
    logic [15:0] less;
    logic [15:0] equal;

    less  = '0;
    equal = '1;
    for (int k = 0; k < 11; k++) begin
      less[k]  = ~a[k] & b[k];
      equal[k] = ~(a[k] ^ b[k]);
    end

    for (int span = 1; span < 16; span = 2 * span) begin
      for (int k = 0; k < 16; k += 2 * span) begin
        less[k]  = less[k+span] | (equal[k+span] & less[k]);
        equal[k] = equal[k+span] & equal[k];
      end
    end

    return a[11] ^ b[11] ^ less[0];
  endfunction

  // a equals b plus one, modulo 1024. With x = a ^ b, the bits that differ
  // must be a run from bit 0 up, over which b holds ones below its top.
  // Each term looks at two neighbouring bits only, so no carry ripples.
  function automatic logic one_after(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] x;
    logic       match;

    x     = a ^ b;
    match = x[0];
    for (int k = 0; k < 9; k++) begin
      match = match & ~(x[k+1] ^ (x[k] & b[k]));
    end
    return match;
  endfunction

  logic [11:0] pixel [4];
  logic [9:0]  tile [4];
  logic [3:0]  negative;
  logic [3:0]  below [4];
  logic [3:0]  same_tile [4];
  logic [3:0]  one_above [4];
  logic [3:0]  one_below [4];

  // Pixel coordinates and their tiles
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pixel[i] = coord[12*i +: 12];
      tile[i]  = pixel[i][11:2];
    end
  end

  // Order of the offsets d_i = pixel i - pixel 0, as signed 12-bit values.
  // d_a - d_b equals pixel a - pixel b modulo 4096 when d_a and d_b have the
  // same sign, and otherwise the negative one is smaller. Only a > b is
  // needed.
  always_comb begin
    negative[0] = 1'b0;
    for (int a = 1; a < 4; a++) begin
      negative[a] = difference_sign(pixel[a], pixel[0]);
    end

    for (int a = 0; a < 4; a++) begin
      below[a] = '0;
      for (int b = 0; b < a; b++) begin
        if (negative[a] == negative[b]) begin
          below[a][b] = difference_sign(pixel[a], pixel[b]);
        end else begin
          below[a][b] = negative[a];
        end
      end
    end
  end

  // Smallest offset, lowest pixel on a tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick[i] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k < i) begin
          pick[i] = pick[i] & below[i][k];
        end else if (k > i) begin
          pick[i] = pick[i] & ~below[k][i];
        end
      end
    end
  end

  // Tile of each pixel against every choice of the first tile, formed
  // beside the order so that the pick only selects
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int m = 0; m < 4; m++) begin
        same_tile[i][m] = (tile[i] == tile[m]);
        one_above[i][m] = one_after(tile[i], tile[m]);
        one_below[i][m] = one_after(tile[m], tile[i]);
      end
    end
  end

  // Window for each choice of the first pixel, with each pixel's tile
  // offset in the OFFSET codes of the package
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      window[m].tile = tile[m];
      for (int i = 0; i < 4; i++) begin
        window[m].offset[2*i]   = one_above[i][m] | one_below[i][m];
        window[m].offset[2*i+1] = ~(same_tile[i][m] | one_above[i][m]);
      end
    end
  end

endmodule
