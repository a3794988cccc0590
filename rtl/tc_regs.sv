// ============================================================================
// tc_regs.sv : AXI4-Lite slave and register file
// ============================================================================

module tc_regs (
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  input  logic              scan_en,

  // AXI4-Lite slave
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [7:0]        s_axil_awaddr,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  input  logic [7:0]        s_axil_araddr,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,

  // Commit handshake with the core
  input  logic              copy_req,
  input  logic              copy_open,
  input  logic              core_up,
  input  logic              core_loaded,
  output logic              grant,
  output logic              commit_req,
  output logic [7:0][26:0]  base,

  // Status from the core
  input  logic              status_req,
  input  logic              snap_error,
  input  logic              snap_rule,
  input  logic [26:0]       snap_addr,
  output logic              status_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4D54_4301;

  // Register indices (address bits 7:2)
  localparam logic [5:0] INDEX_CONTROL    = 6'h00;
  localparam logic [5:0] INDEX_STATUS     = 6'h01;
  localparam logic [5:0] INDEX_ERROR_ADDR = 6'h02;
  localparam logic [5:0] INDEX_ID         = 6'h03;
  localparam logic [2:0] INDEX_BASE_GROUP = 3'b001;

  logic copy_req_seen;
  logic copy_open_seen;
  logic core_up_seen;
  logic core_loaded_seen;
  logic status_req_seen;

  logic [1:0]  settle;
  logic        cfg_up;
  logic        clear;

  logic        aw_full;
  logic [5:0]  aw_index;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        b_valid_q;
  logic        owed;

  logic        commit_pending;
  logic        reset_commit;
  logic [1:0]  guard;
  logic        grant_q;
  logic        commit_req_q;

  logic        ar_ready_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;

  logic        error_q;
  logic        rule_q;
  logic [26:0] error_addr_q;
  logic        ack_q;

  logic        aw_take;
  logic        w_take;
  logic        b_done;
  logic        execute;
  logic        is_control;
  logic        is_status;
  logic        is_base;
  logic        starts_commit;
  logic        grant_rise;
  logic        grant_fall;
  logic        complete;
  logic        start_reset_commit;
  logic        aw_full_next;
  logic        w_full_next;
  logic        b_valid_next;
  logic        owed_next;

  logic        read_take;
  logic        r_valid_next;
  logic [31:0] read_value;

  logic        status_new;
  logic        error_set;
  logic        rule_set;
  logic        error_clear;
  logic        rule_clear;
  logic        load_error_addr;
  logic        error_addr_clk;

  logic [7:0]       base_load;
  logic [7:0]       base_clk;
  logic [7:0][26:0] base_merged;

  // ==========================================================================
  // Synchronizers from clk
  // ==========================================================================

  tc_sync u_copy_req_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (copy_req),
    .q     (copy_req_seen)
  );

  tc_sync u_copy_open_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (copy_open),
    .q     (copy_open_seen)
  );

  tc_sync u_core_up_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_up),
    .q     (core_up_seen)
  );

  tc_sync u_core_loaded_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_loaded),
    .q     (core_loaded_seen)
  );

  tc_sync u_status_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (status_req),
    .q     (status_req_seen)
  );

  // ==========================================================================
  // Start after reset
  // ==========================================================================

  // grant is low from the moment a register reset is asserted. BASE is
  // cleared only once the core's synchronized grant is seen low, so that no
  // copy can sample it while it changes, and the slave then opens.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      settle <= '0;
    end else if (!settle[1] || clear) begin
      settle <= settle + 1'b1;
    end
  end

  assign cfg_up = settle == 2'd3;
  assign clear  = (settle == 2'd2) & ~copy_open_seen;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  assign aw_take = s_axil_awvalid & aw_ready_q;
  assign w_take  = s_axil_wvalid & w_ready_q;
  assign b_done  = b_valid_q & s_axil_bready;

  assign execute = aw_full & w_full & ~grant_q & ~commit_pending & ~reset_commit & cfg_up;

  assign is_control    = aw_index == INDEX_CONTROL;
  assign is_status     = aw_index == INDEX_STATUS;
  assign is_base       = aw_index[5:3] == INDEX_BASE_GROUP;
  assign starts_commit = is_base | (is_control & w_strb[0] & w_data[0]);

  always_comb begin
    aw_full_next = aw_full;
    w_full_next  = w_full;
    b_valid_next = b_valid_q;
    owed_next    = owed;
    if (aw_take) begin
      aw_full_next = 1'b1;
    end
    if (w_take) begin
      w_full_next = 1'b1;
    end
    if (execute) begin
      aw_full_next = 1'b0;
      w_full_next  = 1'b0;
      if (starts_commit && core_up_seen) begin
        owed_next = 1'b1;
      end else begin
        b_valid_next = 1'b1;
      end
    end
    if (complete && owed) begin
      owed_next    = 1'b0;
      b_valid_next = 1'b1;
    end
    if (b_done) begin
      b_valid_next = 1'b0;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      aw_full    <= 1'b0;
      w_full     <= 1'b0;
      b_valid_q  <= 1'b0;
      owed       <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
    end else begin
      aw_full    <= aw_full_next;
      w_full     <= w_full_next;
      b_valid_q  <= b_valid_next;
      owed       <= owed_next;
      aw_ready_q <= cfg_up & ~aw_full_next & ~b_valid_next & ~owed_next;
      w_ready_q  <= cfg_up & ~w_full_next & ~b_valid_next & ~owed_next;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      aw_index <= '0;
      w_data   <= '0;
      w_strb   <= '0;
    end else begin
      if (aw_take) begin
        aw_index <= s_axil_awaddr[7:2];
      end
      if (w_take) begin
        w_data <= s_axil_wdata;
        w_strb <= s_axil_wstrb;
      end
    end
  end

  assign s_axil_awready = aw_ready_q;
  assign s_axil_wready  = w_ready_q;
  assign s_axil_bvalid  = b_valid_q;
  assign s_axil_bresp   = 2'b00;

  // ==========================================================================
  // Commit handshake
  // ==========================================================================

  // Any copy that the core makes after a write carries that write, so every
  // completed grant ends a pending commit. A commit also ends while the core
  // is seen in reset, because the core loads the values when it leaves it.
  // Grants wait until the core is seen out of reset, so a core that was
  // seen in reset has not copied since.
  assign grant_rise = ~grant_q & copy_req_seen & core_up_seen & cfg_up;
  assign grant_fall = grant_q & ~copy_req_seen;
  assign complete   = commit_pending & (grant_fall | (~grant_q & ~core_up_seen));

  assign start_reset_commit = reset_commit & cfg_up & ~grant_q & ~commit_pending;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      grant_q        <= 1'b0;
      commit_pending <= 1'b0;
      reset_commit   <= 1'b1;
      guard          <= 2'd3;
      commit_req_q   <= 1'b0;
    end else begin
      commit_req_q <= commit_pending & (guard == 2'd0);
      if (grant_rise) begin
        grant_q <= 1'b1;
      end else if (grant_fall) begin
        grant_q <= 1'b0;
      end
      if (start_reset_commit) begin
        reset_commit   <= 1'b0;
        commit_pending <= core_up_seen;
      end else if (execute && starts_commit && core_up_seen) begin
        commit_pending <= 1'b1;
      end else if (complete) begin
        commit_pending <= 1'b0;
      end
      // commit_req stays low for three cycles after each grant and commit, so
      // that the core, which leaves its copy only once it sees both low, never
      // meets the next request first
      if (complete || grant_fall) begin
        guard <= 2'd3;
      end else if (guard != 2'd0) begin
        guard <= guard - 1'b1;
      end
    end
  end

  // commit_req and grant leave from flip-flops, as they feed synchronizers
  assign grant      = grant_q;
  assign commit_req = commit_req_q;

  // ==========================================================================
  // BASE registers
  // ==========================================================================

  // BASE has no asynchronous reset: a register reset may not change it while
  // the core could be copying it. It is cleared on the edge given by clear.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      base_load[s]           = clear | (execute & is_base & (aw_index[2:0] == 3'(s)));
      base_merged[s][26:19]  = w_strb[3] ? w_data[31:24] : base[s][26:19];
      base_merged[s][18:11]  = w_strb[2] ? w_data[23:16] : base[s][18:11];
      base_merged[s][10:3]   = w_strb[1] ? w_data[15:8]  : base[s][10:3];
      base_merged[s][2:0]    = w_strb[0] ? w_data[7:5]   : base[s][2:0];
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_base
    tc_clock_gate u_gate (
      .clk       (cfg_clk),
      .enable    (base_load[s]),
      .scan_en   (scan_en),
      .gated_clk (base_clk[s])
    );

    logic [26:0] value;

    always_ff @(posedge base_clk[s]) begin
      value <= clear ? 27'd0 : base_merged[s];
    end

    assign base[s] = value;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign status_new  = cfg_up & (status_req_seen != ack_q);
  assign error_set   = status_new & snap_error;
  assign rule_set    = status_new & snap_rule;
  assign error_clear = execute & is_status & w_strb[0] & w_data[0];
  assign rule_clear  = execute & is_status & w_strb[0] & w_data[1];

  assign load_error_addr = error_set & (~error_q | error_clear);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ack_q   <= 1'b0;
      error_q <= 1'b0;
      rule_q  <= 1'b0;
    end else begin
      if (status_new) begin
        ack_q <= status_req_seen;
      end
      error_q <= error_set | (error_q & ~error_clear);
      rule_q  <= rule_set | (rule_q & ~rule_clear);
    end
  end

  assign status_ack = ack_q;

  tc_clock_gate u_error_addr_gate (
    .clk       (cfg_clk),
    .enable    (load_error_addr),
    .scan_en   (scan_en),
    .gated_clk (error_addr_clk)
  );

  always_ff @(posedge error_addr_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      error_addr_q <= '0;
    end else begin
      error_addr_q <= snap_addr;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  assign read_take = s_axil_arvalid & ar_ready_q;

  always_comb begin
    read_value = 32'd0;
    case (s_axil_araddr[7:2])
      INDEX_STATUS: begin
        read_value = {29'd0, ~core_loaded_seen, rule_q, error_q};
      end
      INDEX_ERROR_ADDR: begin
        read_value = {error_addr_q, 5'd0};
      end
      INDEX_ID: begin
        read_value = ID_VALUE;
      end
      default: begin
        if (s_axil_araddr[7:5] == INDEX_BASE_GROUP) begin
          read_value = {base[s_axil_araddr[4:2]], 5'd0};
        end
      end
    endcase
  end

  always_comb begin
    r_valid_next = r_valid_q;
    if (read_take) begin
      r_valid_next = 1'b1;
    end else if (s_axil_rready) begin
      r_valid_next = 1'b0;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ar_ready_q <= 1'b0;
      r_valid_q  <= 1'b0;
      r_data_q   <= '0;
    end else begin
      ar_ready_q <= cfg_up & ~r_valid_next;
      r_valid_q  <= r_valid_next;
      if (read_take) begin
        r_data_q <= read_value;
      end
    end
  end

  assign s_axil_arready = ar_ready_q;
  assign s_axil_rvalid  = r_valid_q;
  assign s_axil_rdata   = r_data_q;
  assign s_axil_rresp   = 2'b00;

endmodule
