// ============================================================================
// tc_reset_check_tb.sv : control outputs known through and after reset
// ============================================================================

`timescale 1ns/1ps

module tc_reset_check_tb;

  localparam real PERIOD_NS  = 6.4516;
  localparam int  CONTROLS   = 15;
  localparam int  READY_WAIT = 400;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // cfg_clk is clk divided by two, rising edges aligned with clk
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  int   cycle   = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      if (!clk) begin
        cycle++;
        cfg_clk = !cfg_clk;
      end
      clk = !clk;
    end
  end

  // --------------------------------------------------------------------------
  // Block, every input idle and known
  // --------------------------------------------------------------------------

  logic         rst_n     = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [3:0]   req_ready;
  logic [3:0]   ret_valid;
  logic [255:0] ret_texel [4];
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [1:0]   s_axil_rresp;
  logic [31:0]  s_axil_rdata;
  logic [31:0]  m_axi_araddr;
  logic [4:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [20:0]  scan_out;

  mooreite_tc dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .req0_valid     (1'b0),
    .req0_ready     (req_ready[0]),
    .req0_u         ('0),
    .req0_v         ('0),
    .req0_slot      ('0),
    .ret0_valid     (ret_valid[0]),
    .ret0_texel     (ret_texel[0]),
    .req1_valid     (1'b0),
    .req1_ready     (req_ready[1]),
    .req1_u         ('0),
    .req1_v         ('0),
    .req1_slot      ('0),
    .ret1_valid     (ret_valid[1]),
    .ret1_texel     (ret_texel[1]),
    .req2_valid     (1'b0),
    .req2_ready     (req_ready[2]),
    .req2_u         ('0),
    .req2_v         ('0),
    .req2_slot      ('0),
    .ret2_valid     (ret_valid[2]),
    .ret2_texel     (ret_texel[2]),
    .req3_valid     (1'b0),
    .req3_ready     (req_ready[3]),
    .req3_u         ('0),
    .req3_v         ('0),
    .req3_slot      ('0),
    .ret3_valid     (ret_valid[3]),
    .ret3_texel     (ret_texel[3]),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    ('0),
    .m_axi_rid      ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    (1'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  ('0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS] = '{
    "req0_ready", "req1_ready", "req2_ready", "req3_ready",
    "ret0_valid", "ret1_valid", "ret2_valid", "ret3_valid",
    "m_axi_arvalid", "m_axi_rready",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"
  };

  assign control = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                    m_axi_rready, m_axi_arvalid, ret_valid, req_ready};

  // Outputs that a reset must hold low, by the reset that does it
  localparam logic [CONTROLS-1:0] CORE_LOW   = 15'b000_0011_1111_1111;
  localparam logic [CONTROLS-1:0] CONFIG_LOW = 15'b111_1100_0000_0000;

  // --------------------------------------------------------------------------
  // Checks at every falling edge of clk
  // --------------------------------------------------------------------------

  bit checking    = 1'b0;
  int error_count = 0;
  int samples     = 0;

  task automatic fail(string text);
    error_count++;
    if (error_count <= 20)
      $display("%t cycle %0d: %s", $realtime, cycle, text);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(control[bit_index]))
          fail($sformatf("%s is %b (rst_n %b, cfg_rst_n %b)", control_name[bit_index],
                         control[bit_index], rst_n, cfg_rst_n));
        else if (!rst_n && CORE_LOW[bit_index] && control[bit_index])
          fail($sformatf("%s is high while rst_n is asserted", control_name[bit_index]));
        else if (!cfg_rst_n && CONFIG_LOW[bit_index] && control[bit_index])
          fail($sformatf("%s is high while cfg_rst_n is asserted", control_name[bit_index]));
      end
      if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00)
        fail($sformatf("s_axil_bresp %b, s_axil_rresp %b, expected OKAY", s_axil_bresp, s_axil_rresp));
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // Resets change a quarter period after a rising edge of clk, so that they
  // never meet an edge of either clock.
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic wait_ready(string phase);
    int waited = 0;
    while (req_ready !== 4'hf && waited < READY_WAIT) begin
      cycles(1);
      waited++;
    end
    if (req_ready !== 4'hf)
      fail($sformatf("%s: req_ready is %b after %0d cycles", phase, req_ready, READY_WAIT));
    else
      $display("%s: every req_ready high %0d cycles later", phase, waited);
  endtask

  // The commit after a register reset holds every req_ready low for a while
  task automatic wait_commit(string phase);
    int waited = 0;
    while (req_ready !== 4'h0 && waited < READY_WAIT) begin
      cycles(1);
      waited++;
    end
    if (req_ready !== 4'h0)
      fail($sformatf("%s: no commit, req_ready is %b after %0d cycles", phase, req_ready, READY_WAIT));
    else
      $display("%s: every req_ready low %0d cycles after release", phase, waited);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Power-up from unknown state, both resets asserted
    cycles(4);
    checking = 1'b1;
    cycles(16);
    cfg_rst_n = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    wait_ready("power-up, cfg_rst_n released first");
    cycles(50);

    // Core reset alone
    rst_n = 1'b0;
    cycles(12);
    rst_n = 1'b1;
    wait_ready("rst_n alone");
    cycles(50);

    // Register reset alone, then the commit of the reset values
    cfg_rst_n = 1'b0;
    cycles(12);
    cfg_rst_n = 1'b1;
    wait_commit("cfg_rst_n alone");
    wait_ready("cfg_rst_n alone, after its commit");
    cycles(50);

    // Both resets, rst_n released first
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(12);
    rst_n = 1'b1;
    cycles(5);
    cfg_rst_n = 1'b1;
    wait_ready("both, rst_n released first");
    cycles(50);

    checking = 1'b0;
    report_payload();
    $display("control outputs %0d, samples %0d, errors %0d", CONTROLS, samples, error_count);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("control outputs unknown or wrong around reset");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Payload outputs may be unknown while their valid is low. Their unknown
  // bits are counted for the record only.
  task automatic report_payload();
    int unknown = 0;
    for (int pipe = 0; pipe < 4; pipe++)
      unknown += $countbits(ret_texel[pipe], 'x, 'z);
    unknown += $countbits({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                           m_axi_arcache, m_axi_arprot, s_axil_rdata}, 'x, 'z);
    $display("payload outputs: %0d of %0d bits unknown at the end", unknown, 4 * 256 + 32 + 5 + 8 + 3 + 2 + 4 + 3 + 32);
    $display("scan_out: %0d of 21 bits unknown at the end", $countbits(scan_out, 'x, 'z));
  endtask

  // Watchdog
  initial begin
    #(PERIOD_NS * 20000);
    $display("watchdog: run exceeded 20000 cycles");
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
