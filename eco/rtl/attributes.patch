diff --git a/rtl/mooreite_tc.sv b/rtl/mooreite_tc.sv
index 7b927d0..d124e1f 100644
--- a/rtl/mooreite_tc.sv
+++ b/rtl/mooreite_tc.sv
@@ -190,6 +190,8 @@ module mooreite_tc
   logic [3:0]                      slice_rule;
   logic [7:0][26:0]                base;
   logic [7:0][26:0]                base_copy;
+  logic [7:0][6:0]                 attr;
+  logic [7:0][6:0]                 attr_copy;
   logic                            grant;
   logic                            commit_req;
   logic                            copy_req;
@@ -338,6 +340,7 @@ module mooreite_tc
     .clk           (clk),
     .rst_n         (core_rst_n),
     .base          (base_copy),
+    .attr          (attr_copy),
     .miss_valid    (miss_valid),
     .miss_line     (miss_line),
     .miss_entry    (miss_entry),
@@ -346,6 +349,8 @@ module mooreite_tc
     .m_axi_arready (m_axi_arready),
     .m_axi_araddr  (m_axi_araddr),
     .m_axi_arid    (m_axi_arid),
+    .m_axi_arcache (m_axi_arcache),
+    .m_axi_arprot  (m_axi_arprot),
     .m_axi_rvalid  (m_axi_rvalid),
     .m_axi_rready  (m_axi_rready),
     .m_axi_rdata   (m_axi_rdata),
@@ -366,8 +371,6 @@ module mooreite_tc
   assign m_axi_arlen   = 8'd1;
   assign m_axi_arsize  = 3'd4;
   assign m_axi_arburst = 2'b01;
-  assign m_axi_arcache = 4'b0011;
-  assign m_axi_arprot  = 3'b000;
 
   tc_fill_path u_fill_path (
     .clk               (clk),
@@ -402,6 +405,7 @@ module mooreite_tc
     .grant         (grant),
     .commit_req    (commit_req),
     .base          (base),
+    .attr          (attr),
     .copy_req      (copy_req),
     .copy_open     (copy_open),
     .core_up       (core_up),
@@ -411,7 +415,8 @@ module mooreite_tc
     .reads_idle    (reads_idle & fill_idle),
     .accept_enable (accept_enable),
     .flush         (flush),
-    .base_copy     (base_copy)
+    .base_copy     (base_copy),
+    .attr_copy     (attr_copy)
   );
 
   tc_hub_status u_status (
@@ -456,6 +461,7 @@ module mooreite_tc
     .grant          (grant),
     .commit_req     (commit_req),
     .base           (base),
+    .attr           (attr),
     .status_req     (status_req),
     .snap_error     (snap_error),
     .snap_rule      (snap_rule),
diff --git a/rtl/tc_axi_master.sv b/rtl/tc_axi_master.sv
index 52ff920..518c9ce 100644
--- a/rtl/tc_axi_master.sv
+++ b/rtl/tc_axi_master.sv
@@ -11,6 +11,9 @@ module tc_axi_master
   // Committed BASE, bits 31:5
   input  logic [7:0][26:0]            base,
 
+  // Committed ATTR, ARPROT in bits 6:4 and ARCACHE in bits 3:0
+  input  logic [7:0][6:0]             attr,
+
   // Miss requests of the four banks
   input  logic [3:0]                  miss_valid,
   input  logic [3:0][LINE_BITS-1:0]   miss_line,
@@ -22,6 +25,8 @@ module tc_axi_master
   input  logic                        m_axi_arready,
   output logic [31:0]                 m_axi_araddr,
   output logic [4:0]                  m_axi_arid,
+  output logic [3:0]                  m_axi_arcache,
+  output logic [2:0]                  m_axi_arprot,
 
   // AXI4 read data
   input  logic                        m_axi_rvalid,
@@ -48,6 +53,9 @@ module tc_axi_master
 
   localparam int IDS = 32;
 
+  // ATTR reset value, ARCACHE 0011 and ARPROT 000
+  localparam logic [6:0] ATTR_RESET = 7'b000_0011;
+
   typedef struct packed {
     logic [127:0] data;
     logic [4:0]   id;
@@ -83,6 +91,7 @@ module tc_axi_master
   logic [26:0] base_value;
   logic [19:0] base_offset;
   logic [4:0]  base_id;
+  logic [6:0]  base_attr;
   logic        base_advance;
   logic        base_free;
 
@@ -90,6 +99,7 @@ module tc_axi_master
   logic        ar_valid_q;
   logic [26:0] ar_addr_q;
   logic [4:0]  ar_id_q;
+  logic [6:0]  ar_attr_q;
   logic        ar_free;
   logic [26:0] line_addr;
 
@@ -187,11 +197,13 @@ module tc_axi_master
       base_value  <= '0;
       base_offset <= '0;
       base_id     <= '0;
+      base_attr   <= ATTR_RESET;
     end else if (stage_advance) begin
       base_valid  <= 1'b1;
       base_value  <= base[stage_line[20:18]];
       base_offset <= {stage_line[17:0], stage_bank};
       base_id     <= {stage_bank, stage_entry};
+      base_attr   <= attr[stage_line[20:18]];
     end else if (base_advance) begin
       base_valid <= 1'b0;
     end
@@ -204,10 +216,12 @@ module tc_axi_master
       ar_valid_q <= 1'b0;
       ar_addr_q  <= '0;
       ar_id_q    <= '0;
+      ar_attr_q  <= ATTR_RESET;
     end else if (base_advance) begin
       ar_valid_q <= 1'b1;
       ar_addr_q  <= line_addr;
       ar_id_q    <= base_id;
+      ar_attr_q  <= base_attr;
     end else if (m_axi_arready) begin
       ar_valid_q <= 1'b0;
     end
@@ -223,6 +237,8 @@ module tc_axi_master
   assign m_axi_arvalid = ar_valid_q;
   assign m_axi_araddr  = {ar_addr_q, 5'd0};
   assign m_axi_arid    = ar_id_q;
+  assign m_axi_arcache = ar_attr_q[3:0];
+  assign m_axi_arprot  = ar_attr_q[6:4];
 
   // ==========================================================================
   // Read data skid
diff --git a/rtl/tc_commit.sv b/rtl/tc_commit.sv
index 9be5af1..a3ea619 100644
--- a/rtl/tc_commit.sv
+++ b/rtl/tc_commit.sv
@@ -11,6 +11,7 @@ module tc_commit (
   input  logic              grant,
   input  logic              commit_req,
   input  logic [7:0][26:0]  base,
+  input  logic [7:0][6:0]   attr,
   output logic              copy_req,
   output logic              copy_open,
   output logic              core_up,
@@ -24,7 +25,8 @@ module tc_commit (
   // Core controls
   output logic              accept_enable,
   output logic              flush,
-  output logic [7:0][26:0]  base_copy
+  output logic [7:0][26:0]  base_copy,
+  output logic [7:0][6:0]   attr_copy
 );
 
   typedef enum logic [2:0] {
@@ -38,6 +40,9 @@ module tc_commit (
   // Cycles of idle slices, empty ports and no reads before a copy
   localparam int DRAIN_CYCLES = 4;
 
+  // ATTR reset value, ARCACHE 0011 and ARPROT 000
+  localparam logic [6:0] ATTR_RESET = 7'b000_0011;
+
   state_t     state;
   state_t     state_next;
   logic       loading;
@@ -180,4 +185,14 @@ module tc_commit (
     end
   end
 
+  // The copies reset to the ATTR reset value, so that ARCACHE and ARPROT
+  // show 0011 and 000 until the first load.
+  always_ff @(posedge copy_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      attr_copy <= {8{ATTR_RESET}};
+    end else begin
+      attr_copy <= attr;
+    end
+  end
+
 endmodule
diff --git a/rtl/tc_regs.sv b/rtl/tc_regs.sv
index 4aa915b..31252ec 100644
--- a/rtl/tc_regs.sv
+++ b/rtl/tc_regs.sv
@@ -34,6 +34,7 @@ module tc_regs (
   output logic              grant,
   output logic              commit_req,
   output logic [7:0][26:0]  base,
+  output logic [7:0][6:0]   attr,
 
   // Status from the core
   input  logic              status_req,
@@ -43,7 +44,7 @@ module tc_regs (
   output logic              status_ack
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4D54_4302;
 
   // Register indices (address bits 7:2)
   localparam logic [5:0] INDEX_CONTROL    = 6'h00;
@@ -51,6 +52,10 @@ module tc_regs (
   localparam logic [5:0] INDEX_ERROR_ADDR = 6'h02;
   localparam logic [5:0] INDEX_ID         = 6'h03;
   localparam logic [2:0] INDEX_BASE_GROUP = 3'b001;
+  localparam logic [2:0] INDEX_ATTR_GROUP = 3'b010;
+
+  // ATTR reset value, ARCACHE 0011 and ARPROT 000
+  localparam logic [6:0] ATTR_RESET = 7'b000_0011;
 
   logic copy_req_seen;
   logic copy_open_seen;
@@ -94,6 +99,7 @@ module tc_regs (
   logic        is_control;
   logic        is_status;
   logic        is_base;
+  logic        is_attr;
   logic        starts_commit;
   logic        grant_rise;
   logic        grant_fall;
@@ -120,6 +126,11 @@ module tc_regs (
   logic [7:0]       base_clk;
   logic [7:0][26:0] base_merged;
 
+  logic [6:0]       attr_written;
+  logic [7:0]       attr_load;
+  logic [7:0]       attr_clk;
+  logic [7:0][6:0]  attr_merged;
+
   // ==========================================================================
   // Synchronizers from clk
   // ==========================================================================
@@ -190,7 +201,8 @@ module tc_regs (
   assign is_control    = aw_index == INDEX_CONTROL;
   assign is_status     = aw_index == INDEX_STATUS;
   assign is_base       = aw_index[5:3] == INDEX_BASE_GROUP;
-  assign starts_commit = is_base | (is_control & w_strb[0] & w_data[0]);
+  assign is_attr       = aw_index[5:3] == INDEX_ATTR_GROUP;
+  assign starts_commit = is_base | is_attr | (is_control & w_strb[0] & w_data[0]);
 
   always_comb begin
     aw_full_next = aw_full;
@@ -345,6 +357,39 @@ module tc_regs (
     assign base[s] = value;
   end
 
+  // ==========================================================================
+  // ATTR registers
+  // ==========================================================================
+
+  // As BASE, ATTR has no asynchronous reset and is cleared on the edge given
+  // by clear. ARCACHE bits 3:2 are stored as zero when bit 1 is written
+  // clear, so that only the read encodings that AXI4 defines are held.
+  assign attr_written = {w_data[6:4], w_data[1] ? w_data[3:2] : 2'b00, w_data[1:0]};
+
+  always_comb begin
+    for (int s = 0; s < 8; s++) begin
+      attr_load[s]   = clear | (execute & is_attr & (aw_index[2:0] == 3'(s)));
+      attr_merged[s] = w_strb[0] ? attr_written : attr[s];
+    end
+  end
+
+  for (genvar s = 0; s < 8; s++) begin : g_attr
+    tc_clock_gate u_gate (
+      .clk       (cfg_clk),
+      .enable    (attr_load[s]),
+      .scan_en   (scan_en),
+      .gated_clk (attr_clk[s])
+    );
+
+    logic [6:0] value;
+
+    always_ff @(posedge attr_clk[s]) begin
+      value <= clear ? ATTR_RESET : attr_merged[s];
+    end
+
+    assign attr[s] = value;
+  end
+
   // ==========================================================================
   // Status
   // ==========================================================================
@@ -409,6 +454,8 @@ module tc_regs (
       default: begin
         if (s_axil_araddr[7:5] == INDEX_BASE_GROUP) begin
           read_value = {base[s_axil_araddr[4:2]], 5'd0};
+        end else if (s_axil_araddr[7:5] == INDEX_ATTR_GROUP) begin
+          read_value = {25'd0, attr[s_axil_araddr[4:2]]};
         end
       end
     endcase
