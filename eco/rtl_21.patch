diff -ruN a/rtl/cgp.sv b/rtl/cgp.sv
--- a/rtl/cgp.sv	2026-12-25 00:45:02.742725471 +0000
+++ b/rtl/cgp.sv	2026-12-25 01:02:35.789569868 +0000
@@ -294,6 +294,7 @@
   cgp_table u_table (
     .clk                  (clk),
     .reset                (core_reset),
+    .scan_enable          (scan_en),
     .lookup_valid         (lookup_valid),
     .lookup_thread        (lookup_thread),
     .lookup_ctxnum        (lookup_ctxnum),
@@ -344,6 +345,7 @@
   line_t [3:0]       probe_line;
   thread_t [3:0]     probe_thread;
   logic [3:0][2:0]   probe_order;
+  logic [3:0]        probe_possible;
   logic              count_hit_dropped;
   logic [2:0]        count_candidates;
 
@@ -359,6 +361,7 @@
     .probe_line        (probe_line),
     .probe_thread      (probe_thread),
     .probe_order       (probe_order),
+    .probe_possible    (probe_possible),
     .count_hit_dropped (count_hit_dropped),
     .count_candidates  (count_candidates)
   );
@@ -377,12 +380,14 @@
   cgp_filter u_filter (
     .clk            (clk),
     .reset          (core_reset),
+    .scan_enable    (scan_en),
     .sweep_busy     (sweep_busy),
     .sweep_address  (sweep_address),
     .probe_valid    (probe_valid),
     .probe_line     (probe_line),
     .probe_thread   (probe_thread),
     .probe_order    (probe_order),
+    .probe_possible (probe_possible),
     .insert_valid   (insert_valid),
     .insert_line    (insert_line),
     .cand_valid     (cand_valid),
diff -ruN a/rtl/cgp_burst.sv b/rtl/cgp_burst.sv
--- a/rtl/cgp_burst.sv	2026-12-25 00:45:02.742874450 +0000
+++ b/rtl/cgp_burst.sv	2026-12-25 01:02:35.789813434 +0000
@@ -22,6 +22,10 @@
   output logic [3:0][2:0]          probe_thread,
   output logic [3:0][2:0]          probe_order,
 
+  // Filter macros that a probe may reach this cycle, a superset of
+  // probe_valid built without the clash logic
+  output logic [3:0]               probe_possible,
+
   output logic                     count_hit_dropped,
   output logic [2:0]               count_candidates
 );
@@ -145,6 +149,23 @@
     end
   end
 
+  // ----------------------------------------------------------------------
+  // Reachable macros
+  // ----------------------------------------------------------------------
+
+  // A line can be issued only if it remains, and it goes to the macro of
+  // its low two bits, so a macro that no remaining line maps to gets no
+  // probe. The two-bit sums are those of the line adders.
+  always_comb begin
+    for (int m = 0; m < 4; m++) begin
+      probe_possible[m] = 1'b0;
+      for (int i = 0; i < DELTAS; i++) begin
+        probe_possible[m] = probe_possible[m]
+                            | (remaining[i] && ((current.fe_line[1:0] + current.deltas[i][1:0]) == 2'(m)));
+      end
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Hit queue
   // ----------------------------------------------------------------------
diff -ruN a/rtl/cgp_filter.sv b/rtl/cgp_filter.sv
--- a/rtl/cgp_filter.sv	2026-12-25 00:45:02.743182367 +0000
+++ b/rtl/cgp_filter.sv	2026-12-25 01:02:35.790208834 +0000
@@ -8,6 +8,7 @@
 (
   input  logic                  clk,
   input  logic                  reset,
+  input  logic                  scan_enable,
 
   input  logic                  sweep_busy,
   input  logic [7:0]            sweep_address,
@@ -17,6 +18,7 @@
   input  logic [3:0][41:0]      probe_line,
   input  logic [3:0][2:0]       probe_thread,
   input  logic [3:0][2:0]       probe_order,
+  input  logic [3:0]            probe_possible,
 
   // Request loaded into the L2 output buffer
   input  logic                  insert_valid,
@@ -124,8 +126,44 @@
     end
   end
 
+  // ----------------------------------------------------------------------
+  // Macro clocks
+  // ----------------------------------------------------------------------
+
+  // The exact chip enable comes late out of the probe logic, so each gate
+  // takes a superset built from registers through a few gates: the sweep,
+  // an insert waiting for the macro, or a remaining line of the burst that
+  // maps to it. It holds the chip enable, since insert_write needs a
+  // waiting insert and probe_valid a remaining line of that macro.
+  logic [3:0] insert_waiting;
+  logic [3:0] gate_enable;
+  logic [3:0] macro_clock;
+
+  always_comb begin
+    for (int m = 0; m < 4; m++) begin
+      insert_waiting[m] = 1'b0;
+      for (int i = 0; i < INSERT_SLOTS; i++) begin
+        insert_waiting[m] = insert_waiting[m] | (buffer_valid[i] && (buffer_line[i][1:0] == 2'(m)));
+      end
+      gate_enable[m] = sweep_busy || insert_waiting[m] || probe_possible[m];
+    end
+  end
+
+  for (genvar m = 0; m < 4; m++) begin : gen_gate
+    cgp_clock_gate u_macro_gate (
+      .clk         (clk),
+      .enable      (gate_enable[m]),
+      .scan_enable (scan_enable),
+      .gated_clock (macro_clock[m])
+    );
+
+    // The gate passes the edge exactly when its enable is high at it
+    a_enable_clocked : assert property (@(posedge clk) macro_enable[m] |-> gate_enable[m] || scan_enable)
+      else $error("filter macro %0d: chip enable high on a gated cycle", m);
+  end
+
   cgp_sram_256x34 u_macro0 (
-    .clk        (clk),
+    .clk        (macro_clock[0]),
     .enable     (macro_enable[0]),
     .write      (macro_write[0]),
     .address    (macro_address[0]),
@@ -134,7 +172,7 @@
   );
 
   cgp_sram_256x34 u_macro1 (
-    .clk        (clk),
+    .clk        (macro_clock[1]),
     .enable     (macro_enable[1]),
     .write      (macro_write[1]),
     .address    (macro_address[1]),
@@ -143,7 +181,7 @@
   );
 
   cgp_sram_256x34 u_macro2 (
-    .clk        (clk),
+    .clk        (macro_clock[2]),
     .enable     (macro_enable[2]),
     .write      (macro_write[2]),
     .address    (macro_address[2]),
@@ -152,7 +190,7 @@
   );
 
   cgp_sram_256x34 u_macro3 (
-    .clk        (clk),
+    .clk        (macro_clock[3]),
     .enable     (macro_enable[3]),
     .write      (macro_write[3]),
     .address    (macro_address[3]),
diff -ruN a/rtl/cgp_pkg.sv b/rtl/cgp_pkg.sv
--- a/rtl/cgp_pkg.sv	2026-12-25 00:45:02.743299756 +0000
+++ b/rtl/cgp_pkg.sv	2026-12-25 01:02:35.790340741 +0000
@@ -104,7 +104,7 @@
 
   // The low byte of ID is the revision field, read from revision cells
   localparam logic [23:0] BLOCK_ID = 24'h4347_50;
-  localparam logic [7:0]  REVISION = 8'h13;
+  localparam logic [7:0]  REVISION = 8'h21;
 
   localparam logic [11:0] REG_ID                    = 12'h000;
   localparam logic [11:0] REG_CTRL                  = 12'h004;
diff -ruN a/rtl/cgp_table.sv b/rtl/cgp_table.sv
--- a/rtl/cgp_table.sv	2026-12-25 00:45:02.743762112 +0000
+++ b/rtl/cgp_table.sv	2026-12-25 01:02:35.790813075 +0000
@@ -8,6 +8,7 @@
 (
   input  logic                              clk,
   input  logic                              reset,
+  input  logic                              scan_enable,
 
   // Key register
   input  logic                              lookup_valid,
@@ -216,8 +217,27 @@
       assign write      = sweep_busy || write_here;
       assign write_data = sweep_busy ? '0 : head.entry;
 
+      // The pair is clocked only in the cycles that access it: its gate
+      // takes the chip enable itself, which comes from registers through
+      // a few gates. Scan shift opens the gate.
+      logic gate_enable;
+      logic macro_clock;
+
+      assign gate_enable = enable;
+
+      cgp_clock_gate u_macro_gate (
+        .clk         (clk),
+        .enable      (gate_enable),
+        .scan_enable (scan_enable),
+        .gated_clock (macro_clock)
+      );
+
+      // The gate passes the edge exactly when its enable is high at it
+      a_enable_clocked : assert property (@(posedge clk) enable |-> gate_enable || scan_enable)
+        else $error("table bank %0d way %0d: chip enable high on a gated cycle", b, w);
+
       cgp_sram_256x64 u_low (
-        .clk        (clk),
+        .clk        (macro_clock),
         .enable     (enable),
         .write      (write),
         .address    (address),
@@ -226,7 +246,7 @@
       );
 
       cgp_sram_256x64 u_high (
-        .clk        (clk),
+        .clk        (macro_clock),
         .enable     (enable),
         .write      (write),
         .address    (address),
