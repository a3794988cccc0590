// ============================================================================
// tc_l2_model.sv : AXI4 read slave standing in for the GPU L2
// ============================================================================

`timescale 1ns/1ps

module tc_l2_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [4:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [4:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic [31:0]  gen,
  input  logic [31:0]  err_seed,
  input  logic [31:0]  err_permille
);

  import tc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Settings, written by the tests
  // --------------------------------------------------------------------------

  int          latency_min   = 4;
  int          latency_max   = 30;
  int          ar_ready_pct  = 80;
  int          r_idle_pct    = 20;
  int          stray_pct     = 0;
  bit          trace         = '0;
  int          stray_force   = -1;

  // Reads of these line addresses are held unanswered until removed
  bit          held_lines [logic [31:0]];

  // --------------------------------------------------------------------------
  // Statistics, read by the tests
  // --------------------------------------------------------------------------

  int          reads                    = '0;
  int          beats                    = '0;
  int          stray_beats              = '0;
  int          outstanding              = '0;
  int          max_outstanding          = '0;
  int          bank_outstanding [4]     = '{default: 0};
  int          max_bank_outstanding [4] = '{default: 0};
  int          bank_reads [4]           = '{default: 0};
  longint      last_error_cycle         = '0;
  int          error_beats              = '0;
  int          line_reads [logic [31:0]];

  function automatic int reads_of(logic [31:0] line);
    return line_reads.exists(line) ? line_reads[line] : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Reads in flight, by ID
  // --------------------------------------------------------------------------

  logic        busy [32]      = '{default: 0};
  logic [31:0] address [32]   = '{default: 0};
  longint      due [32]       = '{default: 0};
  logic        next_beat [32] = '{default: 0};

  logic        stray_pending = '0;
  logic [4:0]  last_done     = '0;
  logic        beat_taken    = '0;
  logic        ar_waiting    = '0;
  logic [31:0] ar_held_addr  = '0;
  logic [4:0]  ar_held_id    = '0;
  logic [7:0]  ar_held_len   = '0;
  logic [2:0]  ar_held_size  = '0;
  logic [1:0]  ar_held_burst = '0;
  logic [3:0]  ar_held_cache = '0;
  logic [2:0]  ar_held_prot  = '0;

  task automatic clear();
    for (int id = 0; id < 32; id++) begin
      busy[id]        = 1'b0;
      next_beat[id]   = 1'b0;
    end
    for (int b = 0; b < 4; b++)
      bank_outstanding[b] = 0;
    outstanding = 0;
    stray_pending = 1'b0;
    beat_taken  = 1'b0;
    ar_waiting  = 1'b0;
    rvalid      = 1'b0;
    arready     = 1'b0;
  endtask

  // Diagnosis: +l2_trace prints every handshake, +l2_stray=N fixes the
  // share of stray beats
  initial begin
    trace = $test$plusargs("l2_trace");
    void'($value$plusargs("l2_stray=%d", stray_force));
  end

  initial begin
    last_done = '0;
    rdata = '0;
    rid   = '0;
    rresp = '0;
    rlast = 1'b0;
    max_outstanding = 0;
    for (int b = 0; b < 4; b++)
      max_bank_outstanding[b] = 0;
    clear();
  end

  // ARESETn: reads in flight are dropped at once
  always @(negedge rst_n)
    clear();

  // --------------------------------------------------------------------------
  // Sample at the edge, drive after it
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        clear();
      end else begin
        sample_ar();
        sample_r();
      end
      #(drive_delay);
      if (rst_n)
        drive();
      else
        clear();
    end
  end

  // AR channel checks on every request
  task automatic sample_ar();
    if (ar_waiting) begin
      assert (arvalid === 1'b1)
        else fail("ARVALID fell before ARREADY");
      assert (araddr === ar_held_addr && arid === ar_held_id && arlen === ar_held_len &&
              arsize === ar_held_size && arburst === ar_held_burst &&
              arcache === ar_held_cache && arprot === ar_held_prot)
        else fail($sformatf("AR changed while waiting: %h id %0d", araddr, arid));
    end
    assert (!$isunknown(arvalid))
      else fail("ARVALID unknown");
    if (arvalid === 1'b1 && arready) begin
      assert (!$isunknown({araddr, arid, arlen, arsize, arburst, arcache, arprot}))
        else fail("AR payload unknown");
      assert (arlen == 8'd1)
        else fail($sformatf("ARLEN %0d", arlen));
      assert (arsize == 3'd4)
        else fail($sformatf("ARSIZE %0d", arsize));
      assert (arburst == 2'b01)
        else fail($sformatf("ARBURST %0d", arburst));
      assert (araddr[4:0] == 5'd0)
        else fail($sformatf("ARADDR %h not 32-byte aligned", araddr));
      assert (arcache == 4'b0011)
        else fail($sformatf("ARCACHE %b", arcache));
      assert (arprot == 3'b000)
        else fail($sformatf("ARPROT %b", arprot));
      assert (!busy[arid])
        else fail($sformatf("ARID %0d reused while its read is outstanding", arid));
      if (trace)
        $display("L2 cycle %0d: AR id %0d addr %h", cycle, arid, araddr);
      busy[arid]        = 1'b1;
      address[arid]     = araddr;
      next_beat[arid]   = 1'b0;
      due[arid] = cycle + longint'(random_range(latency_min, latency_max));
      reads++;
      line_reads[araddr] = line_reads.exists(araddr) ? line_reads[araddr] + 1 : 1;
      outstanding++;
      bank_reads[arid[4:3]]++;
      bank_outstanding[arid[4:3]]++;
      if (outstanding > max_outstanding)
        max_outstanding = outstanding;
      if (bank_outstanding[arid[4:3]] > max_bank_outstanding[arid[4:3]])
        max_bank_outstanding[arid[4:3]] = bank_outstanding[arid[4:3]];
      assert (bank_outstanding[arid[4:3]] <= 8)
        else fail($sformatf("more than eight reads outstanding for bank %0d", arid[4:3]));
    end
    ar_waiting    = (arvalid === 1'b1) && !arready;
    ar_held_addr  = araddr;
    ar_held_id    = arid;
    ar_held_len   = arlen;
    ar_held_size  = arsize;
    ar_held_burst = arburst;
    ar_held_cache = arcache;
    ar_held_prot  = arprot;
  endtask

  task automatic sample_r();
    assert (!$isunknown(rready))
      else fail("RREADY unknown");
    if (rvalid && rready === 1'b1) begin
      if (trace)
        $display("L2 cycle %0d: R id %0d%s resp %0d last %b", cycle, rid, stray_pending ? " stray" : "",
                 rresp, rlast);
      if (stray_pending) begin
        stray_pending = 1'b0;
        stray_beats++;
      end else begin
        beats++;
        if (rresp != RESP_OKAY) begin
          error_beats++;
          last_error_cycle = cycle;
        end
        if (next_beat[rid]) begin
          last_done = rid;
          busy[rid] = 1'b0;
          outstanding--;
          bank_outstanding[rid[4:3]]--;
        end else begin
          next_beat[rid] = 1'b1;
        end
      end
      beat_taken = 1'b1;
    end
  endtask

  task automatic drive();
    int candidates [$];
    int id;

    if (beat_taken) begin
      rvalid     = 1'b0;
      beat_taken = 1'b0;
    end

    // A beat for an ID with no read outstanding holds back new reads, so
    // that the block cannot mistake it for the answer to a new one
    arready = chance(ar_ready_pct) && !stray_pending;

    if (rvalid || chance(r_idle_pct))
      return;

    if ((stray_force >= 0) ? chance(stray_force) : (stray_pct > 0 && chance(stray_pct))) begin
      for (int k = 0; k < 32; k++)
        if (!busy[k])
          candidates.push_back(k);
      if (candidates.size() > 0) begin
        id = candidates[random_range(0, candidates.size() - 1)];

        // Stray beats also carry the ID of a request not yet accepted, or
        // the ID that completed last: the block has a miss waiting under
        // such an ID, but no read with it is outstanding
        case (random_range(0, 2))
          0: if (arvalid === 1'b1 && !busy[arid])
               id = int'(arid);
          1: if (!busy[last_done])
               id = int'(last_done);
          default: ;
        endcase
        stray_pending = 1'b1;
        arready  = 1'b0;
        rvalid   = 1'b1;
        rid      = 5'(id);
        rdata    = {random32(), random32(), random32(), random32()};
        rresp    = 2'(random32());
        rlast    = random32() % 2 == 0;
        return;
      end
    end

    candidates.delete();
    for (int k = 0; k < 32; k++)
      if (busy[k] && due[k] <= cycle && !held_lines.exists(address[k]))
        candidates.push_back(k);
    if (candidates.size() == 0)
      return;

    // Any ready read may send its next beat, so beats of IDs interleave
    id     = candidates[random_range(0, candidates.size() - 1)];
    rvalid = 1'b1;
    rid    = 5'(id);
    rresp  = l2_resp(address[id], err_seed, err_permille, next_beat[id]);
    rlast  = next_beat[id];
    if (rresp == RESP_OKAY)
      rdata = l2_beat(address[id], next_beat[id], gen);
    else
      rdata = {random32(), random32(), random32(), random32()};
  endtask

endmodule
