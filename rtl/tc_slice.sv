// ============================================================================
// tc_slice.sv : slice partition, one home and one bank
// ============================================================================

module tc_slice
  import tc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // Quad
  input  logic                    quad_valid,
  input  logic [STAMP_BITS-1:0]   quad_stamp,
  input  logic [2:0]              quad_slot,
  input  logic [15:0]             quad_low,
  input  logic [9:0]              quad_column_tile,
  input  logic [9:0]              quad_row_tile,
  input  logic [7:0]              quad_column_offset,
  input  logic [7:0]              quad_row_offset,
  output logic                    quad_ready,

  // Result
  output logic                    result_valid,
  output logic [255:0]            result_texel,

  // Head
  output logic                    head_valid,
  output logic [STAMP_BITS-1:0]   head_stamp,

  // Lookup, grant and release
  output logic                    lookup_valid,
  output logic [1:0]              lookup_bank,
  output logic [LINE_BITS-1:0]    lookup_line,
  output logic [STAMP_BITS-1:0]   lookup_stamp,
  output logic                    lookup_head,
  output logic [POS_BITS-1:0]     lookup_pos,
  input  logic                    lookup_grant,
  output logic                    release_head,

  // Response and fill notices
  input  logic                    resp_valid,
  input  logic [1:0]              resp_status,
  input  logic [ENTRY_BITS-1:0]   resp_entry,
  input  logic [LANE_BITS-1:0]    resp_texel,
  input  logic [3:0]              notice_valid,
  input  logic [4*ENTRY_BITS-1:0] notice_entry,

  // Bank lookup, hold and releases
  input  logic                    bank_valid,
  input  logic [LINE_BITS-1:0]    bank_line,
  input  logic                    bank_head,
  input  logic [1:0]              bank_home,
  input  logic [POS_BITS-1:0]     bank_pos,
  output logic                    bank_hold,
  input  logic [3:0]              bank_release,

  // Bank response and fill notice
  output logic                    bank_resp_valid,
  output logic [1:0]              bank_resp_status,
  output logic [ENTRY_BITS-1:0]   bank_resp_entry,
  output logic [LANE_BITS-1:0]    bank_resp_texel,
  output logic                    bank_notice_valid,
  output logic [ENTRY_BITS-1:0]   bank_notice_entry,

  // Miss and fill
  output logic                    miss_valid,
  output logic [LINE_BITS-1:0]    miss_line,
  output logic [ENTRY_BITS-1:0]   miss_entry,
  input  logic                    miss_ack,
  input  logic                    fill_valid,
  input  logic [ENTRY_BITS-1:0]   fill_entry,
  input  logic                    fill_beat,
  input  logic [127:0]            fill_data,
  output logic                    fill_ready,

  // Flush and status
  input  logic                    flush,
  output logic                    idle,
  output logic                    rule
);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  logic home_idle;
  logic bank_idle;

  tc_home u_home (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .quad_valid         (quad_valid),
    .quad_stamp         (quad_stamp),
    .quad_slot          (quad_slot),
    .quad_low           (quad_low),
    .quad_column_tile   (quad_column_tile),
    .quad_row_tile      (quad_row_tile),
    .quad_column_offset (quad_column_offset),
    .quad_row_offset    (quad_row_offset),
    .quad_ready         (quad_ready),
    .result_valid       (result_valid),
    .result_texel       (result_texel),
    .head_valid         (head_valid),
    .head_stamp         (head_stamp),
    .lookup_valid       (lookup_valid),
    .lookup_bank        (lookup_bank),
    .lookup_line        (lookup_line),
    .lookup_stamp       (lookup_stamp),
    .lookup_head        (lookup_head),
    .lookup_pos         (lookup_pos),
    .lookup_grant       (lookup_grant),
    .release_head       (release_head),
    .resp_valid         (resp_valid),
    .resp_status        (resp_status),
    .resp_entry         (resp_entry),
    .resp_texel         (resp_texel),
    .notice_valid       (notice_valid),
    .notice_entry       (notice_entry),
    .idle               (home_idle),
    .rule               (rule)
  );

  tc_bank u_bank (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .bank_valid        (bank_valid),
    .bank_line         (bank_line),
    .bank_head         (bank_head),
    .bank_home         (bank_home),
    .bank_pos          (bank_pos),
    .bank_hold         (bank_hold),
    .bank_release      (bank_release),
    .bank_resp_valid   (bank_resp_valid),
    .bank_resp_home    (),
    .bank_resp_status  (bank_resp_status),
    .bank_resp_entry   (bank_resp_entry),
    .bank_resp_texel   (bank_resp_texel),
    .bank_notice_valid (bank_notice_valid),
    .bank_notice_entry (bank_notice_entry),
    .miss_valid        (miss_valid),
    .miss_line         (miss_line),
    .miss_entry        (miss_entry),
    .miss_ack          (miss_ack),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_ready        (fill_ready),
    .flush             (flush),
    .bank_idle         (bank_idle)
  );

  // Idle register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= home_idle & bank_idle;
    end
  end

endmodule
