diff -ru a/rtl/cgp.sv b/rtl/cgp.sv
--- a/rtl/cgp.sv	2026-12-23 05:43:55.384564097 +0000
+++ b/rtl/cgp.sv	2026-12-23 05:43:55.563757178 +0000
@@ -237,6 +237,7 @@
   logic [THREADS-1:0][1:0]          alloc_way;
   logic                             count_update_stale;
   logic                             cfg_prefetch_enable;
+  logic [THREADS-1:0]               cfg_thread_enable;
   logic                             cfg_learn_enable;
   logic [1:0]                       cfg_threshold;
 
@@ -311,6 +312,7 @@
     .alloc_tag            (alloc_tag),
     .alloc_way            (alloc_way),
     .cfg_prefetch_enable  (cfg_prefetch_enable),
+    .cfg_thread_enable    (cfg_thread_enable),
     .cfg_threshold        (cfg_threshold),
     .result_valid         (result_valid),
     .result_thread        (result_thread),
@@ -468,6 +470,7 @@
     .count_increment     (count_increment),
     .sweep_busy          (sweep_busy),
     .cfg_prefetch_enable (cfg_prefetch_enable),
+    .cfg_thread_enable   (cfg_thread_enable),
     .cfg_learn_enable    (cfg_learn_enable),
     .cfg_threshold       (cfg_threshold)
   );
diff -ru a/rtl/cgp_pkg.sv b/rtl/cgp_pkg.sv
--- a/rtl/cgp_pkg.sv	2026-12-23 05:43:55.385085134 +0000
+++ b/rtl/cgp_pkg.sv	2026-12-23 05:43:55.563105255 +0000
@@ -142,7 +142,7 @@
   localparam int COUNT_STACK_OVERFLOWS       = 13;
   localparam int COUNT_STACK_UNDERFLOWS      = 14;
 
-  localparam logic [31:0] CTRL_RESET = 32'h0000_0013;
+  localparam logic [31:0] CTRL_RESET = 32'h0000_FF13;
 
 endpackage
 // verilator lint_on UNUSEDPARAM
diff -ru a/rtl/cgp_regs.sv b/rtl/cgp_regs.sv
--- a/rtl/cgp_regs.sv	2026-12-23 05:43:55.385138534 +0000
+++ b/rtl/cgp_regs.sv	2026-12-23 05:43:55.563448339 +0000
@@ -29,6 +29,7 @@
   input  logic                      sweep_busy,
 
   output logic                      cfg_prefetch_enable,
+  output logic [THREADS-1:0]        cfg_thread_enable,
   output logic                      cfg_learn_enable,
   output logic [1:0]                cfg_threshold
 );
@@ -54,7 +55,7 @@
   logic        core_reset_h;
   logic [4:0]  request_index;
   logic        request_write;
-  logic [3:0]  request_wdata;
+  logic [11:0] request_wdata;
   logic [31:0] read_data;
 
   cgp_sync #(.WIDTH(1)) u_core_reset_sync (
@@ -137,7 +138,7 @@
       request_write <= hwrite;
     end
     if (state == WAIT && !core_reset_h && !ack_sync) begin
-      request_wdata <= {hwdata[5:4], hwdata[1:0]};
+      request_wdata <= {hwdata[15:8], hwdata[5:4], hwdata[1:0]};
     end
   end
 
@@ -202,10 +203,12 @@
       cfg_prefetch_enable <= CTRL_RESET[0];
       cfg_learn_enable    <= CTRL_RESET[1];
       cfg_threshold       <= CTRL_RESET[5:4];
+      cfg_thread_enable   <= CTRL_RESET[15:8];
     end else if (write_ctrl) begin
       cfg_prefetch_enable <= request_wdata[0];
       cfg_learn_enable    <= request_wdata[1];
       cfg_threshold       <= request_wdata[3:2];
+      cfg_thread_enable   <= request_wdata[11:4];
     end
   end
 
@@ -246,7 +249,7 @@
       read_value = BLOCK_ID;
     end
     if (request_index == REG_CTRL[6:2]) begin
-      read_value = {26'b0, cfg_threshold, 2'b0, cfg_learn_enable, cfg_prefetch_enable};
+      read_value = {16'b0, cfg_thread_enable, 2'b0, cfg_threshold, 2'b0, cfg_learn_enable, cfg_prefetch_enable};
     end
     if (request_index == REG_STATUS[6:2]) begin
       read_value = {31'b0, sweep_busy};
diff -ru a/rtl/cgp_table.sv b/rtl/cgp_table.sv
--- a/rtl/cgp_table.sv	2026-12-23 05:43:55.385484603 +0000
+++ b/rtl/cgp_table.sv	2026-12-23 05:43:55.563976759 +0000
@@ -35,6 +35,7 @@
   input  logic [THREADS-1:0][1:0]           alloc_way,
 
   input  logic                              cfg_prefetch_enable,
+  input  logic [THREADS-1:0]                cfg_thread_enable,
   input  logic [1:0]                        cfg_threshold,
 
   // Hit register
@@ -475,7 +476,7 @@
       result_valid <= stage3_valid;
       if (stage3_valid) begin
         result_hit     <= next_hit;
-        result_qualify <= selected_strong && cfg_prefetch_enable;
+        result_qualify <= selected_strong && cfg_prefetch_enable && cfg_thread_enable[stage3.thread];
       end
     end
   end
