// ============================================================================
// tc_scan_check.sv : scan chain stimulus and length check
// ============================================================================

`timescale 1ns/1ps

module tc_scan_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              failed
);

  // --------------------------------------------------------------------------
  // Expected lengths
  // --------------------------------------------------------------------------

  int expected [CHAINS];
  int longest;
  int cycles;
  int error_count;

  initial begin
    error_count = 0;
    longest     = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("ERROR: no +length%0d given", chain);
        expected[chain] = 0;
        error_count++;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Each chain gets its own pseudo-random stream, so that a chain fed from
  // the wrong input, cut, doubled or cross-wired gives no match.
  logic [31:0] state [CHAINS];
  logic        sent     [CHAINS][$];
  logic        received [CHAINS][$];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // scan_out is sampled at the falling edge, before the edge that shifts the
  // new scan_in, so received[t] equals sent[t - L] on a chain of L flip-flops.
  initial begin
    done    = 1'b0;
    failed  = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    #1;
    cycles = 3 * longest + 64;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    check_chains();
    done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Lengths
  // --------------------------------------------------------------------------

  // The length is the smallest delay at which every later output bit equals
  // the input bit sent that many cycles before, with at least 64 bits compared.
  function automatic int measure(int out_chain, int in_chain);
    for (int delay = 1; delay <= cycles - longest - 64; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles && match; t++)
        match = received[out_chain][t] === sent[in_chain][t - delay];
      if (match)
        return delay;
    end
    return 0;
  endfunction

  task automatic check_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = measure(chain, chain);
      if (length == 0) begin
        error_count++;
        $display("CHAIN %2d  BROKEN  scan_out never follows scan_in, expected length %0d",
                 chain, expected[chain]);
        report_source(chain);
      end else if (length != expected[chain]) begin
        error_count++;
        $display("CHAIN %2d  LENGTH %4d  EXPECTED %4d  FAIL", chain, length, expected[chain]);
      end else begin
        $display("CHAIN %2d  LENGTH %4d  EXPECTED %4d  PASS", chain, length, expected[chain]);
      end
    end

    failed = error_count != 0;
    $display("chains %0d, shift cycles %0d, errors %0d", CHAINS, cycles, error_count);
    if (failed) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("scan flush failed");
    end else
      $display("BENCH PASS");
  endtask

  // Which input a broken chain follows, if any
  task automatic report_source(int chain);
    int unknown = 0;
    for (int t = cycles - longest; t < cycles; t++)
      unknown += (received[chain][t] !== 1'b0 && received[chain][t] !== 1'b1);
    if (unknown != 0)
      $display("          %0d of the last %0d output bits are unknown", unknown, longest);
    for (int source = 0; source < CHAINS; source++) begin
      int length;
      if (source == chain)
        continue;
      length = measure(chain, source);
      if (length != 0)
        $display("          it follows scan_in[%0d] after %0d cycles", source, length);
    end
  endtask

endmodule
