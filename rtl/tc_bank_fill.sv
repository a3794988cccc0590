// ============================================================================
// tc_bank_fill.sv : fill beat register of one bank
// ============================================================================

module tc_bank_fill
  import tc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  fill_valid,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic                  fill_beat,
  input  logic [127:0]          fill_data,
  output logic                  fill_ready,
  output logic                  beat_valid,
  output logic [ENTRY_BITS-1:0] beat_entry,
  output logic                  beat_index,
  output logic [127:0]          beat_data,
  input  logic                  beat_taken
);

  logic beat_kept;
  logic beat_clk;

  // Occupancy and ready
  // fill_valid reaches both flip-flops through one gate, so that fill_ready
  // falls at the edge that takes a beat.
  assign beat_kept = beat_valid & ~beat_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      beat_valid <= fill_valid | beat_kept;
      fill_ready <= ~(fill_valid | beat_kept);
    end
  end

  // Beat register
  tc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_entry <= '0;
      beat_index <= 1'b0;
    end else begin
      beat_entry <= fill_entry;
      beat_index <= fill_beat;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_data;
  end

endmodule
