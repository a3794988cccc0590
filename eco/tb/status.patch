--- a/tb/tc_l2_model.sv
+++ b/tb/tc_l2_model.sv
@@ -64,6 +64,8 @@
   int          attr_switches            = '0;
   int          attr_other_reads         = '0;
   logic [6:0]  last_attr                = ATTR_RESET;
+  longint      last_rlast_cycle         = '0;
+  logic [31:0] last_rlast_line          = '0;
 
   function automatic int reads_of(logic [31:0] line);
     return line_reads.exists(line) ? line_reads[line] : 0;
@@ -229,6 +231,8 @@
         end
         if (next_beat[rid]) begin
           last_done = rid;
+          last_rlast_cycle = cycle;
+          last_rlast_line  = address[rid];
           busy[rid] = 1'b0;
           outstanding--;
           bank_outstanding[rid[4:3]]--;
--- a/tb/tc_tb.sv
+++ b/tb/tc_tb.sv
@@ -2675,6 +2675,235 @@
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
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
 
@@ -2699,7 +2928,15 @@
       "phase":    test_phase();
       "miss":     test_miss();
       "commit":   test_commit();
-      "reset":    test_reset();
+      "reset": begin
+        test_reset();
+        // The core reset's status cases follow the frozen part, on an idle
+        // block with every line invalid and STATUS clear
+        wait_idle();
+        reg_write(REG_CONTROL, 32'h1);
+        status_cleared();
+        test_reset_status();
+      end
       "error":    test_error();
       "regs":     test_regs();
       "stamp":    test_stamp();
@@ -2710,6 +2947,7 @@
             random_seed(seed + round);
           test_random();
         end
+      "reset_status": test_reset_status();
       default:    fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- a/tb/tc_tb_pkg.sv
+++ b/tb/tc_tb_pkg.sv
@@ -148,10 +148,16 @@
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
