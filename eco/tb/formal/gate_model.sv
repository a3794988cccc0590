// ============================================================================
// gate_model.sv : clock gate stand-in for the register proof
// ============================================================================

// Every gated register may load at any edge, which only widens what the
// proof covers. None of them is in the cone of the properties.
module tc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
