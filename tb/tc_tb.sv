// ============================================================================
// tc_tb.sv : self-checking top-level testbench of mooreite_tc
// ============================================================================

`timescale 1ns/1ps

module tc_tb;

  import tc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  period_ns = 6.4516;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  // cfg_clk is clk divided by two, rising edges aligned with clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        cycle++;
        cfg_clk = !cfg_clk;
      end
      clk = !clk;
    end
  end

  // --------------------------------------------------------------------------
  // Ports of the block
  // --------------------------------------------------------------------------

  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][47:0]  req_u;
  logic [3:0][47:0]  req_v;
  logic [3:0][2:0]   req_slot;
  logic [3:0][7:0]   req_limit;
  logic [3:0]        ret_valid;
  logic [3:0][255:0] ret_texel;

  logic              m_axi_arvalid;
  logic              m_axi_arready;
  logic [31:0]       m_axi_araddr;
  logic [4:0]        m_axi_arid;
  logic [7:0]        m_axi_arlen;
  logic [2:0]        m_axi_arsize;
  logic [1:0]        m_axi_arburst;
  logic [3:0]        m_axi_arcache;
  logic [2:0]        m_axi_arprot;
  logic              m_axi_rvalid;
  logic              m_axi_rready;
  logic [127:0]      m_axi_rdata;
  logic [4:0]        m_axi_rid;
  logic [1:0]        m_axi_rresp;
  logic              m_axi_rlast;

  logic              s_axil_awvalid;
  logic              s_axil_awready;
  logic [7:0]        s_axil_awaddr;
  logic              s_axil_wvalid;
  logic              s_axil_wready;
  logic [31:0]       s_axil_wdata;
  logic [3:0]        s_axil_wstrb;
  logic              s_axil_bvalid;
  logic              s_axil_bready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_arvalid;
  logic              s_axil_arready;
  logic [7:0]        s_axil_araddr;
  logic              s_axil_rvalid;
  logic              s_axil_rready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;

  logic              scan_en;
  logic              test_mode;
  logic [20:0]       scan_in;
  logic [20:0]       scan_out;

  // L2 contents, changed only while the block is idle and followed by an
  // invalidate
  logic [31:0]       l2_gen;
  logic [31:0]       l2_err_seed;
  logic [31:0]       l2_err_permille;

  mooreite_tc dut (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .req0_valid       (req_valid[0]),
    .req0_ready       (req_ready[0]),
    .req0_u           (req_u[0]),
    .req0_v           (req_v[0]),
    .req0_slot        (req_slot[0]),
    .req1_valid       (req_valid[1]),
    .req1_ready       (req_ready[1]),
    .req1_u           (req_u[1]),
    .req1_v           (req_v[1]),
    .req1_slot        (req_slot[1]),
    .req2_valid       (req_valid[2]),
    .req2_ready       (req_ready[2]),
    .req2_u           (req_u[2]),
    .req2_v           (req_v[2]),
    .req2_slot        (req_slot[2]),
    .req3_valid       (req_valid[3]),
    .req3_ready       (req_ready[3]),
    .req3_u           (req_u[3]),
    .req3_v           (req_v[3]),
    .req3_slot        (req_slot[3]),
    .ret0_valid       (ret_valid[0]),
    .ret0_texel       (ret_texel[0]),
    .ret1_valid       (ret_valid[1]),
    .ret1_texel       (ret_texel[1]),
    .ret2_valid       (ret_valid[2]),
    .ret2_texel       (ret_texel[2]),
    .ret3_valid       (ret_valid[3]),
    .ret3_texel       (ret_texel[3]),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arid       (m_axi_arid),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  tc_l2_model u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .araddr       (m_axi_araddr),
    .arid         (m_axi_arid),
    .arlen        (m_axi_arlen),
    .arsize       (m_axi_arsize),
    .arburst      (m_axi_arburst),
    .arcache      (m_axi_arcache),
    .arprot       (m_axi_arprot),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready),
    .rdata        (m_axi_rdata),
    .rid          (m_axi_rid),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast),
    .gen          (l2_gen),
    .err_seed     (l2_err_seed),
    .err_permille (l2_err_permille)
  );

  tc_axil_driver u_axil (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp)
  );

  tc_ref_model u_ref (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_u        (req_u),
    .req_v        (req_v),
    .req_slot     (req_slot),
    .req_limit    (req_limit),
    .ret_valid    (ret_valid),
    .ret_texel    (ret_texel),
    .m_arvalid    (m_axi_arvalid),
    .m_arready    (m_axi_arready),
    .m_araddr     (m_axi_araddr),
    .m_arid       (m_axi_arid),
    .m_rvalid     (m_axi_rvalid),
    .m_rready     (m_axi_rready),
    .m_rid        (m_axi_rid),
    .m_rlast      (m_axi_rlast),
    .s_awvalid    (s_axil_awvalid),
    .s_awready    (s_axil_awready),
    .s_awaddr     (s_axil_awaddr),
    .s_wvalid     (s_axil_wvalid),
    .s_wready     (s_axil_wready),
    .s_wdata      (s_axil_wdata),
    .s_wstrb      (s_axil_wstrb),
    .s_bvalid     (s_axil_bvalid),
    .s_bready     (s_axil_bready),
    .gen          (l2_gen),
    .err_seed     (l2_err_seed),
    .err_permille (l2_err_permille)
  );

  // --------------------------------------------------------------------------
  // Quad sources, one per pipe
  // --------------------------------------------------------------------------

  quad_t offer_queue [4][$];
  int    gap_pct [4] = '{default: 0};
  int    sent_total  = '0;

  initial begin
    req_valid = '0;
    req_limit = '0;
    req_u     = '0;
    req_v     = '0;
    req_slot  = '0;
    forever begin
      logic [3:0] taken;
      @(posedge clk);
      for (int p = 0; p < 4; p++)
        taken[p] = rst_n && req_valid[p] && req_ready[p] === 1'b1;
      #(drive_delay);
      for (int p = 0; p < 4; p++) begin
        if (taken[p])
          void'(offer_queue[p].pop_front());

        // An offer stays, unchanged, until it is taken
        if (taken[p] || !req_valid[p]) begin
          if (offer_queue[p].size() > 0 && !chance(gap_pct[p])) begin
            req_valid[p] = 1'b1;
            req_u[p]     = offer_queue[p][0].u;
            req_v[p]     = offer_queue[p][0].v;
            req_slot[p]  = offer_queue[p][0].slot;
            req_limit[p] = offer_queue[p][0].limit;
          end else begin
            req_valid[p] = 1'b0;
            req_u[p]     = {random32(), random32()};
            req_v[p]     = {random32(), random32()};
            req_slot[p]  = 3'(random32());
            req_limit[p] = '0;
          end
        end
      end
    end
  end

  task automatic send(int p, quad_t q);
    offer_queue[p].push_back(q);
    sent_total++;
  endtask

  function automatic bit offers_empty();
    for (int p = 0; p < 4; p++)
      if (offer_queue[p].size() > 0)
        return 0;
    return req_valid == 4'b0000;
  endfunction

  task automatic cycles(int n);
    repeat (n)
      @(posedge clk);
  endtask

  task automatic cfg_cycles(int n);
    repeat (n)
      @(posedge cfg_clk);
  endtask

  task automatic wait_idle(int timeout = 30000);
    int waited;
    waited = 0;
    while (!(offers_empty() && u_ref.outstanding() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("block not idle after %0d cycles: %0d quads outstanding",
                       timeout, u_ref.outstanding()));
        break;
      end
    end
    cycles(4);
  endtask

  // Resets are asserted and released between edges, at a chosen phase
  task automatic at_phase(real fraction);
    @(posedge clk);
    #(fraction * period_ns);
  endtask

  task automatic at_cfg_phase(real fraction);
    @(posedge cfg_clk);
    #(fraction * period_ns * 2.0);
  endtask

  function automatic real random_phase();
    real phases [5] = '{0.05, 0.3, 0.45, 0.6, 0.85};
    return phases[random_range(0, 4)];
  endfunction

  task automatic wait_core_ready(int timeout = 400);
    int waited;
    waited = 0;
    while (u_ref.core_fresh) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail("request ready did not rise after reset");
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Quad mixes
  // --------------------------------------------------------------------------

  int mix_x0       = 0;
  int mix_y0       = 0;
  int mix_area     = 8;
  int mix_slots    = 8;
  int mix_wild_pct = 0;
  int mix_wrap_pct = 0;

  function automatic quad_t random_quad();
    logic [2:0] slot;
    logic [9:0] tx;
    logic [9:0] ty;
    slot = 3'(random_range(0, mix_slots - 1));
    if (chance(mix_wild_pct))
      return make_wild_quad(slot);
    if (chance(mix_wrap_pct)) begin
      tx = chance(50) ? 10'd1023 : 10'(random32());
      ty = chance(50) ? 10'd1023 : 10'(random32());
      return make_quad(slot, tx, ty, random_range(1, 2), random_range(1, 2));
    end
    tx = 10'(mix_x0 + random_range(0, mix_area - 1));
    ty = 10'(mix_y0 + random_range(0, mix_area - 1));
    if (chance(10))
      return make_quad3(slot, tx, ty);
    return make_quad(slot, tx, ty, random_range(1, 2), random_range(1, 2));
  endfunction

  logic traffic_on = '0;

  task automatic traffic_loop();
    while (traffic_on) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++)
        while (offer_queue[p].size() < 3)
          send(p, random_quad());
    end
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    cycles(2);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  int rule_mark  = '0;
  int odd_mark   = '0;
  int error_mark = '0;

  task automatic reg_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           bit now = 1'b0);
    bit completed;
    u_axil.write(addr, data, strb, completed, now);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data, input bit now = 1'b0);
    bit completed;
    u_axil.read(addr, data, completed, now);
  endtask

  task automatic reg_check(logic [7:0] addr, logic [31:0] expected, string what,
                           logic [31:0] mask = 32'hFFFF_FFFF, bit now = 1'b0);
    logic [31:0] data;
    reg_read(addr, data, now);
    assert ((data & mask) === (expected & mask))
      else fail($sformatf("%s: register %h read %h, expected %h under mask %h",
                          what, addr, data, expected, mask));
  endtask

  task automatic set_base(int slot, logic [31:0] value);
    reg_write(REG_BASE0 + 8'(4 * slot), value);
  endtask

  task automatic program_bases();
    for (int s = 0; s < 8; s++)
      set_base(s, random32());
  endtask

  task automatic invalidate();
    reg_write(REG_CONTROL, 32'h1);
  endtask

  // Changes the L2 while idle, then invalidates so that no old line is used
  task automatic change_l2(logic [31:0] gen, logic [31:0] seed, logic [31:0] permille);
    wait_idle();
    l2_gen          = gen;
    l2_err_seed     = seed;
    l2_err_permille = permille;
    invalidate();
  endtask

  task automatic status_clear();
    reg_write(REG_STATUS, 32'h3);
    rule_mark  = u_ref.rule_quads;
    odd_mark   = u_ref.odd_quads;
    error_mark = u_l2.error_beats;
  endtask

  // STATUS against the events since the last clear, after the sync delay
  task automatic status_check(string when);
    logic [31:0] data;
    cfg_cycles(12);
    reg_read(REG_STATUS, data);
    assert (data[0] === (u_l2.error_beats > error_mark))
      else fail($sformatf("%s: STATUS.ERROR %b after %0d error beats", when, data[0],
                          u_l2.error_beats - error_mark));
    if (u_ref.rule_quads > rule_mark)
      assert (data[1] === 1'b1)
        else fail($sformatf("%s: STATUS.RULE clear after %0d quads with taps outside their window",
                            when, u_ref.rule_quads - rule_mark));
    else if (u_ref.odd_quads == odd_mark)
      assert (data[1] === 1'b0)
        else fail($sformatf("%s: STATUS.RULE set with only well-formed quads", when));
    assert (data[2] === 1'b0)
      else fail($sformatf("%s: STATUS.CORE_RESET set while the core runs", when));
    assert (data[31:3] === '0)
      else fail($sformatf("%s: STATUS reserved bits %h", when, data));
  endtask

  // --------------------------------------------------------------------------
  // Bring-up and the end of a run
  // --------------------------------------------------------------------------

  task automatic bring_up();
    // Both resets fall before the first clock edge from any start state, so
    // that the asynchronous resets act ahead of every check.
    rst_n           = 1'b1;
    cfg_rst_n       = 1'b1;
    #(period_ns / 8.0);
    rst_n           = 1'b0;
    cfg_rst_n       = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    l2_gen          = 32'h1;
    l2_err_seed     = 32'h0;
    l2_err_permille = 32'h0;
    traffic_on      = 1'b0;
    for (int p = 0; p < 4; p++)
      gap_pct[p] = 0;
    cycles(6);
    if (chance(50)) begin
      at_phase(random_phase());
      cfg_rst_n = 1'b1;
      at_phase(random_phase());
      rst_n = 1'b1;
    end else begin
      at_phase(random_phase());
      rst_n = 1'b1;
      cycles(3);
      at_phase(random_phase());
      cfg_rst_n = 1'b1;
    end
    wait_core_ready();
    program_bases();
    status_clear();
  endtask

  task automatic finish_run();
    wait_idle();
    status_check("end of run");
    $display("quads: sent %0d accepted %0d returned %0d lost at reset %0d",
             sent_total, u_ref.accepted_total, u_ref.returned_total, u_ref.lost_total);
    $display("L2: reads %0d beats %0d error beats %0d stray beats %0d most outstanding %0d (banks %0d %0d %0d %0d)",
             u_l2.reads, u_l2.beats, u_l2.error_beats, u_l2.stray_beats, u_l2.max_outstanding,
             u_l2.max_bank_outstanding[0], u_l2.max_bank_outstanding[1],
             u_l2.max_bank_outstanding[2], u_l2.max_bank_outstanding[3]);
    $display("latency: longest %0d, longest one-line hit %0d; stamp lead: largest %0d, stall cycles %0d",
             u_ref.max_latency, u_ref.max_hit_latency, u_ref.max_lead, u_ref.stamp_stall_cycles);
    $display("epochs %0d, quads on a later epoch %0d, cycles %0d", u_ref.epochs.size(),
             u_ref.later_epoch_quads, cycle);
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Stop early on many errors, and on a hang
  int watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (error_count >= 20 || cycle > longint'(watchdog_cycles)) begin
      if (cycle > longint'(watchdog_cycles))
        $display("watchdog: run exceeded %0d cycles", watchdog_cycles);
      finished = 1;
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Sustained workload: two-line hits, no bank shared in a cycle
  // --------------------------------------------------------------------------

  // Pipe p keeps to row ty and to tiles tx whose parity is p's low bit, so
  // pipes 0 and 1 take banks 0 and 1 in opposite order and pipes 2 and 3
  // banks 2 and 3
  function automatic quad_t workload_quad(int p, int n);
    int row [4] = '{0, 2, 1, 3};
    return make_quad(3'(p), 10'(2 * (n % 16) + (p & 1)), 10'(row[p]), 2, 1);
  endfunction

  task automatic test_workload();
    int reads_before;
    int returned_before;
    int quads;

    u_l2.latency_min = 10;
    u_l2.latency_max = 30;

    for (int n = 0; n < 16; n++)
      for (int p = 0; p < 4; p++)
        send(p, workload_quad(p, n));
    wait_idle();

    // All four pipes start in the same cycle and offer every cycle
    reads_before = u_l2.reads;
    for (int n = 0; n < 2400; n++)
      for (int p = 0; p < 4; p++)
        send(p, workload_quad(p, n));
    cycles(300);
    returned_before = u_ref.returned_total;
    $display("FIGURE power_from_ns %0d", longint'($realtime));
    cycles(4000);
    $display("FIGURE power_to_ns %0d", longint'($realtime));
    quads = u_ref.returned_total - returned_before;
    $display("FIGURE quads_per_kcycle %0d", quads / 4);
    wait_idle();
    assert (u_l2.reads == reads_before)
      else fail($sformatf("%0d line reads during the all-hit workload", u_l2.reads - reads_before));
  endtask

  // --------------------------------------------------------------------------
  // Hit latency
  // --------------------------------------------------------------------------

  // Primed lines stay held only while no set of a bank gets more than its
  // four ways
  int set_lines [int];
  bit line_claimed [logic [22:0]];

  function automatic bit claim_lines(quad_t q);
    split_t     s;
    logic [9:0] tx;
    logic [9:0] ty;
    logic [19:0] m;
    int         wanted [int];
    s = split_quad(q.u, q.v);
    for (int c = 0; c < 4; c++) begin
      if (s.masks[c] == 0)
        continue;
      tx = corner_tx(s, c);
      ty = corner_ty(s, c);
      m  = morton(tx, ty);
      if (!line_claimed.exists({q.slot, m}))
        wanted[int'(m[7:0])] = (wanted.exists(int'(m[7:0])) ? wanted[int'(m[7:0])] : 0) + 1;
    end
    foreach (wanted[k])
      if ((set_lines.exists(k) ? set_lines[k] : 0) + wanted[k] > 4)
        return 0;
    for (int c = 0; c < 4; c++) begin
      if (s.masks[c] == 0)
        continue;
      m = morton(corner_tx(s, c), corner_ty(s, c));
      if (!line_claimed.exists({q.slot, m})) begin
        line_claimed[{q.slot, m}] = 1;
        set_lines[int'(m[7:0])] = (set_lines.exists(int'(m[7:0])) ? set_lines[int'(m[7:0])] : 0) + 1;
      end
    end
    return 1;
  endfunction

  // A pipe streaming one quad per cycle stays within the bound only if each
  // quad takes one lookup, so below 16 lanes all four pixels are made equal
  function automatic quad_t one_lookup(quad_t q);
    if (quad_lookups(q.u, q.v) > 1) begin
      q.u = {4{q.u[11:0]}};
      q.v = {4{q.v[11:0]}};
    end
    return q;
  endfunction

  function automatic quad_t with_limit(quad_t q);
    q.limit = 8'(14 + quad_lookups(q.u, q.v));
    return q;
  endfunction

  task automatic test_latency();
    quad_t single [$];
    quad_t multi [$];
    quad_t own [4][$];
    int    reads_before;
    int    measured_reads;

    // Isolated one-line quads of one lookup from every pipe, primed first
    while (single.size() < 32) begin
      quad_t q;
      q = make_quad(3'(random_range(0, 7)), 10'(random_range(0, 15)), 10'(random_range(0, 15)), 1, 1);
      if (claim_lines(q))
        single.push_back(q);
    end
    foreach (single[n])
      send(n % 4, single[n]);
    wait_idle();
    reads_before = u_l2.reads;
    foreach (single[n]) begin
      send(n % 4, with_limit(one_lookup(single[n])));
      wait_idle();
    end

    // Below 16 lanes the same lines again, with the lookups their taps need
    if (tc_pkg::TAP_LANES < 16)
      foreach (single[n]) begin
        send(n % 4, with_limit(single[n]));
        wait_idle();
      end
    measured_reads = u_l2.reads - reads_before;

    // Four pipes streaming one-line quads, pipe p in bank p only
    for (int q = 0; q < 4; q++)
      for (int n = 0; n < 16; n++) begin
        own[q].push_back(make_quad(3'(q), 10'(2 * (n % 4) + (q & 1)), 10'(2 * (n / 4) + (q >> 1)), 1, 1));
        if (!claim_lines(own[q][n]))
          fail("latency test lines overfill a set");
      end
    for (int q = 0; q < 4; q++)
      for (int n = 0; n < own[q].size(); n++)
        send(q, own[q][n]);
    wait_idle();
    reads_before = u_l2.reads;
    for (int n = 0; n < 300; n++)
      for (int q = 0; q < 4; q++)
        send(q, with_limit(one_lookup(make_quad(3'(q), 10'(2 * random_range(0, 3) + (q & 1)),
                                                10'(2 * random_range(0, 3) + (q >> 1)), 1, 1))));
    wait_idle();
    measured_reads += u_l2.reads - reads_before;

    // Isolated quads of two, three and four lines
    while (multi.size() < 24) begin
      quad_t      q;
      logic [2:0] slot;
      logic [9:0] tx;
      logic [9:0] ty;
      slot = 3'(multi.size() % 8);
      tx   = 10'(random_range(20, 40));
      ty   = 10'(random_range(20, 40));
      case (multi.size() % 4)
        0:       q = make_quad(slot, tx, ty, 2, 1);
        1:       q = make_quad(slot, tx, ty, 1, 2);
        2:       q = make_quad3(slot, tx, ty);
        default: q = make_quad(slot, tx, ty, 2, 2);
      endcase
      if (claim_lines(q))
        multi.push_back(q);
    end
    foreach (multi[n])
      send(n % 4, multi[n]);
    wait_idle();
    reads_before = u_l2.reads;
    foreach (multi[n]) begin
      send(n % 4, with_limit(multi[n]));
      wait_idle();
    end
    measured_reads += u_l2.reads - reads_before;
    assert (measured_reads == 0)
      else fail($sformatf("%0d line reads while only primed lines were used", measured_reads));
    $display("FIGURE hit_latency_cycles %0d", u_ref.max_hit_latency);

    test_fill_return();
  endtask

  // --------------------------------------------------------------------------
  // Fill to return under hits streamed to the same bank
  // --------------------------------------------------------------------------

  localparam logic [2:0] FILL_SLOT  = 3'd7;
  localparam int         FILL_BOUND = 50;

  quad_t      fill_hits [4][$];
  logic [3:0] fill_pipes = '0;
  int         fill_bank  = 0;

  task automatic fill_stream_loop();
    while (fill_pipes != 4'b0000) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++)
        if (fill_pipes[p])
          while (offer_queue[p].size() < 3)
            send(p, fill_hits[fill_bank][random_range(0, fill_hits[fill_bank].size() - 1)]);
    end
  endtask

  // A one-line quad on the first line of bank from tile (tx, ty) on that is
  // not yet claimed and whose set has a way left
  function automatic quad_t fill_claim(int bank, int tx, int ty);
    quad_t      q;
    logic [9:0] x;
    logic [9:0] y;
    for (int n = 0; n < 256; n++) begin
      x = 10'(tx + 2 * (n % 16) + (bank & 1));
      y = 10'(ty + 2 * (n / 16) + (bank >> 1));
      if (line_claimed.exists({FILL_SLOT, morton(x, y)}))
        continue;
      q = make_quad(FILL_SLOT, x, y, 1, 1);
      if (claim_lines(q))
        return q;
    end
    fail($sformatf("no free set for a fill test line in bank %0d", bank));
    return q;
  endfunction

  // The head of pipe waits for one line of bank, which the L2 holds, while
  // the other three pipes send one-line hits to that bank in every cycle.
  // The time runs from the edge that takes the read's RLAST beat to the
  // edge at which the head's return is sampled.
  task automatic fill_case(int pipe, int bank, output int figure);
    quad_t       head;
    split_t      tiles;
    logic [31:0] line;
    int          id;
    int          waited;
    int          reads_before;
    int          streamed;
    longint      beat_cycle;
    longint      return_cycle;

    head  = fill_claim(bank, 200, 200 + 8 * pipe);
    tiles = split_quad(head.u, head.v);
    line  = line_address(u_ref.shadow[FILL_SLOT], tiles.tx0, tiles.ty0);
    u_l2.held_lines[line] = 1'b1;
    reads_before = u_l2.reads;
    send(pipe, head);

    waited = 0;
    while (u_l2.reads_of(line) == 0 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    id = -1;
    for (int k = 0; k < 32; k++)
      if (u_l2.busy[k] && u_l2.address[k] == line)
        id = k;
    if (id < 0) begin
      fail($sformatf("fill to return: the line of pipe %0d's head in bank %0d was not read", pipe, bank));
      u_l2.held_lines.delete();
      wait_idle();
      figure = 0;
      return;
    end

    fill_bank  = bank;
    fill_pipes = 4'b1111 & ~(4'b0001 << pipe);
    fork
      fill_stream_loop();
    join_none
    cycles(60);

    // Release the line, then find its last beat and the head's return
    u_l2.held_lines.delete(line);
    beat_cycle   = -1;
    return_cycle = -1;
    streamed     = 0;
    waited = 0;
    while (return_cycle < 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
      if (beat_cycle >= 0)
        streamed += $countones(ret_valid & fill_pipes);
      if (beat_cycle < 0 && m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rid == 5'(id) &&
          m_axi_rlast === 1'b1)
        beat_cycle = cycle;
      if (ret_valid[pipe] === 1'b1)
        return_cycle = cycle;
    end
    fill_pipes = 4'b0000;
    wait_idle();

    if (beat_cycle < 0 || return_cycle < beat_cycle) begin
      fail($sformatf("fill to return: pipe %0d bank %0d, last beat at %0d and return at %0d",
                     pipe, bank, beat_cycle, return_cycle));
      figure = 0;
      return;
    end
    figure = int'(return_cycle - beat_cycle);
    $display("fill to return: pipe %0d, bank %0d: %0d cycles, with %0d hits of the other pipes returned",
             pipe, bank, figure, streamed);
    assert (figure <= FILL_BOUND)
      else fail($sformatf("pipe %0d's head returned %0d cycles after the last beat of its line in bank %0d, bound %0d",
                          pipe, figure, bank, FILL_BOUND));
    assert (u_l2.reads - reads_before == 1)
      else fail($sformatf("fill to return: %0d line reads besides the head's line", u_l2.reads - reads_before - 1));
  endtask

  task automatic test_fill_return();
    int figure;
    int worst;

    u_l2.stray_pct = 0;
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 12; n++)
        fill_hits[b].push_back(one_lookup(fill_claim(b, 100, 100)));
      foreach (fill_hits[b][n])
        send(n % 4, fill_hits[b][n]);
    end
    wait_idle();

    worst = 0;
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 4; p++) begin
        fill_case(p, b, figure);
        worst = figure > worst ? figure : worst;
      end
    $display("FIGURE fill_return_cycles %0d", worst);
  endtask

  // --------------------------------------------------------------------------
  // Random one-line hits from four pipes, with bank conflicts
  // --------------------------------------------------------------------------

  task automatic test_conflict();
    int reads_before;
    int returned_before;
    int quads;

    for (int ty = 0; ty < 4; ty++)
      for (int tx = 0; tx < 8; tx++)
        send(tx % 4, make_quad(3'd0, 10'(tx), 10'(ty), 1, 1));
    wait_idle();

    reads_before = u_l2.reads;
    for (int n = 0; n < 1500; n++)
      for (int p = 0; p < 4; p++)
        send(p, make_quad(3'd0, 10'(random_range(0, 7)), 10'(random_range(0, 3)), 1, 1));
    cycles(200);
    returned_before = u_ref.returned_total;
    cycles(2000);
    quads = u_ref.returned_total - returned_before;
    $display("FIGURE random_quads_per_kcycle %0d", quads / 2);
    wait_idle();
    assert (u_l2.reads == reads_before)
      else fail($sformatf("%0d line reads while only primed lines were used", u_l2.reads - reads_before));
  endtask

  // --------------------------------------------------------------------------
  // Two pipes alternating between two banks
  // --------------------------------------------------------------------------

  localparam logic [2:0] PHASE_SLOT = 3'd4;

  int         phase_bank [4]  = '{default: 0};
  int         phase_count [4] = '{default: 0};
  longint     phase_start [4] = '{default: 0};
  logic [3:0] phase_pipes     = '0;

  // Quad n of pipe p is a one-line hit in bank phase_bank[p] for even n and
  // in its neighbour for odd n. Each bank holds four lines in four sets.
  function automatic quad_t phase_quad(int p, int n);
    int bank;
    bank = phase_bank[p] ^ (n % 2);
    return one_lookup(make_quad(PHASE_SLOT, 10'(2 * random_range(0, 3) + (bank & 1)),
                                10'(40 + (bank >> 1)), 1, 1));
  endfunction

  task automatic phase_loop();
    while (phase_pipes != 4'b0000) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++)
        if (phase_pipes[p] && cycle >= phase_start[p])
          while (offer_queue[p].size() < 3) begin
            send(p, phase_quad(p, phase_count[p]));
            phase_count[p]++;
          end
    end
  endtask

  // Pipe second starts offset cycles after pipe first, in the same bank
  // order or the opposite one. Returns quads per 1,000 cycles of both pipes.
  task automatic phase_case(int first, int second, int bank, bit opposite, int offset,
                            output int rate);
    int returned_before;

    phase_bank[first]   = bank;
    phase_bank[second]  = bank ^ int'(opposite);
    phase_count[first]  = 0;
    phase_count[second] = 0;
    phase_start[first]  = cycle + 1;
    phase_start[second] = cycle + 1 + longint'(offset);
    phase_pipes = (4'b0001 << first) | (4'b0001 << second);
    fork
      phase_loop();
    join_none

    cycles(300);
    returned_before = u_ref.returned[first] + u_ref.returned[second];
    cycles(2000);
    rate = (u_ref.returned[first] + u_ref.returned[second] - returned_before) / 2;
    phase_pipes = 4'b0000;
    wait_idle();
    $display("phase: pipes %0d then %0d, %0d cycles apart, banks %0d and %0d in %s order: %0d quads per 1,000 cycles",
             first, second, offset, bank, bank ^ 1, opposite ? "opposite" : "the same", rate);
  endtask

  task automatic test_phase();
    int reads_before;
    int rate;
    int worst;

    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 4; k++)
        send(k, one_lookup(make_quad(PHASE_SLOT, 10'(2 * k + (bank & 1)), 10'(40 + (bank >> 1)), 1, 1)));
    wait_idle();

    reads_before = u_l2.reads;
    worst = 2000;
    for (int opposite = 0; opposite < 2; opposite++) begin
      phase_case(0, 1, 0, opposite[0], 0, rate);
      worst = rate < worst ? rate : worst;
      for (int offset = 1; offset < 3; offset++) begin
        phase_case(0, 1, 0, opposite[0], offset, rate);
        worst = rate < worst ? rate : worst;
        phase_case(1, 0, 0, opposite[0], offset, rate);
        worst = rate < worst ? rate : worst;
      end
      phase_case(3, 2, 2, opposite[0], 1, rate);
      worst = rate < worst ? rate : worst;
    end
    assert (u_l2.reads == reads_before)
      else fail($sformatf("%0d line reads while only primed lines were used", u_l2.reads - reads_before));
    $display("FIGURE phase_quads_per_kcycle %0d", worst);
    assert (worst >= 1800)
      else fail($sformatf("two pipes alternating between two banks return %0d quads per 1,000 cycles, below 1,800",
                          worst));
  endtask

  // --------------------------------------------------------------------------
  // Line placement and replacement
  // --------------------------------------------------------------------------

  // Lines of these tests are named by bank, set and tag, all in one slot
  // that the miss test leaves alone
  localparam logic [2:0] PLACE_SLOT = 3'd5;
  localparam int         PLACE_TAG  = 12'h800;

  int place_pending = '0;

  function automatic logic [19:0] place_code(int bank, int set, int tag);
    return {12'(tag), 6'(set), 2'(bank)};
  endfunction

  function automatic quad_t place_quad(int bank, int set, int tag);
    logic [19:0] m;
    m = place_code(bank, set, tag);
    return make_quad(PLACE_SLOT, morton_x(m), morton_y(m), 1, 1);
  endfunction

  function automatic logic [31:0] place_line(int bank, int set, int tag);
    logic [19:0] m;
    m = place_code(bank, set, tag);
    return line_address(u_ref.shadow[PLACE_SLOT], morton_x(m), morton_y(m));
  endfunction

  // A quad whose 2x2 window starts at an even tile has its four lines in
  // the same set under the same tag, one in each bank. Pixel 0 sits at
  // (3, 3) of the first tile, so that every tile of the window has a tap.
  function automatic quad_t place_quad4(int set, int tag);
    logic [19:0] m;
    logic [11:0] x0;
    logic [11:0] y0;
    quad_t       q;
    m  = place_code(0, set, tag);
    x0 = {morton_x(m), 2'b00};
    y0 = {morton_y(m), 2'b00};
    for (int i = 0; i < 4; i++) begin
      q.u[12*i +: 12] = x0 + 12'((i == 0) ? 3 : random_range(1, 4));
      q.v[12*i +: 12] = y0 + 12'((i == 0) ? 3 : random_range(1, 4));
    end
    q.slot  = PLACE_SLOT;
    q.limit = 0;
    return q;
  endfunction

  task automatic wait_pipes(logic [3:0] pipes, int timeout = 20000);
    int  waited;
    bit  busy;
    waited = 0;
    do begin
      busy = 0;
      for (int p = 0; p < 4; p++)
        if (pipes[p] && (offer_queue[p].size() > 0 || req_valid[p] || u_ref.pending[p].size() > 0))
          busy = 1;
      if (busy) begin
        @(posedge clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("pipes %b not idle after %0d cycles", pipes, timeout));
          busy = 0;
        end
      end
    end while (busy);
    cycles(4);
  endtask

  // Asks for the listed lines of the listed sets, then checks that each was
  // read from the L2 exactly the expected number of times. With banks empty
  // every bank is asked through four-line quads.
  task automatic place_check(int banks [$], int sets [$], int tags [$], int expected, string what);
    int          earlier [$];
    int          bank_list [$];
    int          set_list [$];
    int          tag_list [$];
    logic [31:0] line;
    int          n;
    n = 0;
    foreach (sets[i])
      foreach (tags[k]) begin
        if (banks.size() == 0) begin
          send(n % 4, place_quad4(sets[i], tags[k]));
          for (int b = 0; b < 4; b++) begin
            bank_list.push_back(b);
            set_list.push_back(sets[i]);
            tag_list.push_back(tags[k]);
          end
        end else begin
          send(n % 4, place_quad(banks[i], sets[i], tags[k]));
          bank_list.push_back(banks[i]);
          set_list.push_back(sets[i]);
          tag_list.push_back(tags[k]);
        end
        n++;
      end
    foreach (bank_list[j])
      earlier.push_back(u_l2.reads_of(place_line(bank_list[j], set_list[j], tag_list[j])));
    wait_idle();
    foreach (bank_list[j]) begin
      line = place_line(bank_list[j], set_list[j], tag_list[j]);
      if (u_l2.reads_of(line) - earlier[j] != expected)
        fail($sformatf("%s: bank %0d set %0d tag %h (line %h) read %0d times, expected %0d",
                       what, bank_list[j], set_list[j], tag_list[j], line,
                       u_l2.reads_of(line) - earlier[j], expected));
    end
  endtask

  // Fetch order and a pending way, for three sets of every bank at once.
  // Lines 0 to 3 fill the four ways from the pointer. Line 4 takes the
  // first way and is held pending by the L2 while lines 5 to 8 arrive: 5, 6
  // and 7 replace lines 1 to 3, and 8 skips the pending way and replaces 5.
  // Line 5, asked for again, then replaces line 6.
  // Line 4 is asked for by the second quad of a pipe whose oldest quad
  // waits on a held line elsewhere, so that no pin covers it. Should line 4
  // not be fetched until the oldest quad returns, it replaces line 5 then,
  // and the same lines are held in the end.
  task automatic place_round(int sets [$]);
    int          none [$];
    int          waited;
    int          fetched;
    bit          missing;

    for (int k = 0; k < 4; k++) begin
      foreach (sets[i])
        send(i % 4, place_quad4(sets[i], PLACE_TAG + k));
      wait_idle();
    end
    place_check(none, sets, '{PLACE_TAG, PLACE_TAG + 1, PLACE_TAG + 2, PLACE_TAG + 3}, 0,
                "four lines of one set");

    // Pipe i's oldest quad waits on a line of set i + 3 in bank i, and its
    // next quad asks for line 4 of set i in every bank
    foreach (sets[i]) begin
      u_l2.held_lines[place_line(i, (sets[i] + 3) % 64, PLACE_TAG + 9)] = 1'b1;
      for (int b = 0; b < 4; b++)
        u_l2.held_lines[place_line(b, sets[i], PLACE_TAG + 4)] = 1'b1;
    end
    foreach (sets[i]) begin
      send(i, place_quad(i, (sets[i] + 3) % 64, PLACE_TAG + 9));
      send(i, place_quad4(sets[i], PLACE_TAG + 4));
    end
    waited = 0;
    do begin
      cycles(1);
      waited++;
      missing = 0;
      foreach (sets[i])
        if (u_l2.reads_of(place_line(i, (sets[i] + 3) % 64, PLACE_TAG + 9)) == 0)
          missing = 1;
    end while (missing && waited < 2000);
    assert (!missing)
      else fail("a line of a set with free ways was not fetched for the oldest quad");
    cycles(40);
    fetched = 0;
    foreach (sets[i])
      for (int b = 0; b < 4; b++)
        fetched += u_l2.reads_of(place_line(b, sets[i], PLACE_TAG + 4));
    place_pending += fetched;

    for (int k = 5; k < 9; k++) begin
      foreach (sets[i])
        send(3, place_quad4(sets[i], PLACE_TAG + k));
      wait_pipes(4'b1000);
    end
    u_l2.held_lines.delete();
    wait_idle();

    place_check(none, sets, '{PLACE_TAG + 4, PLACE_TAG + 6, PLACE_TAG + 7, PLACE_TAG + 8}, 0,
                "lines held after a pending way was skipped");
    place_check(none, sets, '{PLACE_TAG + 5}, 1, "line replaced behind a pending way");

    // The pointer moved past the skipped way, so line 5 replaced line 6
    place_check(none, sets, '{PLACE_TAG + 4, PLACE_TAG + 5, PLACE_TAG + 7, PLACE_TAG + 8}, 0,
                "lines held after the pointer passed a pending way");
  endtask

  // A two-line quad over (bank, set, tag) and its neighbour in bank ^ 1
  function automatic quad_t place_pair(int bank, int set, int tag);
    logic [19:0] m;
    m = place_code(bank & 2, set, tag);
    return make_quad(PLACE_SLOT, morton_x(m), morton_y(m), 2, 1);
  endfunction

  // The oldest quad's pin in set a, written one cycle ahead of a miss in
  // set b of the same bank, leaves set b's order alone. Pipe p works alone
  // in bank (p + shift) % 4. Over four misses the pointer of set b passes
  // every way, so it meets the pinned way once.
  task automatic place_pin_beside(int shift, int tag);
    int all_banks [$];
    int sets [$];
    int set_a;
    int set_b;

    set_a = random_range(0, 63);
    set_b = (set_a + random_range(1, 63)) % 64;
    all_banks = '{0, 1, 2, 3};
    sets      = '{set_b, set_b, set_b, set_b};
    for (int p = 0; p < 4; p++)
      send(p, place_quad((p + shift) % 4, set_a, tag));
    wait_idle();
    for (int k = 1; k < 5; k++) begin
      for (int p = 0; p < 4; p++)
        send(p, place_quad((p + shift) % 4, set_b, tag + k));
      wait_idle();
    end
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 4; p++) begin
        send(p, place_quad((p + shift) % 4, set_a, tag));
        send(p, place_quad((p + shift) % 4, set_b, tag + 5 + i));
      end
      wait_idle();
      place_check(all_banks, sets, '{tag + i + 2, tag + i + 3, tag + i + 4, tag + i + 5}, 0,
                  "set held beside a pin in another set");
    end
  endtask

  // A pin holds while its quad waits and other sets of the bank are used.
  // In banks half and half + 2 the oldest quad of pipe (bank + shift) % 4
  // hits line 0 of set s, the oldest, and waits on a held line in the next
  // bank. The other two pipes alternate a hit in set z with a new line of
  // set s: lines 4 to 7 go round the pinned way, so line 7 replaces line 4.
  task automatic place_pin_held(int half, int shift, int tag);
    int          banks [$];
    int          sets [$];
    int          holder [2];
    int          spare [$];
    logic [3:0]  spare_mask;
    int          set_s;
    int          set_z;
    int          pinned_reads [2];
    int          waited;
    bit          missing;
    logic [31:0] line;

    banks = '{half, half + 2};
    set_s = random_range(0, 63);
    set_z = (set_s + random_range(1, 63)) % 64;
    sets  = '{set_s, set_s};
    spare_mask = 4'b1111;
    foreach (banks[i]) begin
      holder[i] = (banks[i] + shift) % 4;
      spare_mask[holder[i]] = 1'b0;
    end
    for (int p = 0; p < 4; p++)
      if (spare_mask[p])
        spare.push_back(p);

    for (int k = 0; k < 4; k++) begin
      foreach (banks[i])
        send(spare[i], place_quad(banks[i], set_s, tag + k));
      wait_idle();
    end
    foreach (banks[i])
      send(spare[i], place_quad(banks[i], set_z, tag + 8));
    wait_idle();

    foreach (banks[i])
      u_l2.held_lines[place_line(banks[i] ^ 1, set_s, tag)] = 1'b1;
    foreach (banks[i])
      send(holder[i], place_pair(banks[i], set_s, tag));
    waited = 0;
    do begin
      cycles(1);
      waited++;
      missing = 0;
      foreach (banks[i])
        if (u_l2.reads_of(place_line(banks[i] ^ 1, set_s, tag)) == 0)
          missing = 1;
    end while (missing && waited < 2000);
    assert (!missing)
      else fail("the held line of a waiting quad was not fetched");
    cycles(10);
    foreach (banks[i])
      pinned_reads[i] = u_l2.reads_of(place_line(banks[i], set_s, tag));

    for (int k = 4; k < 8; k++) begin
      foreach (banks[i])
        send(spare[0], place_quad(banks[i], set_z, tag + 8));
      wait_pipes(spare_mask);
      foreach (banks[i])
        send(spare[1], place_quad(banks[i], set_s, tag + k));
      wait_pipes(spare_mask);
    end
    u_l2.held_lines.delete();
    wait_idle();

    foreach (banks[i]) begin
      line = place_line(banks[i], set_s, tag);
      assert (u_l2.reads_of(line) == pinned_reads[i])
        else fail($sformatf("bank %0d set %0d: line %h read again while pinned by pipe %0d",
                            banks[i], set_s, line, holder[i]));
    end
    place_check(banks, sets, '{tag, tag + 5, tag + 6, tag + 7}, 0,
                "set held around a pinned way");
  endtask

  // Pin on a pending line
  // The entry of x is counted, not checked, because the specification leaves
  // open whether a younger quad's line is fetched while its oldest quad waits.
  int pending_rounds  = 0;
  int pending_entries = 0;

  task automatic place_pin_pending(int bank, int entry, int tag);
    int          fetcher;
    int          holder;
    int          spare;
    int          blockers [3];
    int          set_s;
    int          set_k;
    int          count;
    int          waited;
    int          fetched;
    logic [31:0] line_x;
    logic [31:0] line_z;
    logic [31:0] blocked [$];
    int          banks [$];
    int          sets [$];

    fetcher  = bank;
    holder   = (bank + 1) % 4;
    spare    = (bank + 2) % 4;
    blockers = '{(bank + 3) % 4, spare, holder};
    set_s    = random_range(0, 63);
    banks    = '{bank};
    sets     = '{set_s};
    wait_idle();

    for (int round = 0; round < 2; round++) begin
      line_x = place_line(bank, set_s, tag + 4 * round);
      line_z = place_line(bank ^ 1, set_s, tag + 4 * round);
      u_l2.held_lines[line_x] = 1'b1;
      u_l2.held_lines[line_z] = 1'b1;

      // Lower entries: up to four held lines from each of three pipes in
      // turn, sent back to back, until enough are fetched
      blocked.delete();
      fetched = 0;
      foreach (blockers[i]) begin
        count = entry - fetched < 4 ? entry - fetched : 4;
        for (int k = 0; k < count; k++) begin
          set_k = (set_s + 1 + blocked.size()) % 64;
          blocked.push_back(place_line(bank, set_k, tag + 10 + round));
          u_l2.held_lines[blocked[$]] = 1'b1;
          send(blockers[i], place_quad(bank, set_k, tag + 10 + round));
        end
        waited = 0;
        do begin
          cycles(1);
          waited++;
          fetched = 0;
          foreach (blocked[k])
            fetched += u_l2.reads_of(blocked[k]);
        end while (fetched < blocked.size() && waited < 60);
      end
      cycles(10);

      send(fetcher, place_quad(bank, set_s, tag + 4 * round));
      waited = 0;
      while (u_l2.reads_of(line_x) == 0 && waited < 1000) begin
        cycles(1);
        waited++;
      end
      pending_rounds++;
      for (int id = 0; id < 32; id++)
        if (u_l2.busy[id] && u_l2.address[id] == line_x && id % 8 == entry)
          pending_entries++;
      foreach (blocked[k])
        u_l2.held_lines.delete(blocked[k]);
      wait_pipes(~(4'b0001 << fetcher));

      send(holder, place_pair(bank, set_s, tag + 4 * round));
      waited = 0;
      while (u_l2.reads_of(line_z) == 0 && waited < 1000) begin
        cycles(1);
        waited++;
      end
      assert (u_l2.reads_of(line_x) == 1 && u_l2.reads_of(line_z) == 1)
        else fail($sformatf("pending pin in bank %0d set %0d: held lines of the oldest quads not fetched",
                            bank, set_s));
      cycles(10);

      u_l2.held_lines.delete(line_x);
      wait_pipes(4'b0001 << fetcher);
      for (int k = 1; k < 4; k++) begin
        send(spare, place_quad(bank, set_s, tag + 4 * round + k));
        wait_pipes(4'b0001 << spare);
      end
      u_l2.held_lines.delete();
      wait_idle();

      assert (u_l2.reads_of(line_x) == 1)
        else fail($sformatf("bank %0d set %0d: line %h read %0d times while pipe %0d's oldest quad pinned it pending",
                            bank, set_s, line_x, u_l2.reads_of(line_x), holder));
      place_check(banks, sets, '{tag + 4 * round}, 0, "line pinned while pending");

      // One more line of the set moves the next round's x one way on
      send(spare, place_quad(bank, set_s, tag + 12 + round));
      wait_idle();
    end
  endtask

  // A pin ends when its quad returns: another pipe reads the oldest line
  // of set c, and the next new line still replaces it
  task automatic place_pin_release(int tag);
    int all_banks [$];
    int sets [$];
    int set_c;
    int one [$];

    set_c = random_range(0, 63);
    all_banks = '{0, 1, 2, 3};
    sets      = '{set_c, set_c, set_c, set_c};
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++)
        send(p, place_quad(p, set_c, tag + k));
      wait_idle();
    end
    for (int p = 0; p < 4; p++)
      send((p + 1) % 4, place_quad(p, set_c, tag));
    wait_idle();
    for (int p = 0; p < 4; p++)
      send(p, place_quad(p, set_c, tag + 4));
    wait_idle();
    place_check(all_banks, sets, '{tag + 1, tag + 2, tag + 3, tag + 4}, 0,
                "set held after a pin was released");
    one = '{tag};
    place_check(all_banks, sets, one, 1, "line replaced after its pin was released");
  endtask

  // While the oldest quad of a pipe finds no way in a bank, no line of that
  // bank is fetched for a quad that is not the oldest of its pipe. Pipe
  // bank sends four quads back to back, which fill the four ways of set s
  // with lines that the L2 holds. The oldest quad of the next pipe then
  // misses a fifth line of set s. That pipe and the two others send quads
  // missing other sets of the bank, the other two behind oldest quads that
  // wait on held lines in the next bank. No line of the bank may be read
  // until the L2 answers.
  task automatic place_refusal(int bank, int tag);
    int holder;
    int blocked;
    int others [2];
    int set_s;
    int waited;
    int fetched;
    int mark;
    int reads;

    holder  = bank;
    blocked = (bank + 1) % 4;
    others  = '{(bank + 2) % 4, (bank + 3) % 4};
    set_s   = random_range(0, 63);
    wait_idle();

    // The four quads take one lookup each, so that all four are looked up
    // before the first parks. Below 16 lanes a quad of several lookups
    // would leave the last ones to a replay that waits on the held lines.
    for (int k = 0; k < 4; k++) begin
      u_l2.held_lines[place_line(bank, set_s, tag + k)] = 1'b1;
      send(holder, one_lookup(place_quad(bank, set_s, tag + k)));
    end
    waited = 0;
    do begin
      cycles(1);
      waited++;
      fetched = 0;
      for (int k = 0; k < 4; k++)
        fetched += u_l2.reads_of(place_line(bank, set_s, tag + k));
    end while (fetched < 4 && waited < 1000);
    if (fetched != 4) begin
      fail($sformatf("refusal in bank %0d: %0d of the four held lines of set %0d were fetched",
                     bank, fetched, set_s));
      u_l2.held_lines.delete();
      wait_idle();
      return;
    end
    cycles(20);

    mark = u_l2.bank_reads[bank];
    send(blocked, place_quad(bank, set_s, tag + 4));
    cycles(40);
    for (int k = 0; k < 3; k++)
      send(blocked, place_quad(bank, (set_s + 1 + k) % 64, tag + 5 + k));
    foreach (others[i]) begin
      u_l2.held_lines[place_line((bank + 1) % 4, set_s, tag + 8 + i)] = 1'b1;
      send(others[i], place_quad((bank + 1) % 4, set_s, tag + 8 + i));
      send(others[i], place_quad(bank, (set_s + 4 + i) % 64, tag + 10 + i));
    end
    cycles(300);
    reads = u_l2.bank_reads[bank] - mark;
    u_l2.held_lines.delete();
    wait_idle();
    $display("refusal in bank %0d set %0d: %0d reads of the bank while the oldest quad of pipe %0d had no way",
             bank, set_s, reads, blocked);
    assert (reads == 0)
      else fail($sformatf("bank %0d: %0d lines fetched for quads behind the oldest while pipe %0d's oldest quad had no way in set %0d",
                          bank, reads, blocked, set_s));
  endtask

  task automatic test_placement();
    int sets [$];
    int tag;

    u_l2.latency_min  = 4;
    u_l2.latency_max  = 12;
    u_l2.ar_ready_pct = 80;
    u_l2.r_idle_pct   = 10;
    u_l2.stray_pct    = 0;
    for (int p = 0; p < 4; p++)
      gap_pct[p] = 0;

    // Every set of every bank, three sets at a time
    for (int first = 0; first < 64; first += 3) begin
      sets.delete();
      for (int s = first; s < first + 3 && s < 64; s++)
        sets.push_back(s);
      place_round(sets);
    end
    $display("placement: %0d of 256 lines held pending behind a waiting quad", place_pending);

    // Pins, with every pipe in every bank
    tag = PLACE_TAG + 16;
    for (int shift = 0; shift < 4; shift++) begin
      place_pin_beside(shift, tag);
      tag += 16;
    end
    for (int shift = 0; shift < 4; shift++)
      for (int half = 0; half < 2; half++) begin
        place_pin_held(half, shift, tag);
        tag += 16;
      end
    place_pin_release(tag);
    for (int entry = 0; entry < 8; entry++) begin
      tag += 16;
      place_pin_pending(entry % 4, entry, tag);
    end
    $display("placement: %0d of %0d pending pins in the miss entry aimed at", pending_entries, pending_rounds);

    // Refused oldest quads, one bank at a time
    for (int bank = 0; bank < 4; bank++) begin
      tag += 16;
      place_refusal(bank, tag);
    end
  endtask

  // --------------------------------------------------------------------------
  // Misses, replays, full miss queues after an invalidate, pin pressure
  // --------------------------------------------------------------------------

  task automatic test_miss();
    logic [9:0] tx;
    logic [9:0] ty;

    // Random misses, slow and interleaved answers, stray beats
    u_l2.latency_min  = 5;
    u_l2.latency_max  = 150;
    u_l2.ar_ready_pct = 60;
    u_l2.r_idle_pct   = 30;
    u_l2.stray_pct = 3;
    mix_area  = 48;
    mix_slots = 4;
    for (int p = 0; p < 4; p++)
      gap_pct[p] = 20;
    for (int n = 0; n < 250; n++)
      for (int p = 0; p < 4; p++)
        send(p, random_quad());

    // Invalidate while quads wait, then only new lines: every bank's miss
    // queue fills and younger quads are refused
    cycles(400);
    invalidate();
    u_l2.latency_min = 80;
    u_l2.latency_max = 200;
    for (int p = 0; p < 4; p++)
      gap_pct[p] = 0;
    for (int n = 0; n < 60; n++)
      for (int p = 0; p < 4; p++)
        send(p, make_quad(3'(p), 10'(100 + 2 * random_range(0, 60)), 10'(100 + 2 * random_range(0, 60)), 2, 2));
    wait_idle();
    for (int b = 0; b < 4; b++)
      if (u_l2.max_bank_outstanding[b] < 8)
        $display("note: bank %0d never had eight reads outstanding", b);

    // Pin pressure: every quad's four lines in set 0 of the four banks,
    // sixteen lines for each set of four ways
    u_l2.latency_min = 10;
    u_l2.latency_max = 60;
    for (int n = 0; n < 50; n++)
      for (int p = 0; p < 4; p++) begin
        tx = 10'(16 * random_range(0, 3));
        ty = 10'(16 * random_range(0, 1));
        send(p, make_quad(3'(random_range(0, 1)), tx, ty, 2, 2));
      end
    wait_idle();

    test_placement();
  endtask

  // --------------------------------------------------------------------------
  // BASE writes and invalidates during traffic
  // --------------------------------------------------------------------------

  task automatic test_commit();
    int          slot;
    int          reads_during;
    logic [31:0] value;

    u_l2.latency_min = 5;
    u_l2.latency_max = 60;
    mix_area  = 6;
    mix_slots = 8;
    for (int p = 0; p < 4; p++)
      gap_pct[p] = 10;
    traffic_start();
    reads_during = 0;

    for (int n = 0; n < 12; n++) begin
      cycles(random_range(100, 300));
      slot  = random_range(0, 7);
      value = random32();
      case (n % 4)
        0: set_base(slot, value);
        1: invalidate();
        2: reg_write(REG_BASE0 + 8'(4 * slot), value, 4'(random_range(1, 15)));
        default: begin
          // A second write waits for the first commit; a read is answered
          u_axil.write_post(REG_BASE0 + 8'(4 * slot), value, 4'hF);
          u_axil.write_post(REG_BASE0 + 8'(4 * ((slot + 1) % 8)), random32(), 4'hF);
          cfg_cycles(2);
          reg_check(REG_ID, ID_VALUE, "ID during a commit");
          if (u_axil.writes_done < u_axil.writes_posted)
            reads_during++;
          u_axil.wait_writes();
        end
      endcase
      reg_check(REG_BASE0 + 8'(4 * slot), u_ref.shadow[slot], "BASE after its write");
    end
    traffic_stop();
    $display("reads answered during a commit: %0d", reads_during);
    assert (reads_during > 0)
      else fail("no register read was answered while a commit was pending");
  endtask

  // --------------------------------------------------------------------------
  // Each reset alone, and both, in mid-traffic
  // --------------------------------------------------------------------------

  // Quads stay offered across the reset, and a register read starts in the
  // first cycle after it
  task automatic core_reset_release();
    at_phase(random_phase());
    rst_n = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID in the first cycle after core reset", 32'hFFFF_FFFF, 1'b1);
    wait_core_ready();
  endtask

  task automatic core_reset_pulse(int low_cycles);
    at_phase(random_phase());
    rst_n = 1'b0;
    cycles(low_cycles);
    core_reset_release();
  endtask

  task automatic test_reset();
    int mark;

    u_l2.latency_min = 5;
    u_l2.latency_max = 80;
    mix_area  = 10;
    mix_slots = 8;
    traffic_start();
    cycles(300);

    // Core reset: the register side keeps its values and answers
    at_phase(random_phase());
    rst_n = 1'b0;
    reg_check(REG_BASE0 + 8'd8, u_ref.shadow[2], "BASE2 during core reset");
    cfg_cycles(8);
    reg_check(REG_STATUS, 32'h4, "STATUS during core reset", 32'h4);
    at_phase(random_phase());
    rst_n = 1'b1;
    wait_core_ready();
    cfg_cycles(10);
    reg_check(REG_STATUS, 32'h0, "STATUS after core reset", 32'h4);
    cycles(200);

    // Core reset during a commit: the response comes at once
    u_axil.write_post(REG_BASE0 + 8'd20, random32(), 4'hF);
    for (int n = 0; n < 40 && req_ready != 4'b0000; n++)
      cycles(1);
    cycles(random_range(0, 6));
    at_phase(random_phase());
    rst_n = 1'b0;
    mark = 0;
    while (u_axil.writes_done < u_axil.writes_posted && mark < 24) begin
      cfg_cycles(1);
      mark++;
    end
    assert (u_axil.writes_done == u_axil.writes_posted)
      else fail("write response held during core reset");
    cycles(10);
    core_reset_release();
    cycles(200);

    // A write during core reset is used from the first quad after it
    at_phase(random_phase());
    rst_n = 1'b0;
    cycles(3);
    mark = int'(cycle);
    set_base(6, random32());
    assert (int'(cycle) - mark <= 48)
      else fail("write response held during core reset");
    core_reset_release();
    cycles(200);

    // Register reset alone in traffic, and an access in its first cycle after
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b0;
    cfg_cycles(random_range(2, 8));
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID in the first cycle after register reset", 32'hFFFF_FFFF, 1'b1);
    for (int s = 0; s < 8; s++)
      reg_check(REG_BASE0 + 8'(4 * s), 32'h0, "BASE after register reset");
    reg_check(REG_ERROR_ADDR, 32'h0, "ERROR_ADDR after register reset");
    status_clear();
    program_bases();
    cycles(200);

    // Register reset during a commit: the committed copy stays whole
    u_axil.write_post(REG_BASE0 + 8'd8, random32(), 4'hF);
    for (int n = 0; n < 40 && req_ready != 4'b0000; n++)
      cycles(1);
    cycles(random_range(0, 10));
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b1;
    reg_write(REG_BASE0 + 8'd8, random32(), 4'hF, 1'b1);
    status_clear();
    program_bases();
    cycles(200);

    // Both resets, register side released first, with a write in between
    at_phase(random_phase());
    rst_n = 1'b0;
    cycles(3);
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b0;
    cfg_cycles(4);
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b1;
    mark = int'(cycle);
    reg_write(REG_BASE0 + 8'd4, random32(), 4'hF, 1'b1);
    assert (int'(cycle) - mark <= 48)
      else fail("write response held during core reset");
    core_reset_release();
    status_clear();
    cycles(200);

    // Both resets, core released first: ready waits for the register side,
    // and the reset values are loaded
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b0;
    at_phase(random_phase());
    rst_n = 1'b0;
    cycles(4);
    at_phase(random_phase());
    rst_n = 1'b1;
    cycles(30);
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID in the first cycle after register reset", 32'hFFFF_FFFF, 1'b1);
    wait_core_ready();
    status_clear();
    cycles(200);
    program_bases();

    // More core resets at other phases and lengths, one shorter than a cycle
    for (int n = 0; n < 3; n++) begin
      cycles(random_range(50, 250));
      core_reset_pulse(random_range(1, 12));
    end
    cycles(random_range(50, 150));
    at_phase(0.3);
    rst_n = 1'b0;
    #(0.4 * period_ns);
    rst_n = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID in the first cycle after a short core reset", 32'hFFFF_FFFF, 1'b1);
    wait_core_ready();
    cycles(200);
    traffic_stop();
  endtask

  // --------------------------------------------------------------------------
  // AXI4 error responses
  // --------------------------------------------------------------------------

  // First tile from (tx, ty) on in slot 1 whose line the L2 answers with an
  // error, or without one
  function automatic logic [9:0] error_tile(logic [9:0] tx, logic [9:0] ty, bit want_error);
    logic [31:0] line;
    for (int n = 0; n < 200; n++) begin
      line = line_address(u_ref.shadow[1], tx + 10'(n), ty);
      if (l2_line_error(line, l2_err_seed, l2_err_permille) == want_error)
        return tx + 10'(n);
    end
    fail("no tile with the wanted L2 answer");
    return tx;
  endfunction

  task automatic wait_error_sync();
    wait_idle();
    while (int'(cycle) - int'(u_l2.last_error_cycle) < 2 * 9)
      cycles(1);
  endtask

  task automatic test_error();
    logic [9:0]  t1;
    logic [9:0]  t2;
    logic [9:0]  t3;
    logic [31:0] first_line;

    u_l2.latency_min  = 5;
    u_l2.latency_max  = 60;
    u_l2.stray_pct = 3;
    change_l2(32'h2, 32'h1234, 32'd300);
    status_clear();

    // The first error line is captured
    t1 = error_tile(10'd40, 10'd7, 1);
    first_line = line_address(u_ref.shadow[1], t1, 10'd7);
    send(0, make_quad(3'd1, t1, 10'd7, 1, 1));
    wait_error_sync();
    reg_check(REG_STATUS, 32'h1, "STATUS after an error line", 32'h1);
    reg_check(REG_ERROR_ADDR, first_line, "ERROR_ADDR after the first error line");

    // Later errors keep the first address
    t2 = error_tile(t1 + 10'd1, 10'd7, 1);
    send(1, make_quad(3'd1, t2, 10'd7, 1, 1));
    send(2, make_quad(3'd1, t1, 10'd7, 2, 2));
    mix_area  = 24;
    mix_x0    = 30;
    mix_slots = 4;
    for (int n = 0; n < 150; n++)
      for (int p = 0; p < 4; p++)
        send(p, random_quad());
    wait_error_sync();
    reg_check(REG_ERROR_ADDR, first_line, "ERROR_ADDR after more error lines");

    // W1C needs the bit and its byte strobe; stray beats never set ERROR
    reg_write(REG_STATUS, 32'h1, 4'h0);
    reg_check(REG_STATUS, 32'h1, "STATUS after a write without strobe", 32'h1);
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS, 32'h1, "STATUS after clearing RULE only", 32'h1);
    reg_write(REG_STATUS, 32'h1);
    error_mark = u_l2.error_beats;
    cycles(300);
    reg_check(REG_STATUS, 32'h0, "STATUS after W1C and stray beats", 32'h1);

    // The next new error line is captured again
    t3 = error_tile(10'd200, 10'd9, 1);
    send(3, make_quad(3'd1, t3, 10'd9, 1, 1));
    wait_error_sync();
    reg_check(REG_STATUS, 32'h1, "STATUS after a new error line", 32'h1);
    reg_check(REG_ERROR_ADDR, line_address(u_ref.shadow[1], t3, 10'd9), "ERROR_ADDR after W1C");

    // A core reset leaves STATUS alone
    core_reset_pulse(10);
    cfg_cycles(12);
    reg_check(REG_STATUS, 32'h1, "STATUS after core reset", 32'h1);
    reg_check(REG_ERROR_ADDR, line_address(u_ref.shadow[1], t3, 10'd9), "ERROR_ADDR after core reset");

    // Lines are fetched again after an invalidate and after a BASE commit
    send(0, make_quad(3'd1, t1, 10'd7, 1, 1));
    send(1, make_quad(3'd1, t2, 10'd7, 1, 1));
    change_l2(32'h2, 32'h1234, 32'd0);
    send(0, make_quad(3'd1, t1, 10'd7, 1, 1));
    send(1, make_quad(3'd1, t2, 10'd7, 1, 1));
    send(2, make_quad(3'd1, t3, 10'd9, 2, 2));
    wait_idle();
    l2_err_seed     = 32'h777;
    l2_err_permille = 32'd200;
    set_base(1, u_ref.shadow[1]);
    for (int n = 0; n < 100; n++)
      for (int p = 0; p < 4; p++)
        send(p, random_quad());
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic test_regs();
    logic [31:0] addr;

    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(8'h0F, ID_VALUE, "ID with address bits 1:0 set");
    reg_check(REG_CONTROL, 32'h0, "CONTROL");
    reg_check(REG_STATUS, 32'h0, "STATUS after bring-up");
    reg_check(REG_ERROR_ADDR, 32'h0, "ERROR_ADDR reset value");
    for (int s = 0; s < 8; s++)
      reg_check(REG_BASE0 + 8'(4 * s), u_ref.shadow[s], "BASE as programmed");

    // BASE[4:0] read zero, strobes select bytes
    set_base(3, 32'hFFFF_FFFF);
    reg_check(REG_BASE0 + 8'd12, 32'hFFFF_FFE0, "BASE3 written with ones");
    reg_write(REG_BASE0 + 8'd12, 32'h1234_5678, 4'b0101);
    reg_check(REG_BASE0 + 8'd12, 32'hFF34_FF60, "BASE3 after a strobed write");
    set_base(5, 32'h4000_0FF0);
    reg_check(REG_BASE0 + 8'd20, 32'h4000_0FE0, "unaligned BASE5");
    set_base(6, 32'hFFFF_F000);

    // Read-only and unused addresses
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_ERROR_ADDR, 32'hFFFF_FFFF);
    reg_check(REG_ERROR_ADDR, 32'h0, "ERROR_ADDR after a write");
    reg_write(REG_CONTROL, 32'h0);
    reg_check(REG_CONTROL, 32'h0, "CONTROL after writing zero");
    for (int a = 8'h10; a < 8'h20; a += 4) begin
      reg_write(8'(a), random32());
      reg_check(8'(a), 32'h0, "unused address");
    end
    for (int n = 0; n < 6; n++) begin
      addr = 32'(8'h40 + 4 * random_range(0, 47));
      reg_write(8'(addr), random32());
      reg_check(8'(addr), 32'h0, "unused address");
    end

    // Quads on every slot, with wrapping line addresses in slot 6
    mix_area = 8;
    for (int n = 0; n < 60; n++)
      for (int p = 0; p < 4; p++)
        send(p, random_quad());
    for (int n = 0; n < 16; n++)
      send(n % 4, make_quad(3'd6, 10'(random_range(700, 1023)), 10'(random_range(700, 1023)),
                            random_range(1, 2), random_range(1, 2)));
    wait_idle();

    // STATUS: both sticky bits set, each cleared alone, CORE_RESET read only
    change_l2(32'h5, 32'h99, 32'd1000);
    send(0, make_quad(3'd0, 10'd3, 10'd3, 1, 1));
    send(1, make_wild_quad(3'd0));
    send(1, make_quad(3'd2, 10'd0, 10'd0, 1, 1));
    send(1, '{u: {12'd40, 12'd0, 12'd0, 12'd0}, v: '0, slot: 3'd2, limit: 8'd0});
    wait_error_sync();
    cfg_cycles(12);
    reg_check(REG_STATUS, 32'h3, "STATUS with ERROR and RULE");
    reg_write(REG_STATUS, 32'h4);
    reg_check(REG_STATUS, 32'h3, "STATUS after writing CORE_RESET");
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS, 32'h1, "STATUS after clearing RULE");
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, 32'h0, "STATUS after clearing ERROR");
    rule_mark  = u_ref.rule_quads;
    odd_mark   = u_ref.odd_quads;
    error_mark = u_l2.error_beats;
    change_l2(32'h5, 32'h99, 32'd0);

    // Test mode with shift off bypasses the reset synchronizers: the
    // register side answers as usual, and a register reset acts and ends
    // at the pin
    wait_idle();
    test_mode = 1'b1;
    cfg_cycles(2);
    reg_check(REG_ID, ID_VALUE, "ID in test mode");
    set_base(4, 32'h1357_9BC0);
    reg_check(REG_BASE0 + 8'd16, 32'h1357_9BC0, "BASE4 written in test mode");
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b0;
    cfg_cycles(2);
    at_cfg_phase(random_phase());
    cfg_rst_n = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID in the first cycle after a register reset in test mode",
              32'hFFFF_FFFF, 1'b1);
    reg_check(REG_BASE0 + 8'd16, 32'h0, "BASE4 after a register reset in test mode");
    test_mode = 1'b0;
    status_clear();
    program_bases();
  endtask

  // --------------------------------------------------------------------------
  // Stamp window
  // --------------------------------------------------------------------------

  // Hits on the lines that the stamp test primes
  function automatic quad_t stamp_hit();
    return make_quad(3'd0, 10'(4 + random_range(0, 11)), 10'(random_range(0, 3)), 1, 1);
  endfunction

  logic [3:0] stream_pipes = '0;

  task automatic stream_loop();
    while (stream_pipes != 4'b0000) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++)
        if (stream_pipes[p])
          while (offer_queue[p].size() < 3)
            send(p, stamp_hit());
    end
  endtask

  // The oldest quad of a pipe waits at the stamp limit while younger quads
  // of that pipe, taken hundreds of stamps later, are in flight behind it.
  // Quad first waits on line_first, and quad second, right behind it, on
  // line_second. Six hits follow, 60 cycles apart, while the other pipes
  // stream. Once line_first is answered, first returns and second becomes
  // the oldest, replays with the hits behind it and waits again, so the
  // stamp limit must now count from second and not from any hit.
  task automatic stamp_spread(int blocked, int tile);
    logic [31:0] line_first;
    logic [31:0] line_second;
    int          mark;
    int          waited;

    wait_idle();
    line_first  = line_address(u_ref.shadow[0], 10'(tile), 10'd600);
    line_second = line_address(u_ref.shadow[0], 10'(tile + 1), 10'd600);
    u_l2.held_lines[line_first]  = 1'b1;
    u_l2.held_lines[line_second] = 1'b1;
    mark = u_ref.stamp_stall_cycles;
    send(blocked, make_quad(3'd0, 10'(tile), 10'd600, 1, 1));
    send(blocked, make_quad(3'd0, 10'(tile + 1), 10'd600, 1, 1));
    stream_pipes = 4'b1111 & ~(4'b0001 << blocked);
    fork
      stream_loop();
    join_none
    for (int n = 0; n < 6; n++) begin
      cycles(60);
      send(blocked, stamp_hit());
    end
    waited = 0;
    while (u_ref.stamp_stall_cycles - mark < 50 && waited < 3000) begin
      cycles(1);
      waited++;
    end

    u_l2.held_lines.delete(line_first);
    mark = u_ref.stamp_stall_cycles;
    cycles(300);
    u_l2.held_lines.delete();
    wait_pipes(4'b0001 << blocked);
    stream_pipes = 4'b0000;
    wait_idle(20000);
    $display("stamp spread: pipe %0d, ready held low %0d cycles behind the second quad",
             blocked, u_ref.stamp_stall_cycles - mark);
    assert (u_ref.stamp_stall_cycles - mark >= 150)
      else fail($sformatf("stamp spread: pipe %0d never held the stamp limit behind its second quad", blocked));
  endtask

  // The oldest quad holds the stamp window while it is refused over and
  // over. Quad first of pipe blocked waits on a held line and parks, and
  // quad refused behind it waits unissued. The holder pipe then sends a
  // dozen hits and fills the four ways of refused's set with held lines,
  // and the other two pipes stream. Once first returns, refused is the oldest
  // and is refused at every replay, with its stamp zero in its low eight
  // bits, so that the hub must go on counting from its stamp.
  task automatic stamp_refusal(int blocked, int target);
    int          holder;
    int          bank;
    int          set_s;
    int          gap;
    int          mark;
    int          waited;
    int          fetched;
    int          reads;
    logic [31:0] line_first;

    holder = (blocked + 1) % 4;
    bank   = (blocked + 2) % 4;
    set_s  = 40 + blocked;
    wait_idle();
    gap = ((target - 1 - u_ref.accept_index) % 1024 + 1024) % 1024;
    for (int n = 0; n < gap; n++)
      send(holder, stamp_hit());
    wait_idle();

    line_first = place_line((bank + 1) % 4, set_s, PLACE_TAG + 16);
    u_l2.held_lines[line_first] = 1'b1;
    send(blocked, place_quad((bank + 1) % 4, set_s, PLACE_TAG + 16));
    cycles(20);
    send(blocked, place_quad(bank, set_s, PLACE_TAG + 4));
    cycles(4);
    for (int n = 0; n < 12; n++)
      send(holder, stamp_hit());
    for (int k = 0; k < 4; k++) begin
      u_l2.held_lines[place_line(bank, set_s, PLACE_TAG + k)] = 1'b1;
      send(holder, one_lookup(place_quad(bank, set_s, PLACE_TAG + k)));
    end
    waited = 0;
    do begin
      cycles(1);
      waited++;
      fetched = 0;
      for (int k = 0; k < 4; k++)
        fetched += u_l2.reads_of(place_line(bank, set_s, PLACE_TAG + k));
    end while (fetched < 4 && waited < 1000);
    assert (fetched == 4)
      else fail($sformatf("stamp refusal: %0d of the four held lines of set %0d were fetched",
                          fetched, set_s));
    stream_pipes = 4'b1111 & ~(4'b0001 << blocked) & ~(4'b0001 << holder);
    fork
      stream_loop();
    join_none

    // First returns once the window has been full for a while
    mark = u_ref.stamp_stall_cycles;
    waited = 0;
    while (u_ref.stamp_stall_cycles - mark < 100 && waited < 3000) begin
      cycles(1);
      waited++;
    end
    u_l2.held_lines.delete(line_first);
    waited = 0;
    while (u_ref.pending[blocked].size() > 1 && waited < 1000) begin
      cycles(1);
      waited++;
    end

    // Refused is now the oldest and no way of its set may be taken
    mark  = u_ref.stamp_stall_cycles;
    reads = u_l2.bank_reads[bank];
    cycles(200);
    reads = u_l2.bank_reads[bank] - reads;
    $display("stamp refusal: pipe %0d refused from stamp %0d, ready held low %0d of 200 cycles, %0d reads of bank %0d, lead reached %0d",
             blocked, target, u_ref.stamp_stall_cycles - mark, reads, bank, u_ref.max_lead);
    assert (u_ref.stamp_stall_cycles - mark >= 190)
      else fail($sformatf("stamp refusal: pipe %0d's refused oldest quad did not hold the window", blocked));
    assert (reads == 0)
      else fail($sformatf("stamp refusal: %0d lines of bank %0d fetched while pipe %0d's oldest quad had no way",
                          reads, bank, blocked));
    u_l2.held_lines.delete();
    stream_pipes = 4'b0000;
    wait_idle(20000);
  endtask

  // Stamp limit behind a lost grant
  // Pattern digit k below 4 is a hit in bank k, and any other a miss in
  // bank k - 4, whose tag write decides which lookups of second lose a grant.
  task automatic stamp_successor(int front, int turn, string pattern, int target);
    int          back;
    int          streamer;
    int          misses;
    int          tag;
    int          gap;
    int          mark;
    int          waited;
    logic [19:0] code;
    logic [31:0] line_held;
    quad_t       second;

    back     = (front + 1) % 4;
    streamer = (front + 2) % 4;
    tag      = PLACE_TAG + 256 + 4 * turn;
    code     = place_code(1, 57, tag + 1);
    second.u     = {4{morton_x(code), 2'd3}};
    second.v     = {4{morton_y(code), 2'd3}};
    second.slot  = PLACE_SLOT;
    second.limit = '0;

    // Lines that must hit, then the stamp of first
    wait_idle();
    send(front, second);
    for (int k = 0; k < 4; k++) begin
      if (k < 3)
        send(front, place_quad(k, 56, tag));
      send(front, place_quad(k, 58, tag + 2));
    end
    wait_idle();
    gap = ((target - u_ref.accept_index) % 1024 + 1024) % 1024;
    for (int n = 0; n < gap; n++)
      send(streamer, stamp_hit());
    wait_idle();

    line_held = place_line(3, 56, tag);
    u_l2.held_lines[line_held] = 1'b1;
    send(front, place_quad4(56, tag));
    send(front, second);
    cycles(20);
    send(back, place_quad(3, 56, tag));
    cycles(20);
    misses = 0;
    foreach (pattern[i]) begin
      if (pattern[i] < "4") begin
        send(back, place_quad(pattern[i] - "0", 58, tag + 2));
      end else begin
        send(back, place_quad(pattern[i] - "4", 59 + misses, tag + 3));
        misses++;
      end
    end

    // The lead climbs to the limit over first
    stream_pipes = 4'b0001 << streamer;
    fork
      stream_loop();
    join_none
    mark   = u_ref.stamp_stall_cycles;
    waited = 0;
    while (u_ref.stamp_stall_cycles - mark < 20 && waited < 3000) begin
      cycles(1);
      waited++;
    end
    assert (u_ref.stamp_stall_cycles - mark >= 20)
      else fail($sformatf("stamp successor %0d: ready never fell for the stamp window", turn));

    u_l2.held_lines.delete(line_held);
    wait_pipes((4'b0001 << front) | (4'b0001 << back), 2000);
    stream_pipes = 4'b0000;
    wait_idle(20000);
    $display("stamp successor %0d: pipe %0d's quads from stamp %0d, pipe %0d behind them with %s, lead reached %0d",
             turn, front, target, back, pattern, u_ref.max_lead);
  endtask

  task automatic test_stamp();
    logic [31:0] line;
    int          base;
    int          gap;
    int          mark;
    int          waited;
    int          blocked;
    int          streamer;
    int          kept;
    int          start;

    for (int p = 1; p < 4; p++)
      for (int n = 0; n < 16; n++)
        send(p, make_quad(3'd0, 10'(4 * p + n % 4), 10'(n / 4), 1, 1));
    wait_idle();

    // Each pipe in turn waits on one slow line while the others stream hits.
    // Turns start 896 stamps apart, so a pipe's two turns start 512 apart
    // (modulo 1024) and its stamps lie once in each half of the range, and
    // some turns cross the wrap of the counter. Each pipe's turns are moved
    // by 37 stamps more than the last pipe's, so that every low bit of the
    // waiting stamp is zero in some turn.
    base = u_ref.accept_index;
    for (int turn = 0; turn < 8; turn++) begin
      blocked  = turn % 4;
      streamer = (blocked + 1) % 4;
      start    = base + 896 * turn + 37 * blocked;
      gap = ((start - u_ref.accept_index) % 1024 + 1024) % 1024;
      $display("stamp turn %0d: %0d stamps of padding", turn, gap);
      for (int n = 0; n < gap; n++)
        send(streamer, make_quad(3'd0, 10'(4 + random_range(0, 11)), 10'(random_range(0, 3)), 1, 1));
      wait_idle();

      line = line_address(u_ref.shadow[0], 10'(500 + turn), 10'd500);
      u_l2.held_lines[line] = 1'b1;
      u_ref.max_lead      = 0;
      u_ref.max_rise_wait = 0;
      u_ref.min_rise_lead = 1024;
      mark = u_ref.stamp_stall_cycles;
      send(blocked, make_quad(3'd0, 10'(500 + turn), 10'd500, 1, 1));
      for (int n = 0; n < 100; n++)
        send(blocked, make_quad(3'd0, 10'(4 + n % 12), 10'(random_range(0, 3)), 1, 1));
      for (int p = 0; p < 4; p++)
        if (p != blocked)
          for (int n = 0; n < 450; n++)
            send(p, make_quad(3'd0, 10'(4 + random_range(0, 11)), 10'(random_range(0, 3)), 1, 1));

      // The slow line is answered once ready has been held low for the window
      waited = 0;
      while (u_ref.stamp_stall_cycles - mark < 150 && waited < 3000) begin
        cycles(1);
        waited++;
      end

      // Quads go on entering the window behind a waiting head until it is full
      kept = u_ref.pending[blocked].size();
      assert (kept >= 64)
        else fail($sformatf("stamp turn %0d: pipe %0d took only %0d quads while its oldest waited",
                            turn, blocked, kept));
      u_l2.held_lines.delete();
      wait_idle(20000);
      $display("stamp turn %0d: pipe %0d waited from stamp %0d with %0d quads taken, lead reached %0d, ready held low %0d cycles, rose %0d cycles after the lead fell below %0d, at a lead of %0d",
               turn, blocked, start % 1024, kept, u_ref.max_lead,
               u_ref.stamp_stall_cycles - mark, u_ref.max_rise_wait, u_ref.stamp_limit,
               u_ref.min_rise_lead);
      assert (u_ref.max_lead >= u_ref.stamp_limit)
        else fail($sformatf("stamp turn %0d: lead reached only %0d", turn, u_ref.max_lead));
      assert (u_ref.stamp_stall_cycles - mark >= 150)
        else fail($sformatf("stamp turn %0d: ready never fell for the stamp window", turn));
    end

    for (int p = 0; p < 4; p++)
      stamp_spread(p, 600 + 10 * p);

    for (int p = 0; p < 4; p++)
      stamp_refusal(p, 256 * p);

    // Every second loss costs a home three cycles instead of two, so each
    // pipe is tried with a pattern for either cost of the first loss. The
    // stamp of second has bit 3 clear in every turn.
    for (int turn = 0; turn < 8; turn++)
      stamp_successor(turn / 2, turn, turn % 2 ? "414" : "417", 128 * turn + 66);
  endtask

  // --------------------------------------------------------------------------
  // Quads that break the 5x5 rule or wrap at 4095
  // --------------------------------------------------------------------------

  task automatic test_rule();
    quad_t q;
    int    far_count;
    int    step_count;

    // Well-formed quads across the wrap never set RULE
    mix_wrap_pct = 60;
    mix_area     = 8;
    for (int n = 0; n < 100; n++)
      for (int p = 0; p < 4; p++)
        send(p, random_quad());
    wait_idle();
    status_check("after well-formed wrapping quads");

    // One quad with taps outside its window
    send(2, '{u: {12'd4095, 12'd9, 12'd1, 12'd0}, v: {12'd0, 12'd0, 12'd4094, 12'd0},
              slot: 3'd3, limit: 8'd0});
    wait_idle();
    status_check("after one rule-breaking quad");
    status_clear();

    // Any coordinates
    mix_wild_pct = 50;
    mix_wrap_pct = 20;
    for (int n = 0; n < 200; n++)
      for (int p = 0; p < 4; p++)
        send(p, random_quad());
    wait_idle();

    // For every bit of the plus-one tile compare, on both axes and for every
    // pair of first and far pixel, a pixel 2^step tiles from a neighbour of
    // the first tile, with and without the compare's carry
    step_count = 0;
    for (int n = 0; n < 10 * 2 * 16 * 12; n++) begin
      int variant;
      int pair;
      int first_pixel;
      int far_pixel;
      variant     = n % 12;
      pair        = (n / 12) % 16;
      first_pixel = pair % 4;
      far_pixel   = pair / 4;
      if (first_pixel == far_pixel)
        continue;
      q = make_step_quad(3'(random_range(0, 7)), variant % 2 == 1, n / (12 * 16 * 2),
                         (n / (12 * 16)) % 2 == 1, first_pixel, far_pixel, (variant / 2) % 3,
                         variant >= 6);
      send(step_count % 4, q);
      step_count++;
    end
    wait_idle();
    $display("rule: %0d quads with a pixel at each bit of the tile compare", step_count);

    // Pixels spread over nearly the whole range, wrapping at 4095
    far_count = 0;
    for (int n = 0; n < 150; n++)
      for (int p = 0; p < 4; p++) begin
        q = make_far_quad(3'(random_range(0, 7)));
        if (split_quad(q.u, q.v).rule)
          far_count++;
        send(p, q);
      end
    wait_idle();
    $display("rule: %0d of 600 far quads had taps outside their window", far_count);
    assert (far_count >= 300)
      else fail("rule: too few far quads broke their window");
  endtask

  // --------------------------------------------------------------------------
  // Everything at once
  // --------------------------------------------------------------------------

  task automatic test_random();
    u_l2.latency_min  = random_range(2, 10);
    u_l2.latency_max  = random_range(20, 120);
    u_l2.ar_ready_pct = random_range(40, 100);
    u_l2.r_idle_pct   = random_range(0, 40);
    u_l2.stray_pct = random_range(0, 3);
    u_axil.ready_pct  = random_range(30, 100);
    mix_area     = random_range(4, 24);
    mix_wild_pct = 5;
    mix_wrap_pct = 5;
    for (int p = 0; p < 4; p++)
      gap_pct[p] = random_range(0, 50);
    change_l2(32'h7, random32(), 32'(random_range(0, 30)));
    traffic_start();
    for (int n = 0; n < 6; n++) begin
      cycles(random_range(200, 600));
      if (chance(30))
        invalidate();
      else
        set_base(random_range(0, 7), random32());
    end
    traffic_stop();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    string test;
    int    seed;
    int    rounds;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rounds = 1;
    void'($value$plusargs("rounds=%d", rounds));
    random_seed(seed);
    $display("test %s, seed %0d, clk period %f ns, TAP_LANES %0d", test, seed, period_ns,
             tc_pkg::TAP_LANES);
    bring_up();
    case (test)
      "workload": test_workload();
      "latency":  test_latency();
      "conflict": test_conflict();
      "phase":    test_phase();
      "miss":     test_miss();
      "commit":   test_commit();
      "reset":    test_reset();
      "error":    test_error();
      "regs":     test_regs();
      "stamp":    test_stamp();
      "rule":     test_rule();
      "random":
        for (int round = 0; round < rounds; round++) begin
          if (round > 0)
            random_seed(seed + round);
          test_random();
        end
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
