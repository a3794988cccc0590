// ============================================================================
// tc_bank_state.sv : line valid bits and victim pointers
// ============================================================================

module tc_bank_state (
  input  logic       clk,
  input  logic       rst_n,

  // Read at B1, for the lookup entering B2
  input  logic [5:0] read_set,
  output logic [3:0] lookup_valid,
  output logic [1:0] lookup_pointer,

  // Updates from B2
  input  logic [5:0] lookup_set,
  input  logic       allocate,
  input  logic [1:0] allocate_way,
  input  logic       line_filled,
  input  logic [5:0] filled_set,
  input  logic [1:0] filled_way,
  input  logic       flush
);

  logic [63:0][3:0] line_valid;
  logic [63:0][1:0] victim_pointer;
  logic             same_set;
  logic             same_fill_set;
  logic [3:0]       cleared_ways;
  logic [3:0]       filled_ways;
  logic [3:0]       read_valid;
  logic [1:0]       read_pointer;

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

  // B1 read
  // The set is read a cycle early and the updates of the same edge are
  // merged in, so B2 gets the state after that edge from a register.
  assign same_set      = read_set == lookup_set;
  assign same_fill_set = read_set == filled_set;
  assign cleared_ways  = (allocate & same_set) ? (4'b0001 << allocate_way) : 4'b0000;
  assign filled_ways   = (line_filled & same_fill_set) ? (4'b0001 << filled_way) : 4'b0000;
  assign read_valid    = (line_valid[read_set] & ~cleared_ways) | filled_ways;
  assign read_pointer  = (allocate & same_set) ? allocate_way + 2'd1 : victim_pointer[read_set];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid   <= '0;
      lookup_pointer <= '0;
    end else begin
      lookup_valid   <= flush ? 4'b0000 : read_valid;
      lookup_pointer <= read_pointer;
    end
  end

endmodule
