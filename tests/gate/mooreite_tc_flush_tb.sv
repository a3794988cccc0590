// ============================================================================
// mooreite_tc_flush_tb.sv : scan flush of the top netlist with slices
// ============================================================================

`timescale 1ns/1ps

module mooreite_tc_flush_tb;

  localparam int CHAINS = 21;

  // --------------------------------------------------------------------------
  // Shift clocks and test controls
  // --------------------------------------------------------------------------

  // In scan shift both clocks run at 25 MHz in phase, with scan_en and
  // test_mode high and both resets released.
  logic clk = 1'b0;
  always #20 clk = !clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  logic              failed;

  // --------------------------------------------------------------------------
  // Block, functional inputs idle
  // --------------------------------------------------------------------------

  mooreite_tc dut (
    .clk            (clk),
    .cfg_clk        (clk),
    .rst_n          (1'b1),
    .cfg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req0_valid     ('0),
    .req0_u         ('0),
    .req0_v         ('0),
    .req0_slot      ('0),
    .req1_valid     ('0),
    .req1_u         ('0),
    .req1_v         ('0),
    .req1_slot      ('0),
    .req2_valid     ('0),
    .req2_u         ('0),
    .req2_v         ('0),
    .req2_slot      ('0),
    .req3_valid     ('0),
    .req3_u         ('0),
    .req3_v         ('0),
    .req3_slot      ('0),
    .m_axi_arready  ('0),
    .m_axi_rvalid   ('0),
    .m_axi_rdata    ('0),
    .m_axi_rid      ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    ('0),
    .s_axil_awvalid ('0),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  ('0),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bready  ('0),
    .s_axil_arvalid ('0),
    .s_axil_araddr  ('0),
    .s_axil_rready  ('0)
  );

  // --------------------------------------------------------------------------
  // Chains: 0 to 15 through the slices, 16 to 19 the hub on clk, 20 on cfg_clk
  // --------------------------------------------------------------------------

  tc_scan_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failed   (failed)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
