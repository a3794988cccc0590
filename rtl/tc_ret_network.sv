// ============================================================================
// tc_ret_network.sv : bank responses to homes, 4x4 Benes network
// ============================================================================

module tc_ret_network
  import tc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Grants, as the banks take them
  input  logic [3:0]                bank_valid,
  input  logic [3:0][1:0]           bank_home,

  // Bank responses
  input  logic [3:0]                bank_resp_valid,
  input  logic [3:0][1:0]           bank_resp_status,
  input  logic [3:0][2:0]           bank_resp_entry,
  input  logic [3:0][LANE_BITS-1:0] bank_resp_texel,

  // Home responses
  output logic [3:0]                resp_valid,
  output logic [3:0][1:0]           resp_status,
  output logic [3:0][2:0]           resp_entry,
  output logic [3:0][LANE_BITS-1:0] resp_texel
);

  localparam int PAYLOAD = 2 + 3 + LANE_BITS;
  localparam int WIDTH   = 1 + PAYLOAD;

  // A response leaves its bank five edges after B0 takes the grant. The
  // settings pass four stages beside B1 to B4, and their copies are loaded
  // with the bank's response register.
  localparam int SETTING_STAGES = 4;

  // Each setting drives over a thousand select pins across the network
  // region. The response cycle's settings are held in sixteen copies, each
  // steering a sixteenth of the bits, so that each copy can stand by its
  // bits and drive them through a shallow tree.
  localparam int COPIES = 16;

  logic [3:0][WIDTH-1:0]          stage0;
  logic [3:0][WIDTH-1:0]          stage1;
  logic [3:0][WIDTH-1:0]          stage2;
  logic [3:0][WIDTH-1:0]          stage3;

  logic [3:0]                     b0_valid;
  logic [3:0][1:0]                b0_home;
  logic [SETTING_STAGES-1:0][5:0] settings;
  logic [COPIES-1:0][5:0]         switches;

  logic [1:0][COPIES-1:0]         swap_first;
  logic [1:0][COPIES-1:0]         swap_middle;
  logic [1:0][COPIES-1:0]         swap_last;

  // Settings from the destinations
  // First-stage permuter k takes banks 2k and 2k+1 and feeds its upper output
  // to middle permuter 0 and its lower output to middle permuter 1. Middle
  // permuter m feeds last-stage permuter 0 (homes 0, 1) from its upper output
  // and permuter 1 (homes 2, 3) from its lower one. The first permuter puts a
  // lone response on its upper output, and the second sends its responses
  // to the middle permuter that holds no response for the same pair of
  // homes. The result is {last, middle, first}, two bits each.
  function automatic logic [5:0] switch_settings(
    input logic [3:0]      valid,
    input logic [3:0][1:0] home
  );
    logic [3:0][3:0] to_home;
    logic [3:0][1:0] to_pair;
    logic [1:0]      upper_pair;
    logic [1:0]      lower_pair;
    logic [3:0]      upper_home;
    logic [3:0]      lower_home;
    logic [1:0]      cross_pair_upper;
    logic [1:0]      cross_pair_lower;
    logic [3:0]      cross_home_upper;
    logic [3:0]      cross_home_lower;
    logic [1:0]      first;
    logic [1:0]      middle;
    logic [1:0]      last;

    // Destinations
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 4; h++) begin
        to_home[b][h] = valid[b] & (home[b] == 2'(h));
      end
      to_pair[b][0] = to_home[b][0] | to_home[b][1];
      to_pair[b][1] = to_home[b][2] | to_home[b][3];
    end

    // Middle permuter 0 gets bank 0 if it responds, else bank 1
    upper_pair = valid[0] ? to_pair[0] : to_pair[1];
    upper_home = valid[0] ? to_home[0] : to_home[1];

    // Middle permuter 1 gets bank 1 when both respond
    lower_pair = {2{valid[0]}} & to_pair[1];
    lower_home = {4{valid[0]}} & to_home[1];

    first[0] = ~valid[0] & valid[1];
    first[1] = |(to_pair[2] & upper_pair) | |(to_pair[3] & lower_pair);

    // Responses of banks 2 and 3 as they reach the middle stage
    cross_pair_upper = first[1] ? to_pair[3] : to_pair[2];
    cross_pair_lower = first[1] ? to_pair[2] : to_pair[3];
    cross_home_upper = first[1] ? to_home[3] : to_home[2];
    cross_home_lower = first[1] ? to_home[2] : to_home[3];

    // Middle stage by pair, last stage by home within the pair
    middle[0] = upper_pair[1] | cross_pair_upper[0];
    middle[1] = lower_pair[1] | cross_pair_lower[0];
    last[0]   = upper_home[1] | cross_home_upper[1] | lower_home[0] | cross_home_lower[0];
    last[1]   = upper_home[3] | cross_home_upper[3] | lower_home[2] | cross_home_lower[2];

    return {last, middle, first};
  endfunction

  // Settings a cycle ahead
  // The hub keeps its own copy of every bank's B0 register and carries the
  // settings along beside the bank pipeline, so the permuters are set from
  // registers when the responses arrive. Steering by the responses' homes
  // would decode them after they cross the hub strip, in the response cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_valid <= '0;
      b0_home  <= '0;
      settings <= '0;
      switches <= '0;
    end else begin
      b0_valid <= bank_valid;
      b0_home  <= bank_home;
      settings <= {settings[SETTING_STAGES-2:0], switch_settings(b0_valid, b0_home)};
      switches <= {COPIES{settings[SETTING_STAGES-1]}};
    end
  end

  // Settings by permuter and copy
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      for (int k = 0; k < 2; k++) begin
        swap_first[k][c]  = switches[c][k];
        swap_middle[k][c] = switches[c][2+k];
        swap_last[k][c]   = switches[c][4+k];
      end
    end
  end

  // A home issues at most one lookup per cycle, so the grants in the copy of
  // B0 form a partial permutation, which the settings rely on. The homes'
  // response-order assertions check that each response arrives where and
  // when it is expected.
  for (genvar h = 0; h < 4; h++) begin : g_one_response
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({b0_valid[3] & (b0_home[3] == 2'(h)),
                b0_valid[2] & (b0_home[2] == 2'(h)),
                b0_valid[1] & (b0_home[1] == 2'(h)),
                b0_valid[0] & (b0_home[0] == 2'(h))}));
  end

  // Network inputs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stage0[b] = {bank_resp_valid[b], bank_resp_status[b], bank_resp_entry[b], bank_resp_texel[b]};
    end
  end

  // First stage
  // stage1[0] and stage1[1] feed middle permuter 0, stage1[2] and stage1[3]
  // middle permuter 1
  tc_permuter #(.WIDTH(WIDTH), .COPIES(COPIES)) u_first0 (
    .swap      (swap_first[0]),
    .in_upper  (stage0[0]),
    .in_lower  (stage0[1]),
    .out_upper (stage1[0]),
    .out_lower (stage1[2])
  );

  tc_permuter #(.WIDTH(WIDTH), .COPIES(COPIES)) u_first1 (
    .swap      (swap_first[1]),
    .in_upper  (stage0[2]),
    .in_lower  (stage0[3]),
    .out_upper (stage1[1]),
    .out_lower (stage1[3])
  );

  // Middle stage
  // stage2[0] and stage2[1] feed last permuter 0, stage2[2] and stage2[3]
  // last permuter 1
  tc_permuter #(.WIDTH(WIDTH), .COPIES(COPIES)) u_middle0 (
    .swap      (swap_middle[0]),
    .in_upper  (stage1[0]),
    .in_lower  (stage1[1]),
    .out_upper (stage2[0]),
    .out_lower (stage2[2])
  );

  tc_permuter #(.WIDTH(WIDTH), .COPIES(COPIES)) u_middle1 (
    .swap      (swap_middle[1]),
    .in_upper  (stage1[2]),
    .in_lower  (stage1[3]),
    .out_upper (stage2[1]),
    .out_lower (stage2[3])
  );

  // Last stage
  tc_permuter #(.WIDTH(WIDTH), .COPIES(COPIES)) u_last0 (
    .swap      (swap_last[0]),
    .in_upper  (stage2[0]),
    .in_lower  (stage2[1]),
    .out_upper (stage3[0]),
    .out_lower (stage3[1])
  );

  tc_permuter #(.WIDTH(WIDTH), .COPIES(COPIES)) u_last1 (
    .swap      (swap_last[1]),
    .in_upper  (stage2[2]),
    .in_lower  (stage2[3]),
    .out_upper (stage3[2]),
    .out_lower (stage3[3])
  );

  // Network outputs
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      {resp_valid[h], resp_status[h], resp_entry[h], resp_texel[h]} = stage3[h];
    end
  end

endmodule
