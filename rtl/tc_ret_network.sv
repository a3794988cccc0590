// ============================================================================
// tc_ret_network.sv : bank responses to homes, 4x4 Benes network
// ============================================================================

module tc_ret_network
  import tc_pkg::*;
(
  // Bank responses
  input  logic [3:0]                bank_resp_valid,
  input  logic [3:0][1:0]           bank_resp_home,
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

  logic [3:0][WIDTH-1:0] stage0;
  logic [3:0][WIDTH-1:0] stage1;
  logic [3:0][WIDTH-1:0] stage2;
  logic [3:0][WIDTH-1:0] stage3;

  logic [3:0]      valid;
  logic [3:0][3:0] to_home;
  logic [3:0][1:0] to_pair;

  logic [1:0] swap_first;
  logic [1:0] swap_middle;
  logic [1:0] swap_last;

  // Network inputs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      stage0[b] = {bank_resp_valid[b], bank_resp_status[b], bank_resp_entry[b], bank_resp_texel[b]};
    end
  end

  // Destinations
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      valid[b] = bank_resp_valid[b];
      for (int h = 0; h < 4; h++) begin
        to_home[b][h] = bank_resp_valid[b] & (bank_resp_home[b] == 2'(h));
      end
      to_pair[b][0] = to_home[b][0] | to_home[b][1];
      to_pair[b][1] = to_home[b][2] | to_home[b][3];
    end
  end

  // Settings from the destinations
  // First-stage permuter k takes banks 2k and 2k+1 and feeds its upper output
  // to middle permuter 0 and its lower output to middle permuter 1. Middle
  // permuter m feeds last-stage permuter 0 (homes 0, 1) from its upper output
  // and permuter 1 (homes 2, 3) from its lower one. The first permuter puts a
  // lone response on its upper output, and the second sends its responses
  // to the middle permuter that holds no response for the same pair of
  // homes. Every setting is found from the destinations directly, so that no
  // stage waits for the one before it.
  always_comb begin
    logic [1:0] upper_pair;
    logic [1:0] lower_pair;
    logic [3:0] upper_home;
    logic [3:0] lower_home;
    logic [1:0] cross_pair_upper;
    logic [1:0] cross_pair_lower;
    logic [3:0] cross_home_upper;
    logic [3:0] cross_home_lower;

    // Middle permuter 0 gets bank 0 if it responds, else bank 1
    upper_pair = valid[0] ? to_pair[0] : to_pair[1];
    upper_home = valid[0] ? to_home[0] : to_home[1];

    // Middle permuter 1 gets bank 1 when both respond
    lower_pair = {2{valid[0]}} & to_pair[1];
    lower_home = {4{valid[0]}} & to_home[1];

    swap_first[0] = ~valid[0] & valid[1];
    swap_first[1] = |(to_pair[2] & upper_pair) | |(to_pair[3] & lower_pair);

    // Responses of banks 2 and 3 as they reach the middle stage
    cross_pair_upper = swap_first[1] ? to_pair[3] : to_pair[2];
    cross_pair_lower = swap_first[1] ? to_pair[2] : to_pair[3];
    cross_home_upper = swap_first[1] ? to_home[3] : to_home[2];
    cross_home_lower = swap_first[1] ? to_home[2] : to_home[3];

    // Middle stage by pair, last stage by home within the pair
    swap_middle[0] = upper_pair[1] | cross_pair_upper[0];
    swap_middle[1] = lower_pair[1] | cross_pair_lower[0];
    swap_last[0]   = upper_home[1] | cross_home_upper[1] | lower_home[0] | cross_home_lower[0];
    swap_last[1]   = upper_home[3] | cross_home_upper[3] | lower_home[2] | cross_home_lower[2];
  end

  // First stage
  // stage1[0] and stage1[1] feed middle permuter 0, stage1[2] and stage1[3]
  // middle permuter 1
  tc_permuter #(.WIDTH(WIDTH)) u_first0 (
    .swap      (swap_first[0]),
    .in_upper  (stage0[0]),
    .in_lower  (stage0[1]),
    .out_upper (stage1[0]),
    .out_lower (stage1[2])
  );

  tc_permuter #(.WIDTH(WIDTH)) u_first1 (
    .swap      (swap_first[1]),
    .in_upper  (stage0[2]),
    .in_lower  (stage0[3]),
    .out_upper (stage1[1]),
    .out_lower (stage1[3])
  );

  // Middle stage
  // stage2[0] and stage2[1] feed last permuter 0, stage2[2] and stage2[3]
  // last permuter 1
  tc_permuter #(.WIDTH(WIDTH)) u_middle0 (
    .swap      (swap_middle[0]),
    .in_upper  (stage1[0]),
    .in_lower  (stage1[1]),
    .out_upper (stage2[0]),
    .out_lower (stage2[2])
  );

  tc_permuter #(.WIDTH(WIDTH)) u_middle1 (
    .swap      (swap_middle[1]),
    .in_upper  (stage1[2]),
    .in_lower  (stage1[3]),
    .out_upper (stage2[1]),
    .out_lower (stage2[3])
  );

  // Last stage
  tc_permuter #(.WIDTH(WIDTH)) u_last0 (
    .swap      (swap_last[0]),
    .in_upper  (stage2[0]),
    .in_lower  (stage2[1]),
    .out_upper (stage3[0]),
    .out_lower (stage3[1])
  );

  tc_permuter #(.WIDTH(WIDTH)) u_last1 (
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
