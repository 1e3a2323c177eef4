diff -ruN orig/rtl/cgp_pkg.sv base/rtl/cgp_pkg.sv
--- a/rtl/cgp_pkg.sv	2026-12-23 23:43:48.945501843 +0000
+++ b/rtl/cgp_pkg.sv	2026-12-23 23:44:04.884617077 +0000
@@ -102,7 +102,9 @@
   // Register map
   // ----------------------------------------------------------------------
 
-  localparam logic [31:0] BLOCK_ID = 32'h4347_5001;
+  // The low byte of ID is the revision field, read from revision cells
+  localparam logic [23:0] BLOCK_ID = 24'h4347_50;
+  localparam logic [7:0]  REVISION = 8'h12;
 
   localparam logic [11:0] REG_ID                    = 12'h000;
   localparam logic [11:0] REG_CTRL                  = 12'h004;
diff -ruN orig/rtl/cgp_regs.sv base/rtl/cgp_regs.sv
--- a/rtl/cgp_regs.sv	2026-12-23 23:43:48.945839495 +0000
+++ b/rtl/cgp_regs.sv	2026-12-23 23:44:04.884964547 +0000
@@ -241,12 +241,19 @@
   // Read data
   // ----------------------------------------------------------------------
 
+  logic [7:0]  revision;
   logic [31:0] read_value;
 
+  for (genvar b = 0; b < 8; b++) begin : g_revision
+    cgp_revision_cell #(.VALUE(REVISION[b])) u_cell (
+      .value (revision[b])
+    );
+  end
+
   always_comb begin
     read_value = '0;
     if (request_index == REG_ID[6:2]) begin
-      read_value = BLOCK_ID;
+      read_value = {BLOCK_ID, revision};
     end
     if (request_index == REG_CTRL[6:2]) begin
       read_value = {16'b0, cfg_thread_enable, 2'b0, cfg_threshold, 2'b0, cfg_learn_enable, cfg_prefetch_enable};
diff -ruN orig/rtl/cgp_revision_cell.sv base/rtl/cgp_revision_cell.sv
--- a/rtl/cgp_revision_cell.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cgp_revision_cell.sv	2026-12-23 23:44:04.885132141 +0000
@@ -0,0 +1,27 @@
+// ----------------------------------------------------------------------
+// cgp_revision_cell.sv
+// Metal-programmable revision bit
+// ----------------------------------------------------------------------
+
+// Both tie cells are kept and placed side by side, so that a later
+// release changes the bit by moving one connection in metal.
+module cgp_revision_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  (* keep *) TIEHIx1_ASAP7_75t_L u_high (
+    .H (high)
+  );
+
+  (* keep *) TIELOx1_ASAP7_75t_L u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
--- a/design.json	2026-12-23 23:43:48.946134898 +0000
+++ b/design.json	2026-12-23 23:44:04.885379153 +0000
@@ -13,6 +13,7 @@
     "rtl/cgp_miss_in.sv",
     "rtl/cgp_regs.sv",
     "rtl/cgp_reset_sync.sv",
+    "rtl/cgp_revision_cell.sv",
     "rtl/cgp_sram_256x34.sv",
     "rtl/cgp_sram_256x64.sv",
     "rtl/cgp_stack.sv",
