// ============================================================================
// tc_lane_select.sv : texel positions of a line onto response lanes
// ============================================================================

module tc_lane_select
  import tc_pkg::*;
(
  input  logic [255:0]         line_texels,
  input  logic [POS_BITS-1:0]  positions,
  output logic [LANE_BITS-1:0] lanes
);

  generate
    if (TAP_LANES == 16) begin : g_whole_line
      // Lane k is position k, and the position field is tied to zero
      assign lanes = line_texels;
    end else begin : g_positions
      for (genvar lane = 0; lane < TAP_LANES; lane++) begin : g_lane
        assign lanes[16*lane +: 16] = line_texels[16*positions[4*lane +: 4] +: 16];
      end
    end
  endgenerate

endmodule
