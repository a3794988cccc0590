// ============================================================================
// tc_merge.sv : texel placement and in-order retirement
// ============================================================================

module tc_merge
  import tc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Response port
  input  logic                  resp_valid,
  input  logic [1:0]            resp_status,
  input  logic [ENTRY_BITS-1:0] resp_entry,
  input  logic [LANE_BITS-1:0]  resp_texel,

  // A response is due at this edge
  input  logic                  expect_next,

  // Lookup that the captured response answers
  input  logic                  meta_valid,
  input  logic                  meta_empty,
  input  logic                  meta_first,
  input  logic                  meta_last,
  input  logic [15:0]           meta_taps,
  input  logic [15:0]           meta_low,
  input  logic [POS_BITS-1:0]   meta_pos,
  input  logic [TAP_LANES-1:0]  meta_lanes,
  input  logic                  meta_head,

  // Outcome
  output logic                  used,
  output logic [1:0]            status,
  output logic [ENTRY_BITS-1:0] miss_entry,
  output logic                  retire,
  output logic                  park,
  output logic                  mismatch,

  output logic                  result_valid,
  output logic [255:0]          result_texel
);

  // ==========================================================================
  // Response register
  // ==========================================================================

  logic                 captured_valid;
  logic [1:0]           captured_status;
  logic [LANE_BITS-1:0] captured_texel;
  logic                 texel_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid  <= 1'b0;
      captured_status <= STATUS_HIT;
      miss_entry      <= '0;
    end else begin
      captured_valid  <= resp_valid;
      captured_status <= resp_status;
      miss_entry      <= resp_entry;
    end
  end

  tc_clock_gate u_texel_gate (
    .clk       (clk),
    .enable    (expect_next),
    .scan_en   (scan_en),
    .gated_clk (texel_clk)
  );

  always_ff @(posedge texel_clk) begin
    captured_texel <= resp_texel;
  end

  // ==========================================================================
  // Outcome
  // ==========================================================================

  logic all_hit;
  logic all_hit_next;

  assign used         = meta_valid;
  assign status       = meta_empty ? STATUS_HIT : captured_status;
  assign all_hit_next = (meta_first | all_hit) & (status == STATUS_HIT);
  assign retire       = used & meta_last & meta_head & all_hit_next;
  assign park         = used & meta_last & meta_head & ~all_hit_next;
  assign mismatch     = (meta_valid & ~meta_empty) != captured_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_hit      <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (used) begin
        all_hit <= all_hit_next;
      end
      result_valid <= retire;
    end
  end

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  logic [15:0] tap_texel [16];
  logic [15:0] tap_write;

  if (TAP_LANES == 16) begin : g_whole_line

    // Lane q holds position q
    always_comb begin
      for (int k = 0; k < 16; k++) begin
        logic [1:0] column;
        logic [1:0] row;
        logic [3:0] position;

        column       = meta_low[4*(k/4) +: 2] + 2'(k % 2);
        row          = meta_low[4*(k/4) + 2 +: 2] + 2'((k / 2) % 2);
        position     = {row, column};
        tap_texel[k] = captured_texel[16*position +: 16];
        tap_write[k] = meta_taps[k];
      end
    end

  end else begin : g_lane_match

    // Lane j holds position pos[j]
    always_comb begin
      for (int k = 0; k < 16; k++) begin
        logic [1:0] column;
        logic [1:0] row;
        logic [3:0] position;

        column       = meta_low[4*(k/4) +: 2] + 2'(k % 2);
        row          = meta_low[4*(k/4) + 2 +: 2] + 2'((k / 2) % 2);
        position     = {row, column};
        tap_texel[k] = '0;
        tap_write[k] = 1'b0;
        for (int j = 0; j < TAP_LANES; j++) begin
          if (meta_lanes[j] && (meta_pos[4*j +: 4] == position)) begin
            tap_texel[k] = tap_texel[k] | captured_texel[16*j +: 16];
            tap_write[k] = meta_taps[k];
          end
        end
      end
    end

  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // The result register also collects the quad across its lookups, so its
  // contents are only defined in the cycle in which result_valid is high.
  logic result_clk;

  tc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (used),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (tap_write[k]) begin
        result_texel[16*k +: 16] <= tap_texel[k];
      end else if (meta_first) begin
        result_texel[16*k +: 16] <= 16'd0;
      end
    end
  end

endmodule
