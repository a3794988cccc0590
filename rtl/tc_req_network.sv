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
  // 1 to 511. Equal stamps go to the lower home.
  always_comb begin
    logic [STAMP_BITS-1:0] difference;
    logic                  j_older;
    wins = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        difference = lookup_stamp[i] - lookup_stamp[j];
        j_older    = (difference != '0) & ~difference[STAMP_BITS-1];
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
