diff -ruN a/tb/cgp_tb.sv b/tb/cgp_tb.sv
--- a/tb/cgp_tb.sv	2026-12-25 14:44:03.666121883 +0000
+++ b/tb/cgp_tb.sv	2026-12-25 14:44:03.669398116 +0000
@@ -20,8 +20,8 @@
   localparam real WATCHDOG_NS        = 400000.0;
 
   // ID: [31:8] block identifier and, from release 1.2, [7:0] revision
-  localparam logic [31:0] ID_VALUE   = 32'h4347_5021;
-  localparam logic [7:0]  REVISION   = 8'h21;
+  localparam logic [31:0] ID_VALUE   = 32'h4347_5022;
+  localparam logic [7:0]  REVISION   = 8'h22;
   // CTRL: [0] prefetch_enable, [1] learn_enable, [5:4] threshold and, from
   // release 1.1, [15:8] thread_prefetch_enable; other bits read 0
   localparam logic [31:0] CTRL_RESET = 32'h0000_FF13;
@@ -1423,10 +1423,141 @@
     expect_read(REG_CTRL, CTRL_RESET);
   endtask
 
+  // CTRL values of the fabric reset sweep. The written value differs from
+  // the one before in every CTRL bit, so a write performed with part of
+  // the reset master's data reads as neither.
+  localparam logic [31:0] CUT_BEFORE = 32'h0000_C621;
+  localparam logic [31:0] CUT_WRITE  = 32'hA5A5_3912;
+  localparam logic [31:0] CUT_STRAY  = 32'h5A5A_C612;
+
+  // Fabric reset of LENGTH cycles from hclk cycle START of a read of ID
+  // with a CTRL write behind it. The bus is driven cycle by cycle here,
+  // because the write's address phase is held through the read's data
+  // phase and so is taken in its last cycle, while the read's acknowledge
+  // is still high. The master is reset with the fabric and drives other
+  // data on hwdata from the edge after hresetn falls.
+  task automatic reset_in_waiting_write(int start, int length, ref int completed);
+    logic [31:0] seen;
+    bit error, aborted;
+    bit read_taken, write_taken, write_done, written;
+    int write_cycle;
+    string where;
+
+    reg_write(REG_CTRL, CUT_BEFORE);
+    read_taken = 0;
+    write_taken = 0;
+    write_done = 0;
+    written = 0;
+    write_cycle = -1;
+    for (int cycle = 0; cycle <= start + length; cycle++) begin
+      @(negedge hclk);
+
+      // Master, then the fabric reset, which also resets the master
+      if (cycle <= start) begin
+        if (cycle == 0) begin
+          hsel = 1'b1;
+          htrans = 2'b10;
+          haddr = REG_ID;
+          hwrite = 1'b0;
+          hsize = 3'b010;
+        end else if (read_taken && !write_taken) begin
+          haddr = REG_CTRL;
+          hwrite = 1'b1;
+        end else if (write_taken) begin
+          hsel = 1'b0;
+          htrans = 2'b00;
+          hwdata = CUT_WRITE;
+        end
+      end
+      if (cycle == start) begin
+        hresetn = 1'b0;
+        hsel = 1'b0;
+        htrans = 2'b00;
+      end
+      if (cycle == start + 1)
+        hwdata = CUT_STRAY;
+      if (cycle == start + length)
+        hresetn = 1'b1;
+
+      if (cycle < start) begin
+        @(posedge hclk);
+        if (hready && !read_taken) begin
+          read_taken = 1;
+        end else if (hready && !write_taken) begin
+          write_taken = 1;
+          write_cycle = cycle;
+          if (!hresp && hrdata !== ID_VALUE)
+            fail($sformatf("read of ID ahead of a CTRL write gives %h with OKAY", hrdata));
+        end else if (hready && !write_done) begin
+          write_done = 1;
+          written = !hresp;
+        end
+      end
+    end
+    completed += write_done;
+
+    // First access after the reset ends
+    where = $sformatf("fabric reset of %0d cycles at hclk %0d of an ID read and a CTRL write (%s)", length, start,
+                      write_cycle < 0 ? "write address phase not taken"
+                                      : $sformatf("write address phase at hclk %0d", write_cycle));
+    repeat (RESET_SYNC_EDGES) @(posedge hclk);
+    ahb(0, REG_CTRL, '0, 3'b010, seen, error, aborted);
+    if (error || aborted)
+      fail($sformatf("%s: first read of CTRL after the reset ended with ERROR", where));
+    else if (written && seen !== (CUT_WRITE & CTRL_MASK))
+      fail($sformatf("%s: CTRL reads %h after the write ended with OKAY, expected %h", where, seen,
+                     CUT_WRITE & CTRL_MASK));
+    else if (seen !== CUT_BEFORE && seen !== (CUT_WRITE & CTRL_MASK))
+      fail($sformatf("%s: CTRL reads %h, expected %h from before or %h written", where, seen, CUT_BEFORE,
+                     CUT_WRITE & CTRL_MASK));
+  endtask
+
+  // Core reset DELAY core cycles after a read is presented, of CTRL at a
+  // value other than its reset value or of BAD_COMPLETIONS at 1. A read
+  // that ends with OKAY returns the value from before the reset.
+  task automatic core_reset_in_read(bit counter, int delay, ref int errors_seen, ref int okays_seen);
+    logic [11:0] address;
+    logic [31:0] value;
+    logic [31:0] seen;
+    bit error, aborted;
+
+    address = counter ? REG_BAD : REG_CTRL;
+    value = counter ? 32'h1 : CTRL_RESET ^ CTRL_MASK;
+    if (counter) begin
+      inject_tag = 9;
+      inject_bad = 1;
+      wait_core(10);
+      expect_read(REG_BAD, value);
+    end else begin
+      reg_write(REG_CTRL, value);
+    end
+
+    fork
+      begin
+        ahb(0, address, '0, 3'b010, seen, error, aborted);
+        if (error)
+          errors_seen++;
+        else if (!aborted)
+          okays_seen++;
+        if (!error && !aborted && seen !== value)
+          fail($sformatf("core reset %0d cycles into a read of %h: OKAY with %h, expected %h from before the reset",
+                         delay, address, seen, value));
+      end
+      begin
+        @(address_presented);
+        wait_core(delay);
+        core_reset(CORE_RESET_CYCLES);
+      end
+    join
+    repeat (RESET_SYNC_EDGES + 1) @(posedge hclk);
+    wait_core(RESET_SYNC_EDGES + 2);
+  endtask
+
   task automatic test_resets();
     logic [31:0] value;
     bit error, aborted;
     int errors_seen, okays_seen;
+    int completed;
 
     // Core reset alone in mid-traffic
     start_replay("random1", 0, 0);
@@ -1480,6 +1611,25 @@
       fail($sformatf("reset sweep over two accesses gave %0d ERROR and %0d OKAY endings",
                      errors_seen, okays_seen));
 
+    // Fabric reset in each cycle of a CTRL write waiting behind a read
+    completed = 0;
+    for (int length = FABRIC_RESET_CYCLES; length <= 2 * FABRIC_RESET_CYCLES; length++)
+      for (int start = 1; start < 24; start++)
+        reset_in_waiting_write(start, length, completed);
+    if (completed == 0)
+      fail("fabric reset sweep ends before the CTRL write does");
+
+    // Core reset in each core cycle of a read, until the read has ended
+    for (int counter = 0; counter < 2; counter++) begin
+      errors_seen = 0;
+      okays_seen = 0;
+      for (int delay = 0; delay < 28; delay++)
+        core_reset_in_read(counter[0], delay, errors_seen, okays_seen);
+      if (errors_seen == 0 || okays_seen == 0)
+        fail($sformatf("core reset sweep over a read of %s gave %0d ERROR and %0d OKAY endings",
+                       counter ? "BAD_COMPLETIONS" : "CTRL", errors_seen, okays_seen));
+    end
+
     // Back to a clean start
     run_case("smoke");
   endtask
