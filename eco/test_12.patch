diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 23:45:11.275258756 +0000
+++ b/design.json	2026-12-23 23:45:48.284411874 +0000
@@ -49,6 +49,8 @@
     "top": "cgp_tb",
     "files": [
       "tb/models/ICGx1_ASAP7_75t_L.v",
+      "tb/models/TIEHIx1_ASAP7_75t_L.v",
+      "tb/models/TIELOx1_ASAP7_75t_L.v",
       "tb/models/fakeram7_256x34.v",
       "tb/models/fakeram_256x64.v",
       "tb/cgp_tb.sv"
diff -ruN a/tb/cgp_tb.sv b/tb/cgp_tb.sv
--- a/tb/cgp_tb.sv	2026-12-23 23:45:11.265897714 +0000
+++ b/tb/cgp_tb.sv	2026-12-23 23:55:26.742680920 +0000
@@ -19,7 +19,9 @@
   localparam int AHB_TIMEOUT         = 400;
   localparam real WATCHDOG_NS        = 400000.0;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4347_5001;
+  // ID: [31:8] block identifier and, from release 1.2, [7:0] revision
+  localparam logic [31:0] ID_VALUE   = 32'h4347_5012;
+  localparam logic [7:0]  REVISION   = 8'h12;
   // CTRL: [0] prefetch_enable, [1] learn_enable, [5:4] threshold and, from
   // release 1.1, [15:8] thread_prefetch_enable; other bits read 0
   localparam logic [31:0] CTRL_RESET = 32'h0000_FF13;
@@ -996,13 +998,27 @@
   // Register tests
   // ----------------------------------------------------------------------
 
+  // ID by field, naming the revision bits that differ
+  task automatic check_id(string where);
+    logic [31:0] value;
+
+    reg_read(REG_ID, value);
+    if (value[31:8] !== ID_VALUE[31:8])
+      fail($sformatf("%s: ID block identifier reads %h, expected %h", where, value[31:8], ID_VALUE[31:8]));
+    if (value[7:0] !== REVISION)
+      fail($sformatf("%s: ID revision reads %h, expected %h (bits %b differ)", where, value[7:0],
+                     REVISION, value[7:0] ^ REVISION));
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [11:0] offset;
+    logic [31:0] id_writes[4];
 
     start_replay("smoke", 0, 0);
     replay_on = 0;
     expect_read(REG_ID, ID_VALUE);
+    check_id("after reset");
     expect_read(REG_CTRL, CTRL_RESET);
     expect_read(REG_STATUS, 32'h1);
     for (offset = REG_FIRST_COUNTER; offset <= REG_LAST_COUNTER; offset += 4)
@@ -1032,8 +1048,16 @@
     expect_read(REG_CTRL, 32'h0);
     reg_write(REG_CTRL, 32'h0000_0021);
     expect_read(REG_CTRL, 32'h21);
-    reg_write(REG_ID, 32'h1234_5678);
-    expect_read(REG_ID, ID_VALUE);
+
+    // Writes to ID end with OKAY and change neither ID nor CTRL. Between
+    // them they try to flip every bit of the revision field.
+    id_writes = '{32'h1234_5678, ~ID_VALUE, 32'hFFFF_FFFF, 32'h0000_0000};
+    foreach (id_writes[index]) begin
+      reg_write(REG_ID, id_writes[index]);
+      check_id($sformatf("after a write of %h to ID", id_writes[index]));
+    end
+    expect_read(REG_CTRL, 32'h21);
+
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     expect_read(REG_STATUS, 32'h0);
 
@@ -1278,6 +1302,12 @@
   // its access, which check_write_windows holds the measured access to.
   // +test=registers also reads the reset value 0x0000_FF13 and each bit of
   // the field written alone at 1 and alone at 0.
+  //
+  // From release 1.2, ID bits 7:0 read the revision 0x12 from revision
+  // cells. +test=registers reads ID whole and by field, and writes values
+  // to it that would flip every bit. +test=smoke reads it too, since it is
+  // the only run of the four-state simulator, which shows an undriven or
+  // unknown revision bit.
 
   initial begin
     real rate;
@@ -1292,8 +1322,10 @@
       cases_dir = {cases_dir, "/"};
 
     case (test_name)
-      "smoke":
+      "smoke": begin
         run_case("smoke");
+        check_id("smoke");
+      end
       "case":
         run_cases(case_name);
       "registers":
diff -ruN a/tb/models/TIEHIx1_ASAP7_75t_L.v b/tb/models/TIEHIx1_ASAP7_75t_L.v
--- a/tb/models/TIEHIx1_ASAP7_75t_L.v	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/TIEHIx1_ASAP7_75t_L.v	2026-12-23 23:45:48.110654367 +0000
@@ -0,0 +1,12 @@
+// ----------------------------------------------------------------------
+// TIEHIx1_ASAP7_75t_L.v
+// Tie-high cell model for simulation
+// ----------------------------------------------------------------------
+
+module TIEHIx1_ASAP7_75t_L (
+  output wire H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/tb/models/TIELOx1_ASAP7_75t_L.v b/tb/models/TIELOx1_ASAP7_75t_L.v
--- a/tb/models/TIELOx1_ASAP7_75t_L.v	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/TIELOx1_ASAP7_75t_L.v	2026-12-23 23:45:48.113139959 +0000
@@ -0,0 +1,12 @@
+// ----------------------------------------------------------------------
+// TIELOx1_ASAP7_75t_L.v
+// Tie-low cell model for simulation
+// ----------------------------------------------------------------------
+
+module TIELOx1_ASAP7_75t_L (
+  output wire L
+);
+
+  assign L = 1'b0;
+
+endmodule
diff -ruN a/tests/wrap/run_wrap.py b/tests/wrap/run_wrap.py
--- a/tests/wrap/run_wrap.py	2026-12-23 23:45:11.270619662 +0000
+++ b/tests/wrap/run_wrap.py	2026-12-23 23:45:48.284653847 +0000
@@ -34,7 +34,8 @@
 
 PERIOD_NS = "0.869565"
 TB_TOP = "cgp_wrap_tb"
-TB_FILES = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/fakeram7_256x34.v",
+TB_FILES = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/TIEHIx1_ASAP7_75t_L.v",
+            "tb/models/TIELOx1_ASAP7_75t_L.v", "tb/models/fakeram7_256x34.v",
             "tb/models/fakeram_256x64.v", "tb/cgp_wrap_tb.sv"]
 
 
