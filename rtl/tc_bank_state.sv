// ============================================================================
// tc_bank_state.sv : line valid bits and victim pointers
// ============================================================================

module tc_bank_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] lookup_set,
  output logic [3:0] lookup_valid,
  output logic [1:0] lookup_pointer,
  input  logic       allocate,
  input  logic [1:0] allocate_way,
  input  logic       line_filled,
  input  logic [5:0] filled_set,
  input  logic [1:0] filled_way,
  input  logic       flush
);

  logic [63:0][3:0] line_valid;
  logic [63:0][1:0] victim_pointer;

  assign lookup_valid   = line_valid[lookup_set];
  assign lookup_pointer = victim_pointer[lookup_set];

  // Valid bits
  // Allocation and fill never meet in one cycle, because a fill is written
  // only while B2 holds no lookup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (flush) begin
      line_valid <= '0;
    end else begin
      if (allocate) begin
        line_valid[lookup_set][allocate_way] <= 1'b0;
      end
      if (line_filled) begin
        line_valid[filled_set][filled_way] <= 1'b1;
      end
    end
  end

  // Round-robin pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_pointer <= '0;
    end else if (allocate) begin
      victim_pointer[lookup_set] <= allocate_way + 2'd1;
    end
  end

endmodule
