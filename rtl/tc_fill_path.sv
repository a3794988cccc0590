// ============================================================================
// tc_fill_path.sv : fill beats to banks, fill notices to homes
// ============================================================================

module tc_fill_path
  import tc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Beats from the AXI4 master
  input  logic                         beat_valid,
  input  logic [1:0]                   beat_bank,
  input  logic [ENTRY_BITS-1:0]        beat_entry,
  input  logic                         beat_last,
  input  logic [127:0]                 beat_data,
  output logic                         beat_ready,

  // Fill inputs of the four banks
  input  logic [3:0]                   fill_ready,
  output logic [3:0]                   fill_valid,
  output logic [ENTRY_BITS-1:0]        fill_entry,
  output logic                         fill_beat,
  output logic [127:0]                 fill_data,

  // Fill notices, bank b to bits b of every home
  input  logic [3:0]                   bank_notice_valid,
  input  logic [3:0][ENTRY_BITS-1:0]   bank_notice_entry,
  output logic [3:0]                   notice_valid,
  output logic [4*ENTRY_BITS-1:0]      notice_entry,

  output logic                         fill_idle
);

  logic take;
  logic data_clk;

  // A bank whose fill_ready was high gets one beat, then none in the next
  // cycle, while its updated fill_ready comes back
  assign beat_ready = fill_ready[beat_bank] & ~fill_valid[beat_bank];
  assign take       = beat_valid & beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_entry <= '0;
      fill_beat  <= 1'b0;
    end else begin
      fill_valid <= '0;
      if (take) begin
        fill_valid[beat_bank] <= 1'b1;
        fill_entry            <= beat_entry;
        fill_beat             <= beat_last;
      end
    end
  end

  // One data register serves the four banks
  tc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_data <= beat_data;
  end

  assign fill_idle = ~|fill_valid;

  // Fill notices
  assign notice_valid = bank_notice_valid;
  assign notice_entry = bank_notice_entry;

endmodule
