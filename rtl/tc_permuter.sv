// ============================================================================
// tc_permuter.sv : 2x2 permuter, pass or swap
// ============================================================================

module tc_permuter #(
  parameter int WIDTH = 1
) (
  input  logic             swap,
  input  logic [WIDTH-1:0] in_upper,
  input  logic [WIDTH-1:0] in_lower,
  output logic [WIDTH-1:0] out_upper,
  output logic [WIDTH-1:0] out_lower
);

  assign out_upper = swap ? in_lower : in_upper;
  assign out_lower = swap ? in_upper : in_lower;

endmodule
