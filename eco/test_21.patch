diff -ruN a/tb/cgp_tb.sv b/tb/cgp_tb.sv
--- a/tb/cgp_tb.sv	2026-12-25 00:45:02.762613477 +0000
+++ b/tb/cgp_tb.sv	2026-12-25 00:45:02.768611684 +0000
@@ -20,8 +20,8 @@
   localparam real WATCHDOG_NS        = 400000.0;
 
   // ID: [31:8] block identifier and, from release 1.2, [7:0] revision
-  localparam logic [31:0] ID_VALUE   = 32'h4347_5013;
-  localparam logic [7:0]  REVISION   = 8'h13;
+  localparam logic [31:0] ID_VALUE   = 32'h4347_5021;
+  localparam logic [7:0]  REVISION   = 8'h21;
   // CTRL: [0] prefetch_enable, [1] learn_enable, [5:4] threshold and, from
   // release 1.1, [15:8] thread_prefetch_enable; other bits read 0
   localparam logic [31:0] CTRL_RESET = 32'h0000_FF13;
