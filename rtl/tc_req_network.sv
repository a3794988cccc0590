// ============================================================================
// tc_req_network.sv : lookups from homes to banks, oldest first
// ============================================================================

module tc_req_network
  import tc_pkg::*;
(
  // Lookups of the four homes
  input  logic [3:0]                 lookup_valid,
  input  logic [3:0][1:0]            lookup_bank,
  input  logic [3:0][LINE_BITS-1:0]  lookup_line,
  input  logic [3:0][STAMP_BITS-1:0] lookup_stamp,
  input  logic [3:0]                 lookup_head,
  input  logic [3:0][POS_BITS-1:0]   lookup_pos,
  output logic [3:0]                 lookup_grant,

  // Bank inputs of the four slices
  input  logic [3:0]                 bank_hold,
  output logic [3:0]                 bank_valid,
  output logic [3:0][LINE_BITS-1:0]  bank_line,
  output logic [3:0]                 bank_head,
  output logic [3:0][1:0]            bank_home,
  output logic [3:0][POS_BITS-1:0]   bank_pos
);

  logic [3:0][3:0] wins;
  logic [3:0][3:0] request;
  logic [3:0][3:0] grant;

  // Age order of every pair of homes
  // Home j is older than home i when stamp_i - stamp_j, modulo 1024, lies in
  // 1 to 511. With equal top bits that holds when the low bits of stamp_i are
  // greater, and with different top bits when they are less. Both low
  // compares come from a tree that joins pairs of bit groups at each level,
  // so the path has no carry chain. Equal stamps go to the lower home.
  localparam int LOW_BITS = STAMP_BITS - 1;

  always_comb begin
    logic [LOW_BITS:0] greater;
    logic [LOW_BITS:0] less;
    logic [LOW_BITS:0] greater_next;
    logic [LOW_BITS:0] less_next;
    logic              top_differ;
    logic              j_older;
    wins = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        greater = {1'b0, lookup_stamp[i][LOW_BITS-1:0] & ~lookup_stamp[j][LOW_BITS-1:0]};
        less    = {1'b0, ~lookup_stamp[i][LOW_BITS-1:0] & lookup_stamp[j][LOW_BITS-1:0]};

        // Group g of the next level joins groups 2g+1 (upper) and 2g. Groups
        // past the end are zero, which reads as equal.
        for (int groups = LOW_BITS; groups > 1; groups = (groups + 1) / 2) begin
          greater_next = '0;
          less_next    = '0;
          for (int g = 0; g < (groups + 1) / 2; g++) begin
            greater_next[g] = greater[2*g+1] | (~less[2*g+1] & greater[2*g]);
            less_next[g]    = less[2*g+1] | (~greater[2*g+1] & less[2*g]);
          end
          greater = greater_next;
          less    = less_next;
        end

        top_differ = lookup_stamp[i][STAMP_BITS-1] ^ lookup_stamp[j][STAMP_BITS-1];
        j_older    = top_differ ? less[0] : greater[0];
        wins[i][j] = ~j_older;
        wins[j][i] = j_older;
      end
    end
  end

  // Requests by bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 4; h++) begin
        request[b][h] = lookup_valid[h] & (lookup_bank[h] == 2'(b));
      end
    end
  end

  // Arbiters
  for (genvar b = 0; b < 4; b++) begin : g_bank
    tc_arbiter u_arbiter (
      .hold    (bank_hold[b]),
      .request (request[b]),
      .wins    (wins),
      .grant   (grant[b])
    );
  end

  // Winner onto each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = |grant[b];
      bank_line[b]  = '0;
      bank_head[b]  = 1'b0;
      bank_home[b]  = 2'd0;
      bank_pos[b]   = '0;
      for (int h = 0; h < 4; h++) begin
        bank_line[b] = bank_line[b] | ({LINE_BITS{grant[b][h]}} & lookup_line[h]);
        bank_head[b] = bank_head[b] | (grant[b][h] & lookup_head[h]);
        bank_home[b] = bank_home[b] | ({2{grant[b][h]}} & 2'(h));
        bank_pos[b]  = bank_pos[b] | ({POS_BITS{grant[b][h]}} & lookup_pos[h]);
      end
    end
  end

  // Grants back to the homes
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      lookup_grant[h] = grant[0][h] | grant[1][h] | grant[2][h] | grant[3][h];
    end
  end

endmodule
