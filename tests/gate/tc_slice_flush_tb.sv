// ============================================================================
// tc_slice_flush_tb.sv : scan flush of the slice netlist
// ============================================================================

`timescale 1ns/1ps

module tc_slice_flush_tb;

  localparam int CHAINS = 4;

  // --------------------------------------------------------------------------
  // Shift clock and test controls
  // --------------------------------------------------------------------------

  // Scan shift runs at 25 MHz with scan_en and test_mode high and the reset
  // released, as the constraints' shift mode gives.
  logic clk = 1'b0;
  always #20 clk = !clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  logic              failed;

  // --------------------------------------------------------------------------
  // Slice, functional inputs idle
  // --------------------------------------------------------------------------

  tc_slice dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .quad_valid         ('0),
    .quad_stamp         ('0),
    .quad_slot          ('0),
    .quad_low           ('0),
    .quad_column_tile   ('0),
    .quad_row_tile      ('0),
    .quad_column_offset ('0),
    .quad_row_offset    ('0),
    .lookup_grant       ('0),
    .resp_valid         ('0),
    .resp_status        ('0),
    .resp_entry         ('0),
    .resp_texel         ('0),
    .notice_valid       ('0),
    .notice_entry       ('0),
    .bank_valid         ('0),
    .bank_line          ('0),
    .bank_head          ('0),
    .bank_home          ('0),
    .bank_pos           ('0),
    .bank_release       ('0),
    .miss_ack           ('0),
    .fill_valid         ('0),
    .fill_entry         ('0),
    .fill_beat          ('0),
    .fill_data          ('0),
    .flush              ('0)
  );

  // --------------------------------------------------------------------------
  // Chains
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
