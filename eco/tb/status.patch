--- a/tb/tc_l2_model.sv
+++ b/tb/tc_l2_model.sv
@@ -43,6 +43,10 @@
   bit          trace         = '0;
   int          stray_force   = -1;
 
+  // Beats held back from every read, its first beat and its last
+  bit          hold_first    = '0;
+  bit          hold_last     = '0;
+
   // Reads of these line addresses are held unanswered until removed
   bit          held_lines [logic [31:0]];
 
@@ -64,6 +68,11 @@
   int          attr_switches            = '0;
   int          attr_other_reads         = '0;
   logic [6:0]  last_attr                = ATTR_RESET;
+  longint      last_rlast_cycle         = '0;
+  logic [31:0] last_rlast_line          = '0;
+  longint      last_first_cycle         = '0;
+  bit          read_log_on              = '0;
+  line_read_t  read_log [$];
 
   function automatic int reads_of(logic [31:0] line);
     return line_reads.exists(line) ? line_reads[line] : 0;
@@ -73,10 +82,12 @@
   // Reads in flight, by ID
   // --------------------------------------------------------------------------
 
-  logic        busy [32]      = '{default: 0};
-  logic [31:0] address [32]   = '{default: 0};
-  longint      due [32]       = '{default: 0};
-  logic        next_beat [32] = '{default: 0};
+  logic        busy [32]        = '{default: 0};
+  logic [31:0] address [32]     = '{default: 0};
+  longint      due [32]         = '{default: 0};
+  logic        next_beat [32]   = '{default: 0};
+  longint      first_cycle [32] = '{default: 0};
+  logic        first_bad [32]   = '{default: 0};
 
   logic        stray_pending = '0;
   logic [4:0]  last_done     = '0;
@@ -90,6 +101,16 @@
   logic [3:0]  ar_held_cache = '0;
   logic [2:0]  ar_held_prot  = '0;
 
+  // Reads outstanding whose first beat has not been taken
+  function automatic int first_beats_due();
+    int count;
+    count = 0;
+    for (int id = 0; id < 32; id++)
+      if (busy[id] && !next_beat[id])
+        count++;
+    return count;
+  endfunction
+
   task automatic clear();
     for (int id = 0; id < 32; id++) begin
       busy[id]        = 1'b0;
@@ -228,12 +249,20 @@
           last_error_cycle = cycle;
         end
         if (next_beat[rid]) begin
+          if (read_log_on)
+            read_log.push_back('{line: address[rid], id: rid, error: first_bad[rid] || rresp != RESP_OKAY,
+                                 first_cycle: first_cycle[rid], last_cycle: cycle});
           last_done = rid;
+          last_rlast_cycle = cycle;
+          last_rlast_line  = address[rid];
           busy[rid] = 1'b0;
           outstanding--;
           bank_outstanding[rid[4:3]]--;
         end else begin
-          next_beat[rid] = 1'b1;
+          next_beat[rid]   = 1'b1;
+          first_cycle[rid] = cycle;
+          first_bad[rid]   = rresp != RESP_OKAY;
+          last_first_cycle = cycle;
         end
       end
       beat_taken = 1'b1;
@@ -286,7 +315,8 @@
 
     candidates.delete();
     for (int k = 0; k < 32; k++)
-      if (busy[k] && due[k] <= cycle && !held_lines.exists(address[k]))
+      if (busy[k] && due[k] <= cycle && !held_lines.exists(address[k]) &&
+          !(next_beat[k] ? hold_last : hold_first))
         candidates.push_back(k);
     if (candidates.size() == 0)
       return;
--- a/tb/tc_tb.sv
+++ b/tb/tc_tb.sv
@@ -2675,6 +2675,439 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // STATUS over a core reset that follows its event
+  // --------------------------------------------------------------------------
+
+  // rst_n falls d edges after the event, d from 0 to STATUS_DELAYS - 1, and
+  // both of its changes come at STATUS_PHASE of a cycle
+  localparam int  STATUS_DELAYS = 25;
+  localparam real STATUS_PHASE  = 0.3;
+
+  int status_trials = '0;
+  int status_wrong  = '0;
+
+  // The first wrong trial of a sweep counts as an error and the others are
+  // printed, so that every sweep runs to its end within the error limit
+  function automatic void status_miss(string message);
+    if (status_wrong == 0)
+      fail(message);
+    else
+      $display("%s", message);
+    status_wrong++;
+  endfunction
+
+  // Called at STATUS_PHASE of the event's cycle. rst_n is held low for three
+  // cycles, and STATUS is read 8 cfg_clk cycles after ready has risen.
+  task automatic status_reset(longint event_cycle, int delay);
+    repeat (delay)
+      at_phase(STATUS_PHASE);
+    rst_n = 1'b0;
+    assert (cycle == event_cycle + longint'(delay))
+      else fail($sformatf("reset_status: rst_n fell %0d edges after the event, wanted %0d",
+                          cycle - event_cycle, delay));
+    repeat (3)
+      at_phase(STATUS_PHASE);
+    rst_n = 1'b1;
+    wait_core_ready();
+    cfg_cycles(8);
+  endtask
+
+  // A new tile for every trial, so that each error line has its own address
+  task automatic status_place(output int pipe, output logic [2:0] slot, output logic [9:0] tx,
+                              output logic [9:0] ty);
+    pipe = status_trials % 4;
+    slot = 3'(status_trials % 8);
+    tx   = 10'(40 + status_trials);
+    ty   = 10'(300 + status_trials / 2);
+    status_trials++;
+  endtask
+
+  task automatic status_cleared();
+    status_clear();
+    reg_check(REG_STATUS, 32'h0, "reset_status: STATUS after W1C", 32'h7);
+  endtask
+
+  // Pixel 2 lies two tiles right of the others. Pixels 0, 1 and 3 are one
+  // texel, so that the quad takes one lookup at every lane count and
+  // returns as soon as a hit can.
+  function automatic quad_t status_rule_quad(logic [2:0] slot, logic [9:0] tx, logic [9:0] ty);
+    quad_t       q;
+    logic [11:0] x;
+    logic [11:0] y;
+    x = {tx, 2'b01};
+    y = {ty, 2'b01};
+    q.u     = {x, x + 12'd8, x, x};
+    q.v     = {y, y, y, y};
+    q.slot  = slot;
+    q.limit = 8'd15;
+    return q;
+  endfunction
+
+  // Both wait at STATUS_PHASE of each cycle, so that they end in the cycle
+  // of the edge that took the beat or the return
+  task automatic status_wait_line(logic [31:0] line, longint start, output bit answered);
+    int waited;
+    waited = 0;
+    answered = 1'b1;
+    while (!(u_l2.last_rlast_line == line && u_l2.last_rlast_cycle > start)) begin
+      at_phase(STATUS_PHASE);
+      waited++;
+      if (waited > 500) begin
+        fail($sformatf("reset_status: line %h not answered within 500 cycles", line));
+        answered = 1'b0;
+        return;
+      end
+    end
+  endtask
+
+  task automatic status_wait_return(int pipe, int mark, output bit returned);
+    int waited;
+    waited = 0;
+    returned = 1'b1;
+    while (u_ref.returned[pipe] == mark) begin
+      at_phase(STATUS_PHASE);
+      waited++;
+      if (waited > 500) begin
+        fail($sformatf("reset_status: pipe %0d quad did not return within 500 cycles", pipe));
+        returned = 1'b0;
+        return;
+      end
+    end
+  endtask
+
+  // The quad's only line is answered with resp, and rst_n falls delay edges
+  // after the edge that takes its RLAST beat
+  task automatic status_error_trial(string name, logic [3:0] resp, int delay);
+    int          pipe;
+    logic [2:0]  slot;
+    logic [9:0]  tx;
+    logic [9:0]  ty;
+    logic [31:0] line;
+    logic [31:0] status;
+    logic [31:0] address;
+    longint      start;
+    bit          answered;
+
+    wait_idle();
+    status_place(pipe, slot, tx, ty);
+    line = line_address(u_ref.shadow[slot], tx, ty);
+    l2_forced[line] = resp;
+    start = cycle;
+    send(pipe, make_quad(slot, tx, ty, 1, 1));
+    status_wait_line(line, start, answered);
+    if (!answered)
+      return;
+    status_reset(u_l2.last_rlast_cycle, delay);
+
+    reg_read(REG_STATUS, status);
+    reg_read(REG_ERROR_ADDR, address);
+    if (status[2:0] !== 3'b001 || address !== line)
+      status_miss($sformatf("reset_status: %s, d = %0d: STATUS %h ERROR_ADDR %h, expected %s %h",
+                            name, delay, status, address, "STATUS 00000001 and ERROR_ADDR", line));
+    status_cleared();
+  endtask
+
+  // A quad with a tap outside its window hits its one line, and rst_n falls
+  // delay edges after the edge at which it returns. With behind set, the
+  // quad is offered on the next pipe just after the RLAST beat of an error
+  // line, so that its RULE event can wait behind the error's.
+  task automatic status_rule_trial(string name, int delay, bit behind);
+    int          pipe;
+    logic [2:0]  slot;
+    logic [9:0]  tx;
+    logic [9:0]  ty;
+    int          error_pipe;
+    logic [2:0]  error_slot;
+    logic [9:0]  error_tx;
+    logic [9:0]  error_ty;
+    logic [31:0] line;
+    quad_t       q;
+    logic [31:0] status;
+    logic [31:0] address;
+    logic [2:0]  expected;
+    int          mark;
+    longint      start;
+    bit          done;
+
+    wait_idle();
+    status_place(pipe, slot, tx, ty);
+    send(pipe, make_quad(slot, tx, ty, 1, 1));
+    wait_idle();
+    q = status_rule_quad(slot, tx, ty);
+    assert (split_quad(q.u, q.v).rule && quad_lookups(q.u, q.v) == 1)
+      else fail("reset_status: the rule quad is not one lookup with a tap outside its window");
+
+    expected = 3'b010;
+    line     = '0;
+    if (behind) begin
+      status_place(error_pipe, error_slot, error_tx, error_ty);
+      line = line_address(u_ref.shadow[error_slot], error_tx, error_ty);
+      l2_forced[line] = {RESP_SLVERR, RESP_SLVERR};
+      start = cycle;
+      send(error_pipe, make_quad(error_slot, error_tx, error_ty, 1, 1));
+      status_wait_line(line, start, done);
+      if (!done)
+        return;
+      expected = 3'b011;
+    end
+
+    mark = u_ref.returned[pipe];
+    send(pipe, q);
+    status_wait_return(pipe, mark, done);
+    if (!done)
+      return;
+    status_reset(cycle, delay);
+
+    reg_read(REG_STATUS, status);
+    reg_read(REG_ERROR_ADDR, address);
+    if (status[2:0] !== expected || (behind && address !== line))
+      status_miss($sformatf("reset_status: %s, d = %0d: STATUS %h ERROR_ADDR %h, expected STATUS %h%s",
+                            name, delay, status, address, {29'd0, expected},
+                            behind ? $sformatf(" and ERROR_ADDR %h", line) : ""));
+    status_cleared();
+  endtask
+
+  // One sweep over d, with the d that failed listed at its end. Kind 0 is an
+  // error line, 1 a rule quad and 2 a rule quad behind an error line.
+  task automatic status_sweep(string name, int kind, logic [3:0] resp);
+    string wrong_list;
+    int    marked;
+    status_wrong = 0;
+    wrong_list   = "";
+    for (int delay = 0; delay < STATUS_DELAYS; delay++) begin
+      marked = status_wrong;
+      if (kind == 0)
+        status_error_trial(name, resp, delay);
+      else
+        status_rule_trial(name, delay, kind == 2);
+      if (status_wrong != marked)
+        wrong_list = {wrong_list, $sformatf(" %0d", delay)};
+    end
+    if (status_wrong == 0)
+      $display("reset_status: %s, right at every d from 0 to %0d", name, STATUS_DELAYS - 1);
+    else
+      fail($sformatf("reset_status: %s, wrong at %0d of %0d d:%s", name, status_wrong,
+                     STATUS_DELAYS, wrong_list));
+  endtask
+
+  task automatic test_reset_status();
+    u_l2.latency_min  = 3;
+    u_l2.latency_max  = 3;
+    u_l2.ar_ready_pct = 100;
+    u_l2.r_idle_pct   = 0;
+    u_l2.stray_pct    = 0;
+    status_sweep("SLVERR on both beats", 0, {RESP_SLVERR, RESP_SLVERR});
+    status_sweep("rule quad", 1, '0);
+    status_sweep("rule quad behind an error line", 2, '0);
+    status_sweep("SLVERR on beat 0 alone", 0, {RESP_OKAY, RESP_SLVERR});
+    status_sweep("DECERR on beat 1 alone", 0, {RESP_DECERR, RESP_OKAY});
+    test_straddle();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // STATUS over a register reset that falls inside line reads
+  // --------------------------------------------------------------------------
+
+  // Lines of these cases are named by bank, set and tag, in a slot and under
+  // tags that no other case of the run reads
+  localparam logic [2:0] STRADDLE_SLOT  = 3'd6;
+  localparam int         STRADDLE_TAG   = 12'hA00;
+  localparam real        STRADDLE_PHASE = 0.3;
+
+  // Responses of both beats, beat 1 in bits 3:2
+  localparam logic [3:0] LINE_GOOD         = {RESP_OKAY, RESP_OKAY};
+  localparam logic [3:0] LINE_SLVERR_FIRST = {RESP_OKAY, RESP_SLVERR};
+  localparam logic [3:0] LINE_DECERR_FIRST = {RESP_OKAY, RESP_DECERR};
+
+  int          straddle_count = '0;
+  logic [31:0] straddle_lines [$];
+
+  // A new line in one of eight sets of the bank, in a one-line quad
+  task automatic straddle_send(int bank, int pipe, logic [3:0] resp);
+    logic [19:0] m;
+    logic [31:0] line;
+    m    = place_code(bank, straddle_count % 8, STRADDLE_TAG + straddle_count / 8);
+    line = line_address(u_ref.shadow[STRADDLE_SLOT], morton_x(m), morton_y(m));
+    l2_forced[line] = resp;
+    straddle_lines.push_back(line);
+    straddle_count++;
+    send(pipe, make_quad(STRADDLE_SLOT, morton_x(m), morton_y(m), 1, 1));
+  endtask
+
+  function automatic bit straddle_all_ids(int start);
+    bit seen [32];
+    for (int id = 0; id < 32; id++)
+      seen[id] = 1'b0;
+    for (int k = start; k < u_l2.read_log.size(); k++)
+      seen[u_l2.read_log[k].id] = 1'b1;
+    for (int id = 0; id < 32; id++)
+      if (!seen[id])
+        return 0;
+    return 1;
+  endfunction
+
+  // First error line of the log from start on, zero when there is none
+  function automatic logic [31:0] straddle_first_error(int start, output bit found);
+    found = 1'b0;
+    for (int k = start; k < u_l2.read_log.size(); k++)
+      if (u_l2.read_log[k].error) begin
+        found = 1'b1;
+        return u_l2.read_log[k].line;
+      end
+    return '0;
+  endfunction
+
+  // The read before entry k on the same ID is of the other kind, or there
+  // is none since power-up
+  function automatic bit straddle_crossed(int k, bit from_power_up);
+    for (int j = k - 1; j >= 0; j--)
+      if (u_l2.read_log[j].id == u_l2.read_log[k].id)
+        return u_l2.read_log[j].error != u_l2.read_log[k].error;
+    return from_power_up;
+  endfunction
+
+  // Earlier lines take every ID, unless the case starts from power-up. The
+  // L2 then holds every beat of 32 new lines, cfg_rst_n is asserted, and
+  // the first beats are answered during the register reset and the last
+  // beats 26 cycles after its release. Split lines take the two given
+  // kinds in turn within each bank.
+  task automatic straddle_case(string name, logic [3:0] earlier, logic [3:0] split_even,
+                               logic [3:0] split_odd, bit from_power_up);
+    int          mark;
+    int          waited;
+    int          held;
+    int          reached;
+    int          crossed;
+    int          early;
+    longint      reset_cycle;
+    longint      release_cycle;
+    line_read_t  read;
+    logic [31:0] status;
+    logic [31:0] address;
+    logic [31:0] expected_addr;
+    bit          expected_error;
+
+    u_l2.latency_min  = 60;
+    u_l2.latency_max  = 160;
+    u_l2.ar_ready_pct = 100;
+    u_l2.r_idle_pct   = 0;
+    u_l2.stray_pct    = 0;
+    wait_idle();
+    u_l2.read_log.delete();
+    u_l2.read_log_on = 1'b1;
+
+    // Earlier lines, until every ID has carried one. Every pipe sends to
+    // one bank at a time, so that more misses wait than the bank has entries.
+    if (from_power_up) begin
+      assert (u_l2.reads == 0)
+        else fail($sformatf("reset_status: %s: %0d line reads before the case", name, u_l2.reads));
+    end else begin
+      status_cleared();
+      for (int batch = 0; batch < 8 && !straddle_all_ids(0); batch++) begin
+        for (int k = 0; k < 32; k++)
+          straddle_send(batch % 4, k % 4, earlier);
+        wait_idle();
+      end
+      assert (straddle_all_ids(0))
+        else fail($sformatf("reset_status: %s: some ID carried no earlier line", name));
+      cfg_cycles(8);
+      reg_read(REG_STATUS, status);
+      reg_read(REG_ERROR_ADDR, address);
+      expected_addr = straddle_first_error(0, expected_error);
+      if (status !== 32'(expected_error) || (expected_error && address !== expected_addr))
+        fail($sformatf("reset_status: %s: earlier lines gave STATUS %h ERROR_ADDR %h, expected STATUS %h%s",
+                       name, status, address, 32'(expected_error),
+                       expected_error ? $sformatf(" and ERROR_ADDR %h", expected_addr) : ""));
+      status_cleared();
+    end
+
+    // Split lines, every beat held
+    mark = u_l2.read_log.size();
+    u_l2.hold_first = 1'b1;
+    u_l2.hold_last  = 1'b1;
+    for (int k = 0; k < 32; k++)
+      straddle_send(k % 4, (k / 4) % 4, (k + k / 4) % 2 == 0 ? split_even : split_odd);
+    waited = 0;
+    while (!offers_empty() && waited < 2000) begin
+      cycles(1);
+      waited++;
+    end
+    assert (offers_empty())
+      else fail($sformatf("reset_status: %s: quads not all accepted before the register reset", name));
+    cycles(200);
+    held = u_l2.outstanding;
+
+    // First beats during the register reset
+    at_cfg_phase(STRADDLE_PHASE);
+    cfg_rst_n   = 1'b0;
+    reset_cycle = cycle;
+    cycles(4);
+    u_l2.hold_first = 1'b0;
+    waited = 0;
+    while (u_l2.first_beats_due() > 0 && waited < 400) begin
+      cycles(1);
+      waited++;
+    end
+    assert (waited < 400)
+      else fail($sformatf("reset_status: %s: first beats not all taken during the register reset", name));
+    while (cycle < u_l2.last_first_cycle + 1)
+      cycles(1);
+    at_phase(STRADDLE_PHASE);
+    cfg_rst_n     = 1'b1;
+    release_cycle = cycle;
+
+    // Last beats after the release
+    cycles(26);
+    u_l2.hold_last = 1'b0;
+    wait_idle();
+    cfg_cycles(8);
+    reg_read(REG_STATUS, status);
+    reg_read(REG_ERROR_ADDR, address);
+    u_l2.read_log_on = 1'b0;
+
+    // Every ERROR event of the split lines falls after the release, so the
+    // first error line in the log is the one that ERROR_ADDR must name
+    reached = 0;
+    crossed = 0;
+    early   = 0;
+    for (int k = mark; k < u_l2.read_log.size(); k++) begin
+      read = u_l2.read_log[k];
+      if (longint'(read.last_cycle) <= release_cycle + 26)
+        early++;
+      if (longint'(read.first_cycle) > reset_cycle && longint'(read.first_cycle) <= release_cycle) begin
+        reached++;
+        if (straddle_crossed(k, from_power_up))
+          crossed++;
+      end
+    end
+    expected_addr = straddle_first_error(mark, expected_error);
+    $display("reset_status: %s: %0d reads held at the reset, %0d with the first beat in it, %0d of them after a line of the other kind",
+             name, held, reached, crossed);
+    assert (early == 0)
+      else fail($sformatf("reset_status: %s: %0d last beats before the hold ended", name, early));
+    assert (crossed > 0)
+      else fail($sformatf("reset_status: %s: no read had its first beat in the register reset after a line of the other kind",
+                          name));
+    if (status !== 32'(expected_error) || address !== expected_addr)
+      fail($sformatf("reset_status: %s: STATUS %h ERROR_ADDR %h, expected STATUS %h and ERROR_ADDR %h",
+                     name, status, address, 32'(expected_error), expected_addr));
+
+    // The register reset left every BASE at zero. New values, whose commits
+    // also invalidate the lines, are written before the forced answers go.
+    program_bases();
+    foreach (straddle_lines[k])
+      l2_forced.delete(straddle_lines[k]);
+    straddle_lines.delete();
+    u_l2.read_log.delete();
+    status_cleared();
+  endtask
+
+  task automatic test_straddle();
+    straddle_case("good lines after error lines", LINE_SLVERR_FIRST, LINE_GOOD, LINE_GOOD, 1'b0);
+    straddle_case("error lines after good lines", LINE_GOOD, LINE_SLVERR_FIRST, LINE_DECERR_FIRST, 1'b0);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
 
@@ -2699,7 +3132,15 @@
       "phase":    test_phase();
       "miss":     test_miss();
       "commit":   test_commit();
-      "reset":    test_reset();
+      "reset": begin
+        test_reset();
+        // The status cases follow the frozen part, on an idle block with
+        // every line invalid and STATUS clear
+        wait_idle();
+        reg_write(REG_CONTROL, 32'h1);
+        status_cleared();
+        test_reset_status();
+      end
       "error":    test_error();
       "regs":     test_regs();
       "stamp":    test_stamp();
@@ -2710,6 +3151,11 @@
             random_seed(seed + round);
           test_random();
         end
+      "reset_status": begin
+        // Only this run starts the status cases at power-up, before any read
+        straddle_case("mixed lines from power-up", LINE_GOOD, LINE_GOOD, LINE_SLVERR_FIRST, 1'b1);
+        test_reset_status();
+      end
       default:    fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- a/tb/tc_tb_pkg.sv
+++ b/tb/tc_tb_pkg.sv
@@ -43,6 +43,16 @@
     logic              rule;
   } split_t;
 
+  // One line read as the L2 completed it: error on either beat, and the
+  // edges that took its first and last beats
+  typedef struct packed {
+    logic [31:0] line;
+    logic [4:0]  id;
+    logic        error;
+    logic [63:0] first_cycle;
+    logic [63:0] last_cycle;
+  } line_read_t;
+
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DECERR = 2'b11;
@@ -148,10 +158,16 @@
     return h[15:0];
   endfunction
 
+  // Responses set by a test for single lines, beat 1 in bits 3:2 and beat 0
+  // in bits 1:0. They take the place of the hashed answer in every epoch.
+  logic [3:0] l2_forced [logic [31:0]];
+
   // Response of one beat of the line read at a 32-byte aligned address
   function automatic logic [1:0] l2_resp(logic [31:0] line, logic [31:0] seed,
                                          logic [31:0] permille, bit beat);
     logic [31:0] h;
+    if (l2_forced.exists(line))
+      return beat ? l2_forced[line][3:2] : l2_forced[line][1:0];
     h = mix32(line ^ mix32(seed ^ 32'h27D4_EB2F));
     if (permille == 0 || (h % 1000) >= permille)
       return RESP_OKAY;
