diff -ruN a/rtl/cgp.sv b/rtl/cgp.sv
--- a/rtl/cgp.sv	2026-12-24 04:53:18.129232699 +0000
+++ b/rtl/cgp.sv	2026-12-24 04:53:26.645312087 +0000
@@ -399,6 +399,7 @@
   logic       count_prefetch;
   logic [2:0] count_prefetch_dropped;
   logic       count_bad_completion;
+  logic       requests_outstanding;
 
   cgp_arbiter u_arbiter (
     .clk                    (clk),
@@ -424,7 +425,8 @@
     .count_demand           (count_demand),
     .count_prefetch         (count_prefetch),
     .count_prefetch_dropped (count_prefetch_dropped),
-    .count_bad_completion   (count_bad_completion)
+    .count_bad_completion   (count_bad_completion),
+    .requests_outstanding   (requests_outstanding)
   );
 
   // ----------------------------------------------------------------------
@@ -469,6 +471,7 @@
     .hrdata              (hrdata),
     .count_increment     (count_increment),
     .sweep_busy          (sweep_busy),
+    .requests_outstanding (requests_outstanding),
     .cfg_prefetch_enable (cfg_prefetch_enable),
     .cfg_thread_enable   (cfg_thread_enable),
     .cfg_learn_enable    (cfg_learn_enable),
diff -ruN a/rtl/cgp_arbiter.sv b/rtl/cgp_arbiter.sv
--- a/rtl/cgp_arbiter.sv	2026-12-24 04:53:18.127385381 +0000
+++ b/rtl/cgp_arbiter.sv	2026-12-24 04:53:22.778441263 +0000
@@ -38,7 +38,10 @@
   output logic              count_demand,
   output logic              count_prefetch,
   output logic [2:0]        count_prefetch_dropped,
-  output logic              count_bad_completion
+  output logic              count_bad_completion,
+
+  // Status
+  output logic              requests_outstanding
 );
 
   typedef struct packed {
@@ -140,6 +143,17 @@
     end
   end
 
+  // Registered beside the tracker, so that the wire to the register block
+  // starts at a flop and the tracker's nets take only one more load each.
+  // It follows busy one cycle later.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      requests_outstanding <= 1'b0;
+    end else begin
+      requests_outstanding <= |busy;
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Queue push
   // ----------------------------------------------------------------------
diff -ruN a/rtl/cgp_pkg.sv b/rtl/cgp_pkg.sv
--- a/rtl/cgp_pkg.sv	2026-12-24 04:53:18.127067636 +0000
+++ b/rtl/cgp_pkg.sv	2026-12-24 04:53:22.778066431 +0000
@@ -104,7 +104,7 @@
 
   // The low byte of ID is the revision field, read from revision cells
   localparam logic [23:0] BLOCK_ID = 24'h4347_50;
-  localparam logic [7:0]  REVISION = 8'h12;
+  localparam logic [7:0]  REVISION = 8'h13;
 
   localparam logic [11:0] REG_ID                    = 12'h000;
   localparam logic [11:0] REG_CTRL                  = 12'h004;
diff -ruN a/rtl/cgp_regs.sv b/rtl/cgp_regs.sv
--- a/rtl/cgp_regs.sv	2026-12-24 04:53:18.127149059 +0000
+++ b/rtl/cgp_regs.sv	2026-12-24 04:53:22.779078305 +0000
@@ -27,6 +27,7 @@
 
   input  logic [COUNTERS-1:0][2:0]  count_increment,
   input  logic                      sweep_busy,
+  input  logic                      requests_outstanding,
 
   output logic                      cfg_prefetch_enable,
   output logic [THREADS-1:0]        cfg_thread_enable,
@@ -259,7 +260,7 @@
       read_value = {16'b0, cfg_thread_enable, 2'b0, cfg_threshold, 2'b0, cfg_learn_enable, cfg_prefetch_enable};
     end
     if (request_index == REG_STATUS[6:2]) begin
-      read_value = {31'b0, sweep_busy};
+      read_value = {30'b0, requests_outstanding, sweep_busy};
     end
     for (int c = 0; c < COUNTERS; c++) begin
       if (int'(request_index) == COUNTER_BASE + c) begin
