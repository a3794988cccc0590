// ============================================================================
// tc_bank_pins.sv : head pins and refused marks of one bank
// ============================================================================

module tc_bank_pins (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] lookup_set,
  output logic [3:0] pinned_ways,
  output logic       any_refused,
  input  logic       head_lookup,
  input  logic [1:0] head_home,
  input  logic       head_refused,
  input  logic       pin_write,
  input  logic [1:0] pin_way,
  input  logic [3:0] release_homes
);

  logic [3:0]      pin_valid;
  logic [3:0][5:0] pin_set;
  logic [3:0][1:0] pin_ways;
  logic [3:0]      refused;

  // Ways pinned in the lookup's set
  always_comb begin
    pinned_ways = '0;
    for (int home = 0; home < 4; home++) begin
      if (pin_valid[home] && pin_set[home] == lookup_set) begin
        pinned_ways[pin_ways[home]] = 1'b1;
      end
    end
  end

  assign any_refused = |refused;

  // Pin and mark updates
  // A head lookup at B2 belongs to a newer head than any release seen at
  // the same edge, so its pin and mark win.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
      pin_set   <= '0;
      pin_ways  <= '0;
      refused   <= '0;
    end else begin
      for (int home = 0; home < 4; home++) begin
        if (pin_write && head_home == home[1:0]) begin
          pin_valid[home] <= 1'b1;
          pin_set[home]   <= lookup_set;
          pin_ways[home]  <= pin_way;
        end else if (release_homes[home]) begin
          pin_valid[home] <= 1'b0;
        end
        if (head_lookup && head_home == home[1:0]) begin
          refused[home] <= head_refused;
        end else if (release_homes[home]) begin
          refused[home] <= 1'b0;
        end
      end
    end
  end

endmodule
