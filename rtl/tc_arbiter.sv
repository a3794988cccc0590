// ============================================================================
// tc_arbiter.sv : oldest-first grant for one bank
// ============================================================================

module tc_arbiter (
  input  logic            hold,
  input  logic [3:0]      request,
  // wins[i][j]: home i goes before home j when both ask
  input  logic [3:0][3:0] wins,
  output logic [3:0]      grant
);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      grant[i] = request[i] & ~hold;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          grant[i] = grant[i] & (~request[j] | wins[i][j]);
        end
      end
    end
  end

endmodule
