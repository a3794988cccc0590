// ============================================================================
// tc_commit.sv : core side of commit, drain and load
// ============================================================================

module tc_commit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Handshake with the register side
  input  logic              grant,
  input  logic              commit_req,
  input  logic [7:0][26:0]  base,
  output logic              copy_req,
  output logic              copy_open,
  output logic              core_up,
  output logic              core_loaded,

  // Drain
  input  logic [3:0]        slice_idle,
  input  logic              ports_empty,
  input  logic              reads_idle,

  // Core controls
  output logic              accept_enable,
  output logic              flush,
  output logic [7:0][26:0]  base_copy
);

  typedef enum logic [2:0] {
    SETTLE,
    DRAIN,
    COPY,
    RELEASE,
    LIVE
  } state_t;

  // Cycles of idle slices, empty ports and no reads before a copy
  localparam int DRAIN_CYCLES = 4;

  state_t     state;
  state_t     state_next;
  logic       loading;
  logic       loading_next;
  logic       copy_req_next;
  logic [1:0] settle;
  logic [2:0] quiet_count;

  logic grant_seen;
  logic commit_seen;
  logic quiet;
  logic drained;
  logic abort;
  logic copy;
  logic copy_clk;

  // Synchronizers from cfg_clk
  tc_sync u_grant_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (grant),
    .q     (grant_seen)
  );

  tc_sync u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_seen)
  );

  // Drain detection
  assign quiet   = (&slice_idle) & ports_empty & reads_idle;
  assign drained = quiet_count == 3'(DRAIN_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= '0;
    end else if (!drained) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // A commit whose request falls before the copy was ended by a register
  // reset. A load after a core reset is never abandoned.
  assign abort = ~loading & ~commit_seen;

  // Sequence
  always_comb begin
    state_next    = state;
    loading_next  = loading;
    copy_req_next = copy_req;
    copy          = 1'b0;
    case (state)
      SETTLE: begin
        if (settle == 2'd3) begin
          state_next = DRAIN;
        end
      end
      LIVE: begin
        if (commit_seen) begin
          state_next   = DRAIN;
          loading_next = 1'b0;
        end
      end
      DRAIN: begin
        if (abort) begin
          state_next = LIVE;
        end else if (drained) begin
          state_next    = COPY;
          copy_req_next = 1'b1;
        end
      end
      COPY: begin
        if (abort) begin
          state_next    = RELEASE;
          copy_req_next = 1'b0;
        end else if (grant_seen) begin
          state_next    = RELEASE;
          copy_req_next = 1'b0;
          copy          = 1'b1;
        end
      end
      RELEASE: begin
        if (!grant_seen && !commit_seen) begin
          state_next = LIVE;
        end
      end
      default: begin
        state_next = SETTLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SETTLE;
      loading     <= 1'b1;
      settle      <= '0;
      copy_req    <= 1'b0;
      flush       <= 1'b0;
      core_up     <= 1'b0;
      core_loaded <= 1'b0;
    end else begin
      state       <= state_next;
      loading     <= loading_next;
      copy_req    <= copy_req_next;
      flush       <= copy;
      core_up     <= 1'b1;
      core_loaded <= core_loaded | (state_next == LIVE);
      if (state == SETTLE) begin
        settle <= settle + 1'b1;
      end
    end
  end

  assign accept_enable = (state == LIVE) & ~commit_seen;

  // The register side clears BASE after a register reset only once it sees
  // that the core's synchronized grant has fallen
  assign copy_open = grant_seen;

  // Committed copies
  // BASE is held by the register side for as long as grant is high, and the
  // copy is enabled only by the synchronized grant.
  tc_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_copy <= '0;
    end else begin
      base_copy <= base;
    end
  end

endmodule
