diff -ruN a/rtl/cgp.sv b/rtl/cgp.sv
--- a/rtl/cgp.sv	2026-12-25 19:49:41.423635098 +0000
+++ b/rtl/cgp.sv	2026-12-25 19:49:46.652697732 +0000
@@ -61,6 +61,7 @@
 
   logic core_reset_early;
   logic core_reset;
+  logic fabric_reset_early;
   logic fabric_reset;
 
   cgp_reset_sync u_core_reset (
@@ -70,14 +71,12 @@
     .reset       (core_reset)
   );
 
-  // verilator lint_off PINCONNECTEMPTY
   cgp_reset_sync u_fabric_reset (
     .clk         (hclk),
     .reset_n     (hresetn),
-    .reset_early (),
+    .reset_early (fabric_reset_early),
     .reset       (fabric_reset)
   );
-  // verilator lint_on PINCONNECTEMPTY
 
   // ----------------------------------------------------------------------
   // Event input
@@ -469,6 +468,7 @@
     .core_reset          (core_reset),
     .hclk                (hclk),
     .fabric_reset        (fabric_reset),
+    .fabric_reset_early  (fabric_reset_early),
     .hsel                (hsel),
     .haddr               (haddr),
     .htrans              (htrans),
diff -ruN a/rtl/cgp_pkg.sv b/rtl/cgp_pkg.sv
--- a/rtl/cgp_pkg.sv	2026-12-25 19:49:41.424209245 +0000
+++ b/rtl/cgp_pkg.sv	2026-12-25 19:49:46.653086361 +0000
@@ -104,7 +104,7 @@
 
   // The low byte of ID is the revision field, read from revision cells
   localparam logic [23:0] BLOCK_ID = 24'h4347_50;
-  localparam logic [7:0]  REVISION = 8'h22;
+  localparam logic [7:0]  REVISION = 8'h23;
 
   localparam logic [11:0] REG_ID                    = 12'h000;
   localparam logic [11:0] REG_CTRL                  = 12'h004;
diff -ruN a/rtl/cgp_regs.sv b/rtl/cgp_regs.sv
--- a/rtl/cgp_regs.sv	2026-12-25 19:49:41.423295251 +0000
+++ b/rtl/cgp_regs.sv	2026-12-25 19:49:46.652575022 +0000
@@ -10,6 +10,7 @@
   input  logic                      core_reset,
   input  logic                      hclk,
   input  logic                      fabric_reset,
+  input  logic                      fabric_reset_early,
 
   input  logic                      hsel,
   input  logic [11:0]               haddr,
@@ -58,6 +59,7 @@
   logic        request_write;
   logic [11:0] request_wdata;
   logic [31:0] read_data;
+  logic        write_checked;
 
   cgp_sync #(.WIDTH(1)) u_core_reset_sync (
     .clk (hclk),
@@ -104,7 +106,7 @@
           if (core_reset_h) begin
             state <= ERROR_FIRST;
             hresp <= 1'b1;
-          end else if (!ack_sync) begin
+          end else if (!ack_sync && (!request_write || write_checked)) begin
             state   <= REQUEST;
             request <= 1'b1;
           end
@@ -133,8 +135,8 @@
 
   // Request fields, without reset. The address and write flag are loaded
   // at the edge that takes an access in its address phase, and the write
-  // data at the next edge, the first of its data phase, which is at or
-  // before the edge at which its request is raised. None is loaded while
+  // data at the next edge, the first of its data phase, at least two edges
+  // before a write's request is raised. None is loaded while
   // the fabric reset is high, so the fields hold the access's own address,
   // write flag and data from then until the next access is taken, also
   // when a fabric reset cuts the access while it waits or is raised.
@@ -155,6 +157,26 @@
     end
   end
 
+  // Write data check. The fabric reset synchronizer samples hresetn at the
+  // edge that loads the write data, and reset_early holds that sample
+  // after the next edge. A write's request is raised only once the sample
+  // shows no reset, because a master in reset may already drive other data.
+  logic data_late;
+  logic data_check;
+  logic data_good;
+
+  always_ff @(posedge hclk) begin
+    data_late  <= data_phase;
+    data_check <= data_late;
+    if (take) begin
+      data_good <= 1'b0;
+    end else if (data_check && !fabric_reset_early) begin
+      data_good <= 1'b1;
+    end
+  end
+
+  assign write_checked = data_good || (data_check && !fabric_reset_early);
+
   always_ff @(posedge hclk) begin
     if (fabric_reset) begin
       hrdata <= '0;
