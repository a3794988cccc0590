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

    // Isolated one-line quads from every pipe, primed first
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
  endtask

  // --------------------------------------------------------------------------
  // Stamp window
  // --------------------------------------------------------------------------

  task automatic test_stamp();
    logic [31:0] line;

    for (int p = 1; p < 4; p++)
      for (int n = 0; n < 16; n++)
        send(p, make_quad(3'd0, 10'(4 * p + n % 4), 10'(n / 4), 1, 1));
    wait_idle();

    // Pipe 0's head waits for one slow line while the others stream hits
    line = line_address(u_ref.shadow[0], 10'd500, 10'd500);
    u_l2.stall_address = line;
    u_l2.stall_cycles  = 1500;
    send(0, make_quad(3'd0, 10'd500, 10'd500, 1, 1));
    for (int n = 0; n < 300; n++)
      send(0, make_quad(3'd0, 10'(4 + n % 12), 10'(random_range(0, 3)), 1, 1));
    for (int n = 0; n < 1200; n++)
      for (int p = 1; p < 4; p++)
        send(p, make_quad(3'd0, 10'(4 + random_range(0, 11)), 10'(random_range(0, 3)), 1, 1));
    wait_idle(20000);
    u_l2.stall_cycles = 0;
    $display("stamp lead reached %0d, ready held low for the window %0d cycles",
             u_ref.max_lead, u_ref.stamp_stall_cycles);
    assert (u_ref.max_lead >= 480)
      else fail($sformatf("stamp lead reached only %0d", u_ref.max_lead));
    assert (u_ref.stamp_stall_cycles > 100)
      else fail("ready never fell for the stamp window");
  endtask

  // --------------------------------------------------------------------------
  // Quads that break the 5x5 rule or wrap at 4095
  // --------------------------------------------------------------------------

  task automatic test_rule();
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
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("test %s, seed %0d, clk period %f ns, TAP_LANES %0d", test, seed, period_ns,
             tc_pkg::TAP_LANES);
    bring_up();
    case (test)
      "workload": test_workload();
      "latency":  test_latency();
      "conflict": test_conflict();
      "miss":     test_miss();
      "commit":   test_commit();
      "reset":    test_reset();
      "error":    test_error();
      "regs":     test_regs();
      "stamp":    test_stamp();
      "rule":     test_rule();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
