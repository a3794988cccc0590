// ============================================================================
// tc_hub_status.sv : core status events toward the register side
// ============================================================================

module tc_hub_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // Events
  input  logic        error_event,
  input  logic [26:0] error_addr,
  input  logic        rule_event,

  // Toggle handshake with the register side
  input  logic        status_ack,
  output logic        status_req,
  output logic        snap_error,
  output logic        snap_rule,
  output logic [26:0] snap_addr
);

  logic        ack_seen;
  logic        pending_error;
  logic        pending_rule;
  logic [26:0] pending_addr;
  logic        idle;
  logic        send;

  tc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (ack_seen)
  );

  // The register side has taken the last snapshot once its ack matches
  assign idle = status_req == ack_seen;
  assign send = enable & idle & (pending_error | pending_rule | error_event | rule_event);

  // Events not yet sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_error <= 1'b0;
      pending_rule  <= 1'b0;
    end else if (send) begin
      pending_error <= 1'b0;
      pending_rule  <= 1'b0;
    end else begin
      pending_error <= pending_error | error_event;
      pending_rule  <= pending_rule | rule_event;
    end
  end

  // First error address since the last snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_addr <= '0;
    end else if (error_event && !pending_error) begin
      pending_addr <= error_addr;
    end
  end

  // Snapshot, held until the register side has taken it, then cleared so
  // that a register reset cannot take it a second time. An event that finds
  // the handshake idle goes straight into the snapshot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      snap_error <= 1'b0;
      snap_rule  <= 1'b0;
      snap_addr  <= '0;
    end else if (send) begin
      status_req <= ~status_req;
      snap_error <= pending_error | error_event;
      snap_rule  <= pending_rule | rule_event;
      snap_addr  <= pending_error ? pending_addr : error_addr;
    end else if (idle) begin
      snap_error <= 1'b0;
      snap_rule  <= 1'b0;
    end
  end

endmodule
