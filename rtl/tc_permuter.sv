// ============================================================================
// tc_permuter.sv : 2x2 permuter, pass or swap
// ============================================================================

module tc_permuter #(
  parameter int WIDTH  = 1,
  parameter int COPIES = 1
) (
  // Copies of one setting, each for an equal run of bits, lowest first
  input  logic [COPIES-1:0] swap,
  input  logic [WIDTH-1:0]  in_upper,
  input  logic [WIDTH-1:0]  in_lower,
  output logic [WIDTH-1:0]  out_upper,
  output logic [WIDTH-1:0]  out_lower
);

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      out_upper[i] = swap[i * COPIES / WIDTH] ? in_lower[i] : in_upper[i];
      out_lower[i] = swap[i * COPIES / WIDTH] ? in_upper[i] : in_lower[i];
    end
  end

endmodule
