// ============================================================================
// tc_home_skid.sv : two-entry quad skid buffer behind a registered ready
// ============================================================================

module tc_home_skid
  import tc_pkg::*;
#(
  parameter int WIDTH = 109
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Hub side
  input  logic                  quad_valid,
  input  logic [WIDTH-1:0]      quad_data,
  output logic                  quad_ready,

  // Oldest entry
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  input  logic                  pop,

  // A quad arrives at this edge
  output logic                  push,

  // Entries kept at this edge, and their oldest stamp when nothing is popped
  output logic                  kept_valid,
  output logic [STAMP_BITS-1:0] kept_stamp
);

  logic [1:0]       count;
  logic [1:0]       count_kept;
  logic             load_first;
  logic             load_second;
  logic             shift;
  logic             first_clk;
  logic             second_clk;
  logic [WIDTH-1:0] first_data;
  logic [WIDTH-1:0] second_data;

  assign push = quad_valid & quad_ready;

  // Occupancy
  // quad_valid arrives late from the hub, so it only selects between
  // results formed from this home's own registers.
  assign count_kept = count - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 2'd0;
      quad_ready <= 1'b0;
    end else if (push) begin
      count      <= count_kept + 2'd1;
      quad_ready <= (count_kept != 2'd1);
    end else begin
      count      <= count_kept;
      quad_ready <= (count_kept != 2'd2);
    end
  end

  // Entry loads
  assign shift       = pop & (count == 2'd2);
  assign load_first  = shift | (push & ((count == 2'd0) | ((count == 2'd1) & pop)));
  assign load_second = push & ~load_first;

  tc_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (load_first),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  tc_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= shift ? second_data : quad_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= quad_data;
  end

  assign head_valid = (count != 2'd0);
  assign head_data  = first_data;

  assign kept_valid = (count_kept != 2'd0);
  assign kept_stamp = first_data[WIDTH-1 -: STAMP_BITS];

endmodule
