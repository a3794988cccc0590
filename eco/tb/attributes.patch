diff --git a/tb/tc_l2_model.sv b/tb/tc_l2_model.sv
index 47eaa2c..38df5ed 100644
--- a/tb/tc_l2_model.sv
+++ b/tb/tc_l2_model.sv
@@ -61,6 +61,9 @@ module tc_l2_model (
   longint      last_error_cycle         = '0;
   int          error_beats              = '0;
   int          line_reads [logic [31:0]];
+  int          attr_switches            = '0;
+  int          attr_other_reads         = '0;
+  logic [6:0]  last_attr                = ATTR_RESET;
 
   function automatic int reads_of(logic [31:0] line);
     return line_reads.exists(line) ? line_reads[line] : 0;
@@ -169,14 +172,19 @@ module tc_l2_model (
         else fail($sformatf("ARBURST %0d", arburst));
       assert (araddr[4:0] == 5'd0)
         else fail($sformatf("ARADDR %h not 32-byte aligned", araddr));
-      assert (arcache == 4'b0011)
-        else fail($sformatf("ARCACHE %b", arcache));
-      assert (arprot == 3'b000)
-        else fail($sformatf("ARPROT %b", arprot));
+      // The slot's committed values are checked by the reference model,
+      // which knows the slot of every line
+      assert (arcache_defined(arcache))
+        else fail($sformatf("ARCACHE %b of line %h is a reserved read encoding", arcache, araddr));
+      if ({arprot, arcache} != last_attr)
+        attr_switches++;
+      if ({arprot, arcache} != ATTR_RESET)
+        attr_other_reads++;
+      last_attr = {arprot, arcache};
       assert (!busy[arid])
         else fail($sformatf("ARID %0d reused while its read is outstanding", arid));
       if (trace)
-        $display("L2 cycle %0d: AR id %0d addr %h", cycle, arid, araddr);
+        $display("L2 cycle %0d: AR id %0d addr %h cache %b prot %b", cycle, arid, araddr, arcache, arprot);
       busy[arid]        = 1'b1;
       address[arid]     = araddr;
       next_beat[arid]   = 1'b0;
diff --git a/tb/tc_ref_model.sv b/tb/tc_ref_model.sv
index 6b01790..5dc5c8d 100644
--- a/tb/tc_ref_model.sv
+++ b/tb/tc_ref_model.sv
@@ -23,6 +23,8 @@ module tc_ref_model (
   input  logic              m_arready,
   input  logic [31:0]       m_araddr,
   input  logic [4:0]        m_arid,
+  input  logic [3:0]        m_arcache,
+  input  logic [2:0]        m_arprot,
   input  logic              m_rvalid,
   input  logic              m_rready,
   input  logic [4:0]        m_rid,
@@ -76,6 +78,7 @@ module tc_ref_model (
   int          max_rise_wait      = '0;
   int          min_rise_lead      = 1024;
   int          later_epoch_quads  = '0;
+  int          commit_reads       = '0;
 
   // --------------------------------------------------------------------------
   // Model state
@@ -87,6 +90,7 @@ module tc_ref_model (
   longint           epoch_last [$];
   int               definite         = '0;
   logic [7:0][31:0] shadow           = '0;
+  logic [7:0][6:0]  shadow_attr      = {8{ATTR_RESET}};
   int               accept_index     = '0;
   logic             core_in_reset    = '0;
   logic             core_fresh       = '0;
@@ -115,6 +119,7 @@ module tc_ref_model (
   function automatic void push_epoch();
     epoch_t e;
     e.base         = shadow;
+    e.attr         = shadow_attr;
     e.gen          = gen;
     e.err_seed     = err_seed;
     e.err_permille = err_permille;
@@ -131,6 +136,7 @@ module tc_ref_model (
 
   initial begin
     shadow        = '0;
+    shadow_attr   = {8{ATTR_RESET}};
     definite      = 0;
     core_in_reset = 1'b1;
     core_fresh    = 1'b1;
@@ -224,7 +230,9 @@ module tc_ref_model (
   // Every line read belongs to a quad that waits for it, in the bank of its
   // ID, and no line is read while a read of it is outstanding. Slots whose
   // BASE values overlap share addresses, so a second read of an address is
-  // a fault only when one line of the waiting quads maps to it.
+  // a fault only when one line of the waiting quads maps to it. The read
+  // carries the ATTR of the epoch whose BASE gave its address, for the
+  // slot of that line.
   task automatic check_read();
     split_t      s;
     logic [31:0] line;
@@ -232,11 +240,15 @@ module tc_ref_model (
     logic [9:0]  ty;
     bit          found;
     bit          bank_ok;
+    bit          attr_ok;
+    logic [6:0]  wanted;
     bit          keys [logic [22:0]];
     if (!(m_arvalid === 1'b1 && m_arready === 1'b1))
       return;
     found   = 0;
     bank_ok = 0;
+    attr_ok = 0;
+    wanted  = '0;
     for (int p = 0; p < 4; p++) begin
       for (int n = 0; n < pending[p].size(); n++) begin
         s = split_quad(pending[p][n].quad.u, pending[p][n].quad.v);
@@ -252,6 +264,9 @@ module tc_ref_model (
               keys[{pending[p][n].quad.slot, morton(tx, ty)}] = 1;
               if (tile_bank(tx, ty) == m_arid[4:3])
                 bank_ok = 1;
+              wanted = epochs[k].attr[pending[p][n].quad.slot];
+              if ({m_arprot, m_arcache} === wanted)
+                attr_ok = 1;
             end
           end
         end
@@ -262,6 +277,12 @@ module tc_ref_model (
     if (found)
       assert (bank_ok)
         else fail($sformatf("read of line %h with ARID %0d outside its bank", m_araddr, m_arid));
+    if (found)
+      assert (attr_ok)
+        else fail($sformatf("read of line %h with ARCACHE %b ARPROT %b, committed ATTR of its slot %b %b",
+                            m_araddr, m_arcache, m_arprot, wanted[3:0], wanted[6:4]));
+    if (write_log.size() > 0 && write_log[0] >= 0)
+      commit_reads++;
     for (int id = 0; id < 32; id++)
       if (read_busy[id] && read_addr[id] == m_araddr && keys.num() <= 1)
         fail($sformatf("line %h read again while read %0d is outstanding", m_araddr, id));
@@ -442,7 +463,8 @@ module tc_ref_model (
       cfg_reset_event = 1'b0;
       if (!cfg_in_reset) begin
         // Register values return to reset, and are committed after release
-        shadow = '0;
+        shadow      = '0;
+        shadow_attr = {8{ATTR_RESET}};
         push_epoch();
         write_log.delete();
         cfg_in_reset = 1'b1;
@@ -491,6 +513,10 @@ module tc_ref_model (
       shadow[index - 8] = value;
       push_epoch();
       write_log.push_back(epochs.size() - 1);
+    end else if (index >= 16 && index < 24) begin
+      shadow_attr[index - 16] = attr_written(shadow_attr[index - 16], w_latched, strb_latched);
+      push_epoch();
+      write_log.push_back(epochs.size() - 1);
     end else if (index == 0 && w_latched[0]) begin
       push_epoch();
       write_log.push_back(epochs.size() - 1);
@@ -499,4 +525,10 @@ module tc_ref_model (
     end
   endfunction
 
+  // Makes the newest values definite, for a commit that has no write
+  // response (the reset values after a register reset alone)
+  function automatic void settle_epoch();
+    definite = epochs.size() - 1;
+  endfunction
+
 endmodule
diff --git a/tb/tc_tb.sv b/tb/tc_tb.sv
index 42d049d..b1d66ce 100644
--- a/tb/tc_tb.sv
+++ b/tb/tc_tb.sv
@@ -224,6 +224,8 @@ module tc_tb;
     .m_arready    (m_axi_arready),
     .m_araddr     (m_axi_araddr),
     .m_arid       (m_axi_arid),
+    .m_arcache    (m_axi_arcache),
+    .m_arprot     (m_axi_arprot),
     .m_rvalid     (m_axi_rvalid),
     .m_rready     (m_axi_rready),
     .m_rid        (m_axi_rid),
@@ -447,6 +449,28 @@ module tc_tb;
     reg_write(REG_CONTROL, 32'h1);
   endtask
 
+  task automatic set_attr(int slot, logic [6:0] value);
+    reg_write(REG_ATTR0 + 8'(4 * slot), 32'(value));
+  endtask
+
+  // Defined values other than the reset value, a different one in every slot
+  task automatic program_attributes();
+    logic [6:0] value;
+    bit         used [logic [6:0]];
+    for (int s = 0; s < 8; s++) begin
+      value = random_attr();
+      while (used.exists(value) || value == ATTR_RESET)
+        value = random_attr();
+      used[value] = 1;
+      set_attr(s, value);
+    end
+  endtask
+
+  task automatic attr_check_all(string what);
+    for (int s = 0; s < 8; s++)
+      reg_check(REG_ATTR0 + 8'(4 * s), 32'(u_ref.shadow_attr[s]), what);
+  endtask
+
   // Changes the L2 while idle, then invalidates so that no old line is used
   task automatic change_l2(logic [31:0] gen, logic [31:0] seed, logic [31:0] permille);
     wait_idle();
@@ -536,6 +560,8 @@ module tc_tb;
              u_ref.max_latency, u_ref.max_hit_latency, u_ref.max_lead, u_ref.stamp_stall_cycles);
     $display("epochs %0d, quads on a later epoch %0d, cycles %0d", u_ref.epochs.size(),
              u_ref.later_epoch_quads, cycle);
+    $display("attributes: reads with other than reset values %0d, changes between reads %0d, reads during a commit %0d",
+             u_l2.attr_other_reads, u_l2.attr_switches, u_ref.commit_reads);
     finished = 1;
     if (error_count == 0)
       $display("BENCH PASS");
@@ -1642,6 +1668,77 @@ module tc_tb;
     $display("reads answered during a commit: %0d", reads_during);
     assert (reads_during > 0)
       else fail("no register read was answered while a commit was pending");
+    commit_attributes();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Read attributes: slots interleaved, ATTR and BASE writes in traffic
+  // --------------------------------------------------------------------------
+
+  task automatic commit_attributes();
+    int         mark;
+    int         slot;
+    logic [6:0] value;
+
+    // Slots 2 and 5 alternate on every pipe
+    set_attr(2, 7'h2F);
+    set_attr(5, 7'h50);
+    mark = u_l2.attr_switches;
+    send_misses('{2, 5}, 60);
+    wait_idle();
+    $display("attribute changes between reads of slots 2 and 5: %0d", u_l2.attr_switches - mark);
+    assert (u_l2.attr_switches - mark >= 50)
+      else fail($sformatf("only %0d attribute changes between reads of slots 2 and 5",
+                          u_l2.attr_switches - mark));
+
+    // ATTR writes during traffic, some while reads wait at the port
+    program_attributes();
+    mix_area  = 24;
+    mix_slots = 8;
+    traffic_start();
+    mark = u_ref.commit_reads;
+    for (int n = 0; n < 9; n++) begin
+      cycles(random_range(100, 250));
+      slot  = random_range(0, 7);
+      value = random_attr();
+      case (n % 3)
+        0: set_attr(slot, value);
+        1: begin
+          u_l2.ar_ready_pct = 0;
+          cycles(random_range(10, 40));
+          u_axil.write_post(REG_ATTR0 + 8'(4 * slot), 32'(value), 4'hF);
+          cfg_cycles(random_range(4, 12));
+          u_l2.ar_ready_pct = 80;
+          u_axil.wait_writes();
+        end
+        default: begin
+          u_axil.write_post(REG_ATTR0 + 8'(4 * slot), 32'(value), 4'hF);
+          u_axil.write_post(REG_ATTR0 + 8'(4 * ((slot + 3) % 8)), random32(), 4'b0001);
+          u_axil.wait_writes();
+        end
+      endcase
+      reg_check(REG_ATTR0 + 8'(4 * slot), 32'(u_ref.shadow_attr[slot]), "ATTR after its write in traffic");
+    end
+    traffic_stop();
+    $display("reads accepted while an ATTR commit waited: %0d", u_ref.commit_reads - mark);
+    assert (u_ref.commit_reads - mark >= 50)
+      else fail($sformatf("only %0d reads were accepted while ATTR commits waited", u_ref.commit_reads - mark));
+
+    // A BASE write alone changes no attribute, though its low byte holds
+    // ARPROT 110 and ARCACHE 0000
+    set_base(2, 32'h0001_2360);
+    reg_check(REG_BASE0 + 8'd8, 32'h0001_2360, "BASE2 written with 0x0001_2360");
+    attr_check_all("ATTR after a BASE2 write");
+    send_misses('{0, 1, 2, 3, 4, 5, 6, 7}, 20);
+    wait_idle();
+
+    // Nor does a strobed BASE write, an invalidate or a STATUS write
+    reg_write(REG_BASE0 + 8'(4 * random_range(0, 7)), random32(), 4'(random_range(1, 15)));
+    invalidate();
+    status_clear();
+    attr_check_all("ATTR after BASE, CONTROL and STATUS writes");
+    send_misses('{0, 1, 2, 3, 4, 5, 6, 7}, 20);
+    wait_idle();
   endtask
 
   // --------------------------------------------------------------------------
@@ -1794,6 +1891,86 @@ module tc_tb;
     wait_core_ready();
     cycles(200);
     traffic_stop();
+    reset_attributes();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Read attributes: each reset alone in traffic
+  // --------------------------------------------------------------------------
+
+  task automatic reset_attributes();
+    int         slot;
+    logic [6:0] value;
+
+    program_attributes();
+    traffic_start();
+    cycles(300);
+
+    // Core reset alone, an ATTR read in the first cycle after it. The
+    // register side keeps its values and the core loads them again.
+    slot = random_range(0, 7);
+    at_phase(random_phase());
+    rst_n = 1'b0;
+    cycles(random_range(2, 10));
+    at_phase(random_phase());
+    rst_n = 1'b1;
+    reg_check(REG_ATTR0 + 8'(4 * slot), 32'(u_ref.shadow_attr[slot]),
+              "ATTR in the first cycle after core reset", 32'hFFFF_FFFF, 1'b1);
+    wait_core_ready();
+    cycles(300);
+
+    // Core reset alone, an ATTR write in the first cycle after it
+    slot  = random_range(0, 7);
+    value = random_attr();
+    at_phase(random_phase());
+    rst_n = 1'b0;
+    cycles(random_range(2, 10));
+    at_phase(random_phase());
+    rst_n = 1'b1;
+    reg_write(REG_ATTR0 + 8'(4 * slot), 32'(value), 4'hF, 1'b1);
+    wait_core_ready();
+    reg_check(REG_ATTR0 + 8'(4 * slot), 32'(value), "ATTR written in the first cycle after core reset");
+    cycles(300);
+
+    // Register reset alone, an ATTR read in the first cycle after it. Quads
+    // in flight keep the committed values.
+    slot = random_range(0, 7);
+    at_cfg_phase(random_phase());
+    cfg_rst_n = 1'b0;
+    cfg_cycles(random_range(2, 8));
+    at_cfg_phase(random_phase());
+    cfg_rst_n = 1'b1;
+    reg_check(REG_ATTR0 + 8'(4 * slot), 32'(ATTR_RESET), "ATTR in the first cycle after register reset",
+              32'hFFFF_FFFF, 1'b1);
+    attr_check_all("ATTR after register reset");
+    status_clear();
+
+    // The reset values are committed with no write response to mark it, so
+    // the model takes them as final once the idle block has had 300 cycles
+    traffic_stop();
+    cycles(300);
+    u_ref.settle_epoch();
+    send_misses('{0, 1, 2, 3, 4, 5, 6, 7}, 20);
+    wait_idle();
+
+    // Register reset alone, an ATTR write in the first cycle after it
+    program_bases();
+    program_attributes();
+    traffic_start();
+    cycles(300);
+    slot  = random_range(0, 7);
+    value = random_attr();
+    at_cfg_phase(random_phase());
+    cfg_rst_n = 1'b0;
+    cfg_cycles(random_range(2, 8));
+    at_cfg_phase(random_phase());
+    cfg_rst_n = 1'b1;
+    reg_write(REG_ATTR0 + 8'(4 * slot), 32'(value), 4'hF, 1'b1);
+    attr_check_all("ATTR after a write in the first cycle after register reset");
+    status_clear();
+    program_bases();
+    cycles(300);
+    traffic_stop();
   endtask
 
   // --------------------------------------------------------------------------
@@ -1928,7 +2105,7 @@ module tc_tb;
       reg_check(8'(a), 32'h0, "unused address");
     end
     for (int n = 0; n < 6; n++) begin
-      addr = 32'(8'h40 + 4 * random_range(0, 47));
+      addr = 32'(8'h60 + 4 * random_range(0, 39));
       reg_write(8'(addr), random32());
       reg_check(8'(addr), 32'h0, "unused address");
     end
@@ -1983,6 +2160,100 @@ module tc_tb;
     test_mode = 1'b0;
     status_clear();
     program_bases();
+    regs_attributes();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Read attributes: registers
+  // --------------------------------------------------------------------------
+
+  // Quads on random tiles of the given slots, so that most of their lines
+  // are read
+  task automatic send_misses(int slots [$], int count);
+    for (int n = 0; n < count; n++)
+      for (int p = 0; p < 4; p++)
+        send(p, make_quad(3'(slots[(n + p) % slots.size()]), 10'(random32()), 10'(random32()),
+                          random_range(1, 2), random_range(1, 2)));
+  endtask
+
+  task automatic regs_attributes();
+    logic [31:0] data;
+    logic [31:0] line;
+    logic [6:0]  value;
+    int          mark;
+
+    // Reset values, fields and bits 31:7
+    wait_idle();
+    attr_check_all("ATTR reset value");
+    for (int s = 0; s < 8; s++)
+      reg_check(REG_ATTR0 + 8'(4 * s), 32'(ATTR_RESET), "ATTR reset value");
+    reg_check(REG_ATTR0 + 8'd3, 32'(ATTR_RESET), "ATTR0 with address bits 1:0 set");
+    reg_write(REG_ATTR0, 32'hFFFF_FFFF);
+    reg_check(REG_ATTR0, 32'h0000_007F, "ATTR0 written with ones");
+
+    // Bit 1 clear stores bits 3:2 as zero: 0100 reads back as 0000
+    reg_write(REG_ATTR0, 32'h0000_0004);
+    reg_check(REG_ATTR0, 32'h0000_0000, "ATTR0 written with ARCACHE 0100");
+    for (int c = 0; c < 16; c++) begin
+      data      = random32();
+      data[3:0] = 4'(c);
+      reg_write(REG_ATTR0 + 8'd4, data);
+      reg_check(REG_ATTR0 + 8'd4, 32'(attr_written(7'd0, data, 4'hF)), "ATTR1 after a write of each ARCACHE");
+    end
+
+    // Byte strobes: only byte 0 holds fields
+    reg_write(REG_ATTR0 + 8'd8, 32'h0000_005A);
+    reg_check(REG_ATTR0 + 8'd8, 32'h0000_005A, "ATTR2 written with 0x5A");
+    reg_write(REG_ATTR0 + 8'd8, 32'hFFFF_FF25, 4'b1110);
+    reg_check(REG_ATTR0 + 8'd8, 32'h0000_005A, "ATTR2 after a write without byte 0");
+    reg_write(REG_ATTR0 + 8'd8, 32'h0000_0000, 4'b0010);
+    reg_check(REG_ATTR0 + 8'd8, 32'h0000_005A, "ATTR2 after a write of bit 1 clear without byte 0");
+    reg_write(REG_ATTR0 + 8'd8, 32'hFFFF_FF2C, 4'b0001);
+    reg_check(REG_ATTR0 + 8'd8, 32'h0000_0020, "ATTR2 after a byte 0 write with bit 1 clear");
+    reg_write(REG_ATTR0 + 8'd8, 32'hFFFF_FFFF, 4'b0000);
+    reg_check(REG_ATTR0 + 8'd8, 32'h0000_0020, "ATTR2 after a write without strobes");
+    attr_check_all("ATTR after the field writes");
+    for (int s = 0; s < 8; s++)
+      reg_check(REG_BASE0 + 8'(4 * s), u_ref.shadow[s], "BASE after ATTR writes");
+
+    // Reads of slot 0 carry ARCACHE 0000 and of slot 1 the last value
+    send_misses('{0, 1}, 12);
+    wait_idle();
+
+    // The response waits for the commit, and the commit for every read: a
+    // quad on a held line keeps it open
+    line = line_address(u_ref.shadow[7], 10'd500, 10'd501);
+    u_l2.held_lines[line] = 1;
+    mark = u_l2.reads;
+    send(0, make_quad(3'd7, 10'd500, 10'd501, 1, 1));
+    for (int n = 0; n < 400 && u_l2.reads == mark; n++)
+      cycles(1);
+    assert (u_l2.reads > mark)
+      else fail("no read of the held line");
+    value = random_attr();
+    while (value == u_ref.shadow_attr[7])
+      value = random_attr();
+    u_axil.write_post(REG_ATTR0 + 8'd28, 32'(value), 4'hF);
+    cycles(300);
+    assert (u_axil.writes_done < u_axil.writes_posted)
+      else fail("ATTR7 write answered while a read was outstanding");
+    assert (req_ready === 4'b0000)
+      else fail($sformatf("request ready %b while an ATTR commit waits", req_ready));
+    u_l2.held_lines.delete(line);
+    u_axil.wait_writes();
+    send(1, make_quad(3'd7, 10'd502, 10'd501, 1, 1));
+    wait_idle();
+    assert (u_l2.last_attr === value)
+      else fail($sformatf("read of slot 7 after the commit carries %h, ATTR7 is %h", u_l2.last_attr, value));
+
+    // Every slot its own values
+    program_attributes();
+    mark = u_l2.attr_switches;
+    send_misses('{0, 1, 2, 3, 4, 5, 6, 7}, 40);
+    wait_idle();
+    assert (u_l2.attr_switches - mark >= 40)
+      else fail($sformatf("only %0d attribute changes between reads of eight slots",
+                          u_l2.attr_switches - mark));
   endtask
 
   // --------------------------------------------------------------------------
@@ -2395,6 +2666,8 @@ module tc_tb;
       cycles(random_range(200, 600));
       if (chance(30))
         invalidate();
+      else if (chance(40))
+        set_attr(random_range(0, 7), random_attr());
       else
         set_base(random_range(0, 7), random32());
     end
diff --git a/tb/tc_tb_pkg.sv b/tb/tc_tb_pkg.sv
index f103cf2..297174d 100644
--- a/tb/tc_tb_pkg.sv
+++ b/tb/tc_tb_pkg.sv
@@ -18,9 +18,11 @@ package tc_tb_pkg;
     logic [7:0]  limit;
   } quad_t;
 
-  // Values that decide every texel: committed BASE and the L2 contents
+  // Values that decide every texel and read: committed BASE and ATTR, and
+  // the L2 contents
   typedef struct packed {
     logic [7:0][31:0] base;
+    logic [7:0][6:0]  attr;
     logic [31:0]      gen;
     logic [31:0]      err_seed;
     logic [31:0]      err_permille;
@@ -45,7 +47,8 @@ package tc_tb_pkg;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DECERR = 2'b11;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_4301;
+  localparam logic [31:0] ID_VALUE   = 32'h4D54_4302;
+  localparam logic [6:0]  ATTR_RESET = 7'h03;
 
   // Register offsets
   localparam logic [7:0] REG_CONTROL    = 8'h00;
@@ -53,6 +56,28 @@ package tc_tb_pkg;
   localparam logic [7:0] REG_ERROR_ADDR = 8'h08;
   localparam logic [7:0] REG_ID         = 8'h0C;
   localparam logic [7:0] REG_BASE0      = 8'h20;
+  localparam logic [7:0] REG_ATTR0      = 8'h40;
+
+  // --------------------------------------------------------------------------
+  // Read attributes
+  // --------------------------------------------------------------------------
+
+  // ATTR after a write: byte 0 alone, and bits 3:2 kept only when bit 1 is
+  // written as one
+  function automatic logic [6:0] attr_written(logic [6:0] old, logic [31:0] data, logic [3:0] strb);
+    logic [6:0] value;
+    if (!strb[0])
+      return old;
+    value = data[6:0];
+    if (!data[1])
+      value[3:2] = 2'b00;
+    return value;
+  endfunction
+
+  // Read encodings that AXI4 defines: 0000, 0001 and every value with bit 1 set
+  function automatic bit arcache_defined(logic [3:0] cache);
+    return cache[1] || cache[3:2] == 2'b00;
+  endfunction
 
   // --------------------------------------------------------------------------
   // Run state shared by the bench modules
@@ -299,6 +324,15 @@ package tc_tb_pkg;
     return texels;
   endfunction
 
+  // Any defined attribute value, ARPROT included
+  function automatic logic [6:0] random_attr();
+    logic [6:0] value;
+    value = 7'(random32());
+    if (!value[1])
+      value[3:2] = 2'b00;
+    return value;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Quad generators
   // --------------------------------------------------------------------------
