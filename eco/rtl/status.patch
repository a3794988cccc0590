--- a/rtl/mooreite_tc.sv
+++ b/rtl/mooreite_tc.sv
@@ -198,6 +198,7 @@
   logic                            copy_open;
   logic                            core_up;
   logic                            core_loaded;
+  logic                            status_rst_n;
   logic                            error_event;
   logic [26:0]                     error_addr;
   logic                            status_req;
@@ -224,6 +225,15 @@
     .sync_rst_n (config_rst_n)
   );
 
+  // The status path on clk belongs to the register side: a register reset
+  // clears it and a core reset does not
+  tc_reset_sync u_status_reset (
+    .clk        (clk),
+    .rst_n      (cfg_rst_n),
+    .test_mode  (test_mode),
+    .sync_rst_n (status_rst_n)
+  );
+
   // ==========================================================================
   // Port stages
   // ==========================================================================
@@ -339,6 +349,7 @@
   tc_axi_master u_axi_master (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .status_rst_n  (status_rst_n),
     .base          (base_copy),
     .attr          (attr_copy),
     .miss_valid    (miss_valid),
@@ -421,8 +432,7 @@
 
   tc_hub_status u_status (
     .clk         (clk),
-    .rst_n       (core_rst_n),
-    .enable      (core_loaded),
+    .rst_n       (status_rst_n),
     .error_event (error_event),
     .error_addr  (error_addr),
     .rule_event  (|slice_rule),
--- a/rtl/tc_axi_master.sv
+++ b/rtl/tc_axi_master.sv
@@ -7,6 +7,7 @@
 (
   input  logic                        clk,
   input  logic                        rst_n,
+  input  logic                        status_rst_n,
 
   // Committed BASE, bits 31:5
   input  logic [7:0][26:0]            base,
@@ -69,6 +70,7 @@
   logic [IDS-1:0]       outstanding;
   logic [IDS-1:0]       port_open;
   logic [IDS-1:0]       line_error;
+  logic [IDS-1:0]       first_error;
   logic [IDS-1:0][26:0] addr_table;
 
   // Miss choice
@@ -125,6 +127,12 @@
   logic       fire;
   logic       finish;
 
+  // Error capture
+  logic       pushed;
+  logic       error_take;
+  logic       error_seen;
+  logic [4:0] error_id;
+
   // ==========================================================================
   // Miss choice, round robin
   // ==========================================================================
@@ -345,14 +353,40 @@
   // Error capture
   // ==========================================================================
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // The event is taken from the beat that the spare entry holds one cycle
+  // after each handshake, in flip-flops that the status reset clears and a
+  // core reset does not, so that a core reset loses no line that the L2 has
+  // answered. The spare entry keeps the port's own pins free of new loads.
+  // pushed and first_error follow every beat and have no reset, because a
+  // line read goes on through a register reset: its first beat must be kept
+  // for its last, and every line's first beat writes the entry before its
+  // last beat reads it.
+  always_ff @(posedge clk) begin
+    pushed <= push;
+    if (pushed && spare.known && !spare.last) begin
+      first_error[spare.id] <= spare.error;
+    end
+  end
+
+  assign error_take = pushed & spare.known & spare.last & (spare.error | first_error[spare.id]);
+
+  // The line's address is read from the table one cycle later. Its entry
+  // stays until the ID is taken again, which is at least three cycles after
+  // the line's last beat has reached the bank.
+  always_ff @(posedge clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
+      error_seen  <= 1'b0;
+      error_id    <= '0;
       error_event <= 1'b0;
       error_addr  <= '0;
     end else begin
-      error_event <= finish & bad;
-      if (finish && bad) begin
-        error_addr <= addr_table[head.id];
+      error_seen  <= error_take;
+      error_event <= error_seen;
+      if (error_take) begin
+        error_id <= spare.id;
+      end
+      if (error_seen) begin
+        error_addr <= addr_table[error_id];
       end
     end
   end
--- a/rtl/tc_hub_status.sv
+++ b/rtl/tc_hub_status.sv
@@ -5,7 +5,6 @@
 module tc_hub_status (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        enable,
 
   // Events
   input  logic        error_event,
@@ -21,6 +20,7 @@
 );
 
   logic        ack_seen;
+  logic        rule_seen;
   logic        pending_error;
   logic        pending_rule;
   logic [26:0] pending_addr;
@@ -34,9 +34,20 @@
     .q     (ack_seen)
   );
 
+  // The slices' rule flip-flops are cleared by a core reset, which is
+  // asynchronous to this block's reset, so their event is taken into a
+  // flip-flop of its own before any other logic sees it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rule_seen <= 1'b0;
+    end else begin
+      rule_seen <= rule_event;
+    end
+  end
+
   // The register side has taken the last snapshot once its ack matches
   assign idle = status_req == ack_seen;
-  assign send = enable & idle & (pending_error | pending_rule | error_event | rule_event);
+  assign send = idle & (pending_error | pending_rule | error_event | rule_seen);
 
   // Events not yet sent
   always_ff @(posedge clk or negedge rst_n) begin
@@ -48,7 +59,7 @@
       pending_rule  <= 1'b0;
     end else begin
       pending_error <= pending_error | error_event;
-      pending_rule  <= pending_rule | rule_event;
+      pending_rule  <= pending_rule | rule_seen;
     end
   end
 
@@ -73,7 +84,7 @@
     end else if (send) begin
       status_req <= ~status_req;
       snap_error <= pending_error | error_event;
-      snap_rule  <= pending_rule | rule_event;
+      snap_rule  <= pending_rule | rule_seen;
       snap_addr  <= pending_error ? pending_addr : error_addr;
     end else if (idle) begin
       snap_error <= 1'b0;
