// ============================================================================
// tc_stamp.sv : acceptance stamp counter and stamp window
// ============================================================================

module tc_stamp
  import tc_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [3:0]                        accept,
  output logic [STAMP_BITS-1:0]             stamp,

  // Stamps of unretired quads: port stages and home heads
  input  logic [ENTRIES-1:0]                entry_valid,
  input  logic [ENTRIES-1:0][STAMP_BITS-1:0] entry_stamp,
  output logic                              window_full
);

  logic [STAMP_BITS-1:0] count;
  logic [ENTRIES-1:0]    over;

  // Stamp counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (|accept) begin
      count <= count + 1'b1;
    end
  end

  assign stamp = count;

  // Lead of the newest stamp (count - 1) over each unretired one
  always_comb begin
    logic [STAMP_BITS-1:0] lead;
    for (int e = 0; e < ENTRIES; e++) begin
      lead    = count + ~entry_stamp[e];
      over[e] = entry_valid[e] & (lead >= STAMP_BITS'(STAMP_LIMIT));
    end
  end

  // Registered to keep the head stamps' long wires off the ready path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_full <= 1'b0;
    end else begin
      window_full <= |over;
    end
  end

endmodule
