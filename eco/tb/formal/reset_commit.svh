// ============================================================================
// reset_commit.svh : properties of the register reset's commit in tc_regs
// ============================================================================

// Included at the end of a copy of tc_regs for the proof. The first step is
// in reset, and the properties hold from the step after it.
logic proof_started = 1'b0;
always @(posedge cfg_clk)
  proof_started <= 1'b1;

always @* begin
  if (!proof_started)
    assume (!cfg_rst_n);
end

// No write waits to execute while the register reset's commit is still to
// start, so execute never depends on reset_commit.
always @* if (proof_started) begin
  assert (!(reset_commit && aw_full && w_full && cfg_up && !grant_q && !commit_pending));
`ifndef MAIN_ONLY
  if (reset_commit) begin
    assert (!aw_full);
    assert (!w_full);
    assert (!aw_ready_q);
    assert (!w_ready_q);
    assert (!grant_q);
    assert (!commit_pending);
  end
`endif
end

// The states round the term are reached
always @* if (proof_started) begin
  cover (reset_commit && cfg_up);
  cover (!reset_commit && aw_full && w_full && cfg_up && execute && starts_commit);
end
