// ============================================================================
// mooreite_tc.sv : texture cache top level, hub and four slices
// ============================================================================

module mooreite_tc
  import tc_pkg::*;
(
  // Clocks and resets
  input  logic                  clk,
  input  logic                  cfg_clk,
  input  logic                  rst_n,
  input  logic                  cfg_rst_n,

  // Pipe 0
  input  logic                  req0_valid,
  output logic                  req0_ready,
  input  logic [47:0]           req0_u,
  input  logic [47:0]           req0_v,
  input  logic [2:0]            req0_slot,
  output logic                  ret0_valid,
  output logic [255:0]          ret0_texel,

  // Pipe 1
  input  logic                  req1_valid,
  output logic                  req1_ready,
  input  logic [47:0]           req1_u,
  input  logic [47:0]           req1_v,
  input  logic [2:0]            req1_slot,
  output logic                  ret1_valid,
  output logic [255:0]          ret1_texel,

  // Pipe 2
  input  logic                  req2_valid,
  output logic                  req2_ready,
  input  logic [47:0]           req2_u,
  input  logic [47:0]           req2_v,
  input  logic [2:0]            req2_slot,
  output logic                  ret2_valid,
  output logic [255:0]          ret2_texel,

  // Pipe 3
  input  logic                  req3_valid,
  output logic                  req3_ready,
  input  logic [47:0]           req3_u,
  input  logic [47:0]           req3_v,
  input  logic [2:0]            req3_slot,
  output logic                  ret3_valid,
  output logic [255:0]          ret3_texel,

  // AXI4 read master
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [31:0]           m_axi_araddr,
  output logic [4:0]            m_axi_arid,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic [3:0]            m_axi_arcache,
  output logic [2:0]            m_axi_arprot,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [127:0]          m_axi_rdata,
  input  logic [4:0]            m_axi_rid,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,

  // AXI4-Lite slave
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [7:0]            s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [7:0]            s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                            core_rst_n;
  logic                            config_rst_n;

  // Pipe ports as arrays
  logic [3:0]                      req_valid;
  logic [3:0]                      req_ready;
  logic [3:0][47:0]                req_u;
  logic [3:0][47:0]                req_v;
  logic [3:0][2:0]                 req_slot;
  logic [3:0]                      ret_valid;
  logic [3:0][255:0]               ret_texel;

  // Port stages
  logic                            accept_enable;
  logic                            window_full;
  logic                            port_enable;
  logic [STAMP_BITS-1:0]           stamp;
  logic [3:0]                      accept;
  logic [3:0]                      port_empty;
  logic [3:0][1:0]                 held_valid;
  logic [3:0][1:0][STAMP_BITS-1:0] held_stamp;
  logic [11:0]                     entry_valid;
  logic [11:0][STAMP_BITS-1:0]     entry_stamp;

  // Quads and results
  logic [3:0]                      quad_valid;
  logic [3:0][STAMP_BITS-1:0]      quad_stamp;
  logic [3:0][2:0]                 quad_slot;
  logic [3:0][15:0]                quad_low;
  logic [3:0][9:0]                 quad_column_tile;
  logic [3:0][9:0]                 quad_row_tile;
  logic [3:0][7:0]                 quad_column_offset;
  logic [3:0][7:0]                 quad_row_offset;
  logic [3:0]                      quad_ready;
  logic [3:0]                      result_valid;
  logic [3:0][255:0]               result_texel;
  logic [3:0]                      head_valid;
  logic [3:0][STAMP_BITS-1:0]      head_stamp;

  // Lookups, grants and releases
  logic [3:0]                      lookup_valid;
  logic [3:0][1:0]                 lookup_bank;
  logic [3:0][LINE_BITS-1:0]       lookup_line;
  logic [3:0][STAMP_BITS-1:0]      lookup_stamp;
  logic [3:0]                      lookup_head;
  logic [3:0][POS_BITS-1:0]        lookup_pos;
  logic [3:0]                      lookup_grant;
  logic [3:0]                      release_head;
  logic [3:0]                      bank_valid;
  logic [3:0][LINE_BITS-1:0]       bank_line;
  logic [3:0]                      bank_head;
  logic [3:0][1:0]                 bank_home;
  logic [3:0][POS_BITS-1:0]        bank_pos;
  logic [3:0]                      bank_hold;

  // Responses
  logic [3:0]                      bank_resp_valid;
  logic [3:0][1:0]                 bank_resp_status;
  logic [3:0][ENTRY_BITS-1:0]      bank_resp_entry;
  logic [3:0][LANE_BITS-1:0]       bank_resp_texel;
  logic [3:0]                      resp_valid;
  logic [3:0][1:0]                 resp_status;
  logic [3:0][ENTRY_BITS-1:0]      resp_entry;
  logic [3:0][LANE_BITS-1:0]       resp_texel;

  // Fill notices
  logic [3:0]                      bank_notice_valid;
  logic [3:0][ENTRY_BITS-1:0]      bank_notice_entry;
  logic [3:0]                      notice_valid;
  logic [4*ENTRY_BITS-1:0]         notice_entry;

  // Misses and fills
  logic [3:0]                      miss_valid;
  logic [3:0][LINE_BITS-1:0]       miss_line;
  logic [3:0][ENTRY_BITS-1:0]      miss_entry;
  logic [3:0]                      miss_ack;
  logic                            beat_valid;
  logic [1:0]                      beat_bank;
  logic [ENTRY_BITS-1:0]           beat_entry;
  logic                            beat_last;
  logic [127:0]                    beat_data;
  logic                            beat_ready;
  logic [3:0]                      fill_valid;
  logic [ENTRY_BITS-1:0]           fill_entry;
  logic                            fill_beat;
  logic [127:0]                    fill_data;
  logic [3:0]                      fill_ready;
  logic                            fill_idle;
  logic                            reads_idle;

  // Commit and status
  logic                            flush;
  logic [3:0]                      slice_idle;
  logic [3:0]                      slice_rule;
  logic [7:0][26:0]                base;
  logic [7:0][26:0]                base_copy;
  logic                            grant;
  logic                            commit_req;
  logic                            copy_req;
  logic                            copy_open;
  logic                            core_up;
  logic                            core_loaded;
  logic                            error_event;
  logic [26:0]                     error_addr;
  logic                            status_req;
  logic                            status_ack;
  logic                            snap_error;
  logic                            snap_rule;
  logic [26:0]                     snap_addr;

  // ==========================================================================
  // Resets
  // ==========================================================================

  tc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  tc_reset_sync u_config_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (config_rst_n)
  );

  // ==========================================================================
  // Port stages
  // ==========================================================================

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_u     = {req3_u, req2_u, req1_u, req0_u};
  assign req_v     = {req3_v, req2_v, req1_v, req0_v};
  assign req_slot  = {req3_slot, req2_slot, req1_slot, req0_slot};

  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;
  assign {ret3_valid, ret2_valid, ret1_valid, ret0_valid} = ret_valid;
  assign {ret3_texel, ret2_texel, ret1_texel, ret0_texel} = ret_texel;

  assign port_enable = accept_enable & ~window_full;

  for (genvar p = 0; p < 4; p++) begin : g_port
    tc_port_stage u_port_stage (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .enable             (port_enable),
      .stamp              (stamp),
      .accept             (accept[p]),
      .req_valid          (req_valid[p]),
      .req_ready          (req_ready[p]),
      .req_u              (req_u[p]),
      .req_v              (req_v[p]),
      .req_slot           (req_slot[p]),
      .quad_valid         (quad_valid[p]),
      .quad_stamp         (quad_stamp[p]),
      .quad_slot          (quad_slot[p]),
      .quad_low           (quad_low[p]),
      .quad_column_tile   (quad_column_tile[p]),
      .quad_row_tile      (quad_row_tile[p]),
      .quad_column_offset (quad_column_offset[p]),
      .quad_row_offset    (quad_row_offset[p]),
      .quad_ready         (quad_ready[p]),
      .held_valid         (held_valid[p]),
      .held_stamp         (held_stamp[p]),
      .empty              (port_empty[p]),
      .result_valid       (result_valid[p]),
      .result_texel       (result_texel[p]),
      .ret_valid          (ret_valid[p]),
      .ret_texel          (ret_texel[p])
    );
  end

  // ==========================================================================
  // Stamps
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      entry_valid[2*p]     = held_valid[p][0];
      entry_valid[2*p+1]   = held_valid[p][1];
      entry_stamp[2*p]     = held_stamp[p][0];
      entry_stamp[2*p+1]   = held_stamp[p][1];
      entry_valid[8+p]     = head_valid[p];
      entry_stamp[8+p]     = head_stamp[p];
    end
  end

  tc_stamp #(
    .ENTRIES (12)
  ) u_stamp (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .accept      (accept),
    .stamp       (stamp),
    .entry_valid (entry_valid),
    .entry_stamp (entry_stamp),
    .window_full (window_full)
  );

  // ==========================================================================
  // Networks
  // ==========================================================================

  tc_req_network u_req_network (
    .lookup_valid (lookup_valid),
    .lookup_bank  (lookup_bank),
    .lookup_line  (lookup_line),
    .lookup_stamp (lookup_stamp),
    .lookup_head  (lookup_head),
    .lookup_pos   (lookup_pos),
    .lookup_grant (lookup_grant),
    .bank_hold    (bank_hold),
    .bank_valid   (bank_valid),
    .bank_line    (bank_line),
    .bank_head    (bank_head),
    .bank_home    (bank_home),
    .bank_pos     (bank_pos)
  );

  tc_ret_network u_ret_network (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bank_valid       (bank_valid),
    .bank_home        (bank_home),
    .bank_resp_valid  (bank_resp_valid),
    .bank_resp_status (bank_resp_status),
    .bank_resp_entry  (bank_resp_entry),
    .bank_resp_texel  (bank_resp_texel),
    .resp_valid       (resp_valid),
    .resp_status      (resp_status),
    .resp_entry       (resp_entry),
    .resp_texel       (resp_texel)
  );

  // ==========================================================================
  // AXI4 master and fill path
  // ==========================================================================

  tc_axi_master u_axi_master (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .base          (base_copy),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_entry    (miss_entry),
    .miss_ack      (miss_ack),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .beat_valid    (beat_valid),
    .beat_bank     (beat_bank),
    .beat_entry    (beat_entry),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .error_event   (error_event),
    .error_addr    (error_addr),
    .reads_idle    (reads_idle)
  );

  assign m_axi_arlen   = 8'd1;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;

  tc_fill_path u_fill_path (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_bank         (beat_bank),
    .beat_entry        (beat_entry),
    .beat_last         (beat_last),
    .beat_data         (beat_data),
    .beat_ready        (beat_ready),
    .fill_ready        (fill_ready),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .bank_notice_valid (bank_notice_valid),
    .bank_notice_entry (bank_notice_entry),
    .notice_valid      (notice_valid),
    .notice_entry      (notice_entry),
    .fill_idle         (fill_idle)
  );

  // ==========================================================================
  // Commit, status and registers
  // ==========================================================================

  tc_commit u_commit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .grant         (grant),
    .commit_req    (commit_req),
    .base          (base),
    .copy_req      (copy_req),
    .copy_open     (copy_open),
    .core_up       (core_up),
    .core_loaded   (core_loaded),
    .slice_idle    (slice_idle),
    .ports_empty   (&port_empty),
    .reads_idle    (reads_idle & fill_idle),
    .accept_enable (accept_enable),
    .flush         (flush),
    .base_copy     (base_copy)
  );

  tc_hub_status u_status (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .enable      (core_loaded),
    .error_event (error_event),
    .error_addr  (error_addr),
    .rule_event  (|slice_rule),
    .status_ack  (status_ack),
    .status_req  (status_req),
    .snap_error  (snap_error),
    .snap_rule   (snap_rule),
    .snap_addr   (snap_addr)
  );

  tc_regs u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (config_rst_n),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .copy_req       (copy_req),
    .copy_open      (copy_open),
    .core_up        (core_up),
    .core_loaded    (core_loaded),
    .grant          (grant),
    .commit_req     (commit_req),
    .base           (base),
    .status_req     (status_req),
    .snap_error     (snap_error),
    .snap_rule      (snap_rule),
    .snap_addr      (snap_addr),
    .status_ack     (status_ack)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Hub chains are stitched in the layout flow
  assign scan_out[TOP_CHAINS-1:4*SLICE_CHAINS] = '0;

  tc_slice u_slice0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .quad_valid         (quad_valid[0]),
    .quad_stamp         (quad_stamp[0]),
    .quad_slot          (quad_slot[0]),
    .quad_low           (quad_low[0]),
    .quad_column_tile   (quad_column_tile[0]),
    .quad_row_tile      (quad_row_tile[0]),
    .quad_column_offset (quad_column_offset[0]),
    .quad_row_offset    (quad_row_offset[0]),
    .quad_ready         (quad_ready[0]),
    .result_valid       (result_valid[0]),
    .result_texel       (result_texel[0]),
    .head_valid         (head_valid[0]),
    .head_stamp         (head_stamp[0]),
    .lookup_valid       (lookup_valid[0]),
    .lookup_bank        (lookup_bank[0]),
    .lookup_line        (lookup_line[0]),
    .lookup_stamp       (lookup_stamp[0]),
    .lookup_head        (lookup_head[0]),
    .lookup_pos         (lookup_pos[0]),
    .lookup_grant       (lookup_grant[0]),
    .release_head       (release_head[0]),
    .resp_valid         (resp_valid[0]),
    .resp_status        (resp_status[0]),
    .resp_entry         (resp_entry[0]),
    .resp_texel         (resp_texel[0]),
    .notice_valid       (notice_valid),
    .notice_entry       (notice_entry),
    .bank_valid         (bank_valid[0]),
    .bank_line          (bank_line[0]),
    .bank_head          (bank_head[0]),
    .bank_home          (bank_home[0]),
    .bank_pos           (bank_pos[0]),
    .bank_hold          (bank_hold[0]),
    .bank_release       (release_head),
    .bank_resp_valid    (bank_resp_valid[0]),
    .bank_resp_status   (bank_resp_status[0]),
    .bank_resp_entry    (bank_resp_entry[0]),
    .bank_resp_texel    (bank_resp_texel[0]),
    .bank_notice_valid  (bank_notice_valid[0]),
    .bank_notice_entry  (bank_notice_entry[0]),
    .miss_valid         (miss_valid[0]),
    .miss_line          (miss_line[0]),
    .miss_entry         (miss_entry[0]),
    .miss_ack           (miss_ack[0]),
    .fill_valid         (fill_valid[0]),
    .fill_entry         (fill_entry),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready[0]),
    .flush              (flush),
    .idle               (slice_idle[0]),
    .rule               (slice_rule[0])
  );

  tc_slice u_slice1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .quad_valid         (quad_valid[1]),
    .quad_stamp         (quad_stamp[1]),
    .quad_slot          (quad_slot[1]),
    .quad_low           (quad_low[1]),
    .quad_column_tile   (quad_column_tile[1]),
    .quad_row_tile      (quad_row_tile[1]),
    .quad_column_offset (quad_column_offset[1]),
    .quad_row_offset    (quad_row_offset[1]),
    .quad_ready         (quad_ready[1]),
    .result_valid       (result_valid[1]),
    .result_texel       (result_texel[1]),
    .head_valid         (head_valid[1]),
    .head_stamp         (head_stamp[1]),
    .lookup_valid       (lookup_valid[1]),
    .lookup_bank        (lookup_bank[1]),
    .lookup_line        (lookup_line[1]),
    .lookup_stamp       (lookup_stamp[1]),
    .lookup_head        (lookup_head[1]),
    .lookup_pos         (lookup_pos[1]),
    .lookup_grant       (lookup_grant[1]),
    .release_head       (release_head[1]),
    .resp_valid         (resp_valid[1]),
    .resp_status        (resp_status[1]),
    .resp_entry         (resp_entry[1]),
    .resp_texel         (resp_texel[1]),
    .notice_valid       (notice_valid),
    .notice_entry       (notice_entry),
    .bank_valid         (bank_valid[1]),
    .bank_line          (bank_line[1]),
    .bank_head          (bank_head[1]),
    .bank_home          (bank_home[1]),
    .bank_pos           (bank_pos[1]),
    .bank_hold          (bank_hold[1]),
    .bank_release       (release_head),
    .bank_resp_valid    (bank_resp_valid[1]),
    .bank_resp_status   (bank_resp_status[1]),
    .bank_resp_entry    (bank_resp_entry[1]),
    .bank_resp_texel    (bank_resp_texel[1]),
    .bank_notice_valid  (bank_notice_valid[1]),
    .bank_notice_entry  (bank_notice_entry[1]),
    .miss_valid         (miss_valid[1]),
    .miss_line          (miss_line[1]),
    .miss_entry         (miss_entry[1]),
    .miss_ack           (miss_ack[1]),
    .fill_valid         (fill_valid[1]),
    .fill_entry         (fill_entry),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready[1]),
    .flush              (flush),
    .idle               (slice_idle[1]),
    .rule               (slice_rule[1])
  );

  tc_slice u_slice2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .quad_valid         (quad_valid[2]),
    .quad_stamp         (quad_stamp[2]),
    .quad_slot          (quad_slot[2]),
    .quad_low           (quad_low[2]),
    .quad_column_tile   (quad_column_tile[2]),
    .quad_row_tile      (quad_row_tile[2]),
    .quad_column_offset (quad_column_offset[2]),
    .quad_row_offset    (quad_row_offset[2]),
    .quad_ready         (quad_ready[2]),
    .result_valid       (result_valid[2]),
    .result_texel       (result_texel[2]),
    .head_valid         (head_valid[2]),
    .head_stamp         (head_stamp[2]),
    .lookup_valid       (lookup_valid[2]),
    .lookup_bank        (lookup_bank[2]),
    .lookup_line        (lookup_line[2]),
    .lookup_stamp       (lookup_stamp[2]),
    .lookup_head        (lookup_head[2]),
    .lookup_pos         (lookup_pos[2]),
    .lookup_grant       (lookup_grant[2]),
    .release_head       (release_head[2]),
    .resp_valid         (resp_valid[2]),
    .resp_status        (resp_status[2]),
    .resp_entry         (resp_entry[2]),
    .resp_texel         (resp_texel[2]),
    .notice_valid       (notice_valid),
    .notice_entry       (notice_entry),
    .bank_valid         (bank_valid[2]),
    .bank_line          (bank_line[2]),
    .bank_head          (bank_head[2]),
    .bank_home          (bank_home[2]),
    .bank_pos           (bank_pos[2]),
    .bank_hold          (bank_hold[2]),
    .bank_release       (release_head),
    .bank_resp_valid    (bank_resp_valid[2]),
    .bank_resp_status   (bank_resp_status[2]),
    .bank_resp_entry    (bank_resp_entry[2]),
    .bank_resp_texel    (bank_resp_texel[2]),
    .bank_notice_valid  (bank_notice_valid[2]),
    .bank_notice_entry  (bank_notice_entry[2]),
    .miss_valid         (miss_valid[2]),
    .miss_line          (miss_line[2]),
    .miss_entry         (miss_entry[2]),
    .miss_ack           (miss_ack[2]),
    .fill_valid         (fill_valid[2]),
    .fill_entry         (fill_entry),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready[2]),
    .flush              (flush),
    .idle               (slice_idle[2]),
    .rule               (slice_rule[2])
  );

  tc_slice u_slice3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .quad_valid         (quad_valid[3]),
    .quad_stamp         (quad_stamp[3]),
    .quad_slot          (quad_slot[3]),
    .quad_low           (quad_low[3]),
    .quad_column_tile   (quad_column_tile[3]),
    .quad_row_tile      (quad_row_tile[3]),
    .quad_column_offset (quad_column_offset[3]),
    .quad_row_offset    (quad_row_offset[3]),
    .quad_ready         (quad_ready[3]),
    .result_valid       (result_valid[3]),
    .result_texel       (result_texel[3]),
    .head_valid         (head_valid[3]),
    .head_stamp         (head_stamp[3]),
    .lookup_valid       (lookup_valid[3]),
    .lookup_bank        (lookup_bank[3]),
    .lookup_line        (lookup_line[3]),
    .lookup_stamp       (lookup_stamp[3]),
    .lookup_head        (lookup_head[3]),
    .lookup_pos         (lookup_pos[3]),
    .lookup_grant       (lookup_grant[3]),
    .release_head       (release_head[3]),
    .resp_valid         (resp_valid[3]),
    .resp_status        (resp_status[3]),
    .resp_entry         (resp_entry[3]),
    .resp_texel         (resp_texel[3]),
    .notice_valid       (notice_valid),
    .notice_entry       (notice_entry),
    .bank_valid         (bank_valid[3]),
    .bank_line          (bank_line[3]),
    .bank_head          (bank_head[3]),
    .bank_home          (bank_home[3]),
    .bank_pos           (bank_pos[3]),
    .bank_hold          (bank_hold[3]),
    .bank_release       (release_head),
    .bank_resp_valid    (bank_resp_valid[3]),
    .bank_resp_status   (bank_resp_status[3]),
    .bank_resp_entry    (bank_resp_entry[3]),
    .bank_resp_texel    (bank_resp_texel[3]),
    .bank_notice_valid  (bank_notice_valid[3]),
    .bank_notice_entry  (bank_notice_entry[3]),
    .miss_valid         (miss_valid[3]),
    .miss_line          (miss_line[3]),
    .miss_entry         (miss_entry[3]),
    .miss_ack           (miss_ack[3]),
    .fill_valid         (fill_valid[3]),
    .fill_entry         (fill_entry),
    .fill_beat          (fill_beat),
    .fill_data          (fill_data),
    .fill_ready         (fill_ready[3]),
    .flush              (flush),
    .idle               (slice_idle[3]),
    .rule               (slice_rule[3])
  );

endmodule
