// ============================================================================
// tc_bank_pins.sv : head pins and refused marks of one bank
// ============================================================================

module tc_bank_pins (
  input  logic       clk,
  input  logic       rst_n,

  // Read at B1, for the lookup entering B2
  input  logic [5:0] read_set,
  output logic [3:0] pinned_ways,
  output logic       any_refused,

  // Updates from B2
  input  logic [5:0] lookup_set,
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
  logic [3:0]      pin_written;
  logic [3:0]      pin_in_set;
  logic [3:0]      read_in_set;
  logic            same_set;

  // Pin and mark updates
  // A head lookup at B2 belongs to a newer head than any release seen at
  // the same edge, so its pin and mark win.
  always_comb begin
    for (int home = 0; home < 4; home++) begin
      pin_written[home] = pin_write & (head_home == home[1:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
      pin_set   <= '0;
      pin_ways  <= '0;
      refused   <= '0;
    end else begin
      for (int home = 0; home < 4; home++) begin
        if (pin_written[home]) begin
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

  assign any_refused = |refused;

  // B1 read, with the updates of the same edge merged in
  assign same_set = read_set == lookup_set;

  always_comb begin
    for (int home = 0; home < 4; home++) begin
      if (pin_written[home]) begin
        read_in_set[home] = same_set;
      end else if (release_homes[home]) begin
        read_in_set[home] = 1'b0;
      end else begin
        read_in_set[home] = pin_valid[home] & (pin_set[home] == read_set);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_in_set <= '0;
    end else begin
      pin_in_set <= read_in_set;
    end
  end

  // Ways pinned in the set at B2
  always_comb begin
    pinned_ways = '0;
    for (int home = 0; home < 4; home++) begin
      if (pin_in_set[home]) begin
        pinned_ways[pin_ways[home]] = 1'b1;
      end
    end
  end

endmodule
