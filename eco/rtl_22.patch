diff -ruN a/rtl/cgp_pkg.sv b/rtl/cgp_pkg.sv
--- a/rtl/cgp_pkg.sv	2026-12-25 13:56:03.508819557 +0000
+++ b/rtl/cgp_pkg.sv	2026-12-25 13:56:03.512990888 +0000
@@ -104,7 +104,7 @@
 
   // The low byte of ID is the revision field, read from revision cells
   localparam logic [23:0] BLOCK_ID = 24'h4347_50;
-  localparam logic [7:0]  REVISION = 8'h21;
+  localparam logic [7:0]  REVISION = 8'h22;
 
   localparam logic [11:0] REG_ID                    = 12'h000;
   localparam logic [11:0] REG_CTRL                  = 12'h004;
diff -ruN a/rtl/cgp_regs.sv b/rtl/cgp_regs.sv
--- a/rtl/cgp_regs.sv	2026-12-25 13:56:03.508448401 +0000
+++ b/rtl/cgp_regs.sv	2026-12-25 13:56:03.512524845 +0000
@@ -131,14 +131,26 @@
     end
   end
 
-  // Request fields, loaded only as a request starts, so they hold
-  // steady for the core side while the request is raised
+  // Request fields, without reset. The address and write flag are loaded
+  // at the edge that takes an access in its address phase, and the write
+  // data at the next edge, the first of its data phase, which is at or
+  // before the edge at which its request is raised. None is loaded while
+  // the fabric reset is high, so the fields hold the access's own address,
+  // write flag and data from then until the next access is taken, also
+  // when a fabric reset cuts the access while it waits or is raised.
+  logic take;
+  logic data_phase;
+
+  assign take = (state == IDLE || state == ERROR_SECOND) && address_phase && !bad_access
+                && !fabric_reset;
+
   always_ff @(posedge hclk) begin
-    if ((state == IDLE || state == ERROR_SECOND) && address_phase && !bad_access) begin
+    data_phase <= take;
+    if (take) begin
       request_index <= index;
       request_write <= hwrite;
     end
-    if (state == WAIT && !core_reset_h && !ack_sync) begin
+    if (data_phase) begin
       request_wdata <= {hwdata[15:8], hwdata[5:4], hwdata[1:0]};
     end
   end
@@ -171,7 +183,9 @@
     .q   (ack_sync)
   );
 
-  assign perform = request_sync && !ack;
+  // No access is performed while the core reset is high, so the registers
+  // that an access loads keep what it loaded
+  assign perform = request_sync && !ack && !core_reset;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -269,8 +283,9 @@
     end
   end
 
-  // Kept without reset, so a handshake that finishes across a core
-  // reset still returns the value that was read
+  // Kept without reset and loaded only when the core performs an access,
+  // never while the core reset is high, so a handshake that finishes
+  // across a core reset returns the value read before the reset
   always_ff @(posedge clk) begin
     if (perform) begin
       read_data <= read_value;
