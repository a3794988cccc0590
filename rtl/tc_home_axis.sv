// ============================================================================
// tc_home_axis.sv : tile window of a quad along one axis
// ============================================================================

module tc_home_axis (
  input  logic [47:0] coord,
  output logic [9:0]  tile_first,
  output logic [7:0]  in_first,
  output logic [7:0]  in_second
);

  // Tap coordinate 2i+o is pixel i's coordinate plus o (o = 0 or 1)

  logic [11:0] pixel [4];
  logic [9:0]  tile [4];
  logic [9:0]  tile_next [4];
  logic [3:0]  below [4];
  logic [3:0]  pick;
  logic [3:0]  same_tile [4];
  logic [3:0]  one_above [4];
  logic [3:0]  one_below [4];

  // Pixel coordinates and their tiles
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pixel[i]     = coord[12*i +: 12];
      tile[i]      = pixel[i][11:2];
      tile_next[i] = pixel[i][11:2] + 10'd1;
    end
  end

  // Order of the offsets d_i = pixel i - pixel 0, as signed 12-bit values.
  // d_a - d_b equals pixel a - pixel b modulo 4096 when d_a and d_b have the
  // same sign, and otherwise the negative one is smaller, so every compare
  // takes one subtraction.
  always_comb begin
    logic [11:0] offset [4];
    logic [11:0] difference;
    logic        same;

    for (int i = 0; i < 4; i++) begin
      offset[i] = pixel[i] - pixel[0];
    end

    for (int a = 0; a < 4; a++) begin
      below[a][a] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (b != a) begin
          difference  = pixel[a] - pixel[b];
          same        = (offset[a][11] == offset[b][11]);
          below[a][b] = same ? difference[11] : offset[a][11];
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

  // Tile compares, formed beside the minimum search
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int m = 0; m < 4; m++) begin
        same_tile[i][m] = (tile[i] == tile[m]);
        one_above[i][m] = (tile[i] == tile_next[m]);
        one_below[i][m] = (tile_next[i] == tile[m]);
      end
    end
  end

  // Window tiles and tap membership
  always_comb begin
    tile_first = '0;
    for (int m = 0; m < 4; m++) begin
      tile_first = tile_first | ({10{pick[m]}} & tile[m]);
    end

    for (int i = 0; i < 4; i++) begin
      logic carry;
      logic plain_first;
      logic plain_second;
      logic carried_first;

      // Plus one crosses into the next tile when the pixel ends its tile
      plain_first   = |(pick & same_tile[i]);
      plain_second  = |(pick & one_above[i]);
      carried_first = |(pick & one_below[i]);
      carry         = (pixel[i][1:0] == 2'b11);

      in_first[2*i]    = plain_first;
      in_second[2*i]   = plain_second;
      in_first[2*i+1]  = carry ? carried_first : plain_first;
      in_second[2*i+1] = carry ? plain_first : plain_second;
    end
  end

endmodule
