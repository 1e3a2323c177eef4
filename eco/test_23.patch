diff -ruN a/tb/cgp_tb.sv b/tb/cgp_tb.sv
--- a/tb/cgp_tb.sv	2026-12-25 20:00:16.121399793 +0000
+++ b/tb/cgp_tb.sv	2026-12-25 20:11:26.619148703 +0000
@@ -20,8 +20,8 @@
   localparam real WATCHDOG_NS        = 400000.0;
 
   // ID: [31:8] block identifier and, from release 1.2, [7:0] revision
-  localparam logic [31:0] ID_VALUE   = 32'h4347_5022;
-  localparam logic [7:0]  REVISION   = 8'h22;
+  localparam logic [31:0] ID_VALUE   = 32'h4347_5023;
+  localparam logic [7:0]  REVISION   = 8'h23;
   // CTRL: [0] prefetch_enable, [1] learn_enable, [5:4] threshold and, from
   // release 1.1, [15:8] thread_prefetch_enable; other bits read 0
   localparam logic [31:0] CTRL_RESET = 32'h0000_FF13;
@@ -213,8 +213,9 @@
   // CTRL writes during a case (W lines): the edge of the case at which the
   // bench launches the AHB access, the value, the range of edges at which
   // the write may be performed for the expected results to hold, and
-  // whether it is a race write. The core edges before the address phase
-  // and before the completion of each access are measured at the ports.
+  // whether it is a race write. The core edges before the address phase,
+  // before the rise of req and before the completion of each access are
+  // measured at the ports.
   int          write_launch[$];
   logic [31:0] write_value[$];
   int          write_first[$];
@@ -222,7 +223,7 @@
   bit          write_race[$];
   int          write_address_edge[$];
   int          write_done_edge[$];
-  int          write_wait_edge[$];
+  int          write_request_edge[$];
   bit          writes_done;
 
   // Race write: its racing hits (T lines) and the expected results for
@@ -270,7 +271,7 @@
     exp_latency_edge.delete(); exp_latency.delete();
     write_launch.delete(); write_value.delete(); write_first.delete(); write_last.delete();
     write_race.delete(); write_address_edge.delete(); write_done_edge.delete();
-    write_wait_edge.delete();
+    write_request_edge.delete();
     race_edge.delete(); race_thread.delete(); race_line.delete(); race_old.delete(); race_new.delete();
     sec_q_section.delete(); sec_q_appear.delete(); sec_q_accept.delete(); sec_q_line.delete();
     sec_q_thread.delete(); sec_q_prefetch.delete(); sec_q_tag.delete();
@@ -723,9 +724,15 @@
   int ahb_address_edge;
   int ahb_done_edge;
   // Core edges counted at the hclk edge that ends the access's first wait
-  // state, at which req rises inside the block. The interface specification
-  // has a CTRL write performed at the third or the fourth core edge after it.
+  // state, at which a read's req rises inside the block
   int ahb_wait_edge;
+  // Core edges counted at the hclk edge that raises req: the end of the
+  // first wait state for a read and of the third for a write. A write that
+  // ahb() presents never waits for the previous handshake, because its
+  // third wait state ends at least five hclk edges after the previous
+  // hreadyout rose. A read can, unless settle() is called first. The access
+  // is performed at the third or the fourth core edge after this count.
+  int ahb_request_edge;
   // hclk edge at the end of the last access
   int ahb_done_hclk = -100;
   event address_presented;
@@ -756,6 +763,7 @@
                      input logic [2:0] size, output logic [31:0] rdata, output bit error,
                      output bit aborted);
     int wait_cycles;
+    int data_edges;
 
     aborted = 0;
     error = 0;
@@ -783,10 +791,15 @@
       return;
     end
     ahb_wait_edge = -1;
+    ahb_request_edge = -1;
+    data_edges = 0;
     do begin
       @(posedge hclk);
-      if (ahb_wait_edge < 0)
+      data_edges++;
+      if (data_edges == 1)
         ahb_wait_edge = edge_number;
+      if (data_edges == (write ? 3 : 1))
+        ahb_request_edge = edge_number;
       wait_cycles++;
     end while (!hreadyout && hresetn && wait_cycles < AHB_TIMEOUT);
     ahb_done_edge = edge_number;
@@ -836,12 +849,12 @@
   // STATUS against the slots seen at the ports
   // ----------------------------------------------------------------------
 
-  // Edge at which an access is performed, counted from the edge that ends
-  // its first wait state. The interface specification gives the third or
-  // the fourth for a CTRL write, and a read crosses on the same request.
-  // Once a race write has shown the offset, every STATUS read is held to
-  // it, because a bit one edge early reads exactly as a read performed one
-  // edge later would.
+  // Edge at which an access is performed, counted from the edge that
+  // raises its req. The interface specification gives the third or the
+  // fourth for a CTRL write, and a read crosses on the same request, whose
+  // req rises at the end of its first wait state. Once a race write has
+  // shown the offset, every STATUS read is held to it, because a bit one
+  // edge early reads exactly as a read performed one edge later would.
   int race_offset = -1;
   int read_offset = -1;
   int status_reads = 0;
@@ -1035,7 +1048,7 @@
         fail($sformatf("CTRL write %0d ended with ERROR", index));
       write_address_edge.push_back(ahb_address_edge - relative_base);
       write_done_edge.push_back(ahb_done_edge - relative_base);
-      write_wait_edge.push_back(ahb_wait_edge - relative_base);
+      write_request_edge.push_back(ahb_request_edge - relative_base);
     end
     writes_done = 1;
   endtask
@@ -1047,19 +1060,26 @@
     return 0;
   endfunction
 
-  // A core edge W at which a write can have been performed lies after the
-  // address phase of its access and no later than its completion. The
-  // expected results of a write hold for any W in [first, last], so every
-  // edge of the access must lie in that range.
+  // A core edge W at which a write can have been performed is the third
+  // or the fourth after the hclk edge that raises its req, and no later
+  // than its completion. The expected results of a write hold for any W in
+  // [first, last], so both edges must lie in that range. The completion
+  // is not held to the range, because a write's data phase outlasts the
+  // windows of the cases.
   task automatic check_write_windows(string name);
+    int perform;
+
     for (int index = 0; index < write_launch.size(); index++) begin
-      $display("case %s: CTRL write %0d of %h launched at edge %0d, access after edge %0d up to edge %0d",
+      perform = write_request_edge[index] + 3;
+      $display("case %s: CTRL write %0d of %h launched at edge %0d, access after edge %0d up to edge %0d, performed at edge %0d or %0d",
                name, index, write_value[index], write_launch[index],
-               write_address_edge[index], write_done_edge[index]);
-      if (write_address_edge[index] + 1 < write_first[index] || write_done_edge[index] > write_last[index])
-        fail($sformatf("case %s: CTRL write %0d spans edges %0d to %0d, outside %0d to %0d for which its results hold",
-                       name, index, write_address_edge[index] + 1, write_done_edge[index],
-                       write_first[index], write_last[index]));
+               write_address_edge[index], write_done_edge[index], perform, perform + 1);
+      if (perform > write_done_edge[index])
+        fail($sformatf("case %s: CTRL write %0d ends after edge %0d, before edge %0d at which it can first be performed",
+                       name, index, write_done_edge[index], perform));
+      if (perform < write_first[index] || perform + 1 > write_last[index])
+        fail($sformatf("case %s: CTRL write %0d is performed at edge %0d or %0d, outside %0d to %0d for which its results hold",
+                       name, index, perform, perform + 1, write_first[index], write_last[index]));
     end
   endtask
 
@@ -1125,14 +1145,14 @@
       fail($sformatf("case %s: the racing hits show the write at edge %0d, outside its access (edges %0d to %0d)",
                      name, found, first_edge, done_edge));
     // The interface specification: the third or the fourth core edge after
-    // the hclk edge that ends the first wait state
-    $display("case %s: the first wait state ends after edge %0d, so the write is performed at edge %0d or %0d",
-             name, write_wait_edge[race], write_wait_edge[race] + 3, write_wait_edge[race] + 4);
-    if (found != write_wait_edge[race] + 3 && found != write_wait_edge[race] + 4)
-      fail($sformatf("case %s: the racing hits show the write at edge %0d, not the third or fourth edge after edge %0d that ends the first wait state",
-                     name, found, write_wait_edge[race]));
+    // the hclk edge that ends the third wait state and raises req
+    $display("case %s: the third wait state ends after edge %0d, so the write is performed at edge %0d or %0d",
+             name, write_request_edge[race], write_request_edge[race] + 3, write_request_edge[race] + 4);
+    if (found != write_request_edge[race] + 3 && found != write_request_edge[race] + 4)
+      fail($sformatf("case %s: the racing hits show the write at edge %0d, not the third or fourth edge after edge %0d that ends the third wait state",
+                     name, found, write_request_edge[race]));
     else
-      race_offset = found - write_wait_edge[race];
+      race_offset = found - write_request_edge[race];
 
     // Every request and counter against the results for that edge
     index = 0;
@@ -1512,6 +1532,88 @@
                      CUT_WRITE & CTRL_MASK));
   endtask
 
+  // Fabric reset in the data phase of a CTRL write
+  localparam int  CUT_STEPS   = 10;
+  localparam real CUT_STEP_NS = 0.2;
+
+  // Fabric reset of LENGTH cycles that falls STEP steps into data-phase
+  // cycle CYCLE of a CTRL write, alone or presented through the data phase
+  // of a read of ID. The steps stay at least 100 ps clear of the hclk edges,
+  // where the sample of hresetn may go either way. The master is reset with
+  // the fabric, so hsel, htrans and hwdata change as hresetn falls.
+  task automatic reset_in_write_data(bit behind, int cycle, int step, int length,
+                                     ref int kept, ref int written);
+    logic [31:0] seen;
+    bit error, aborted;
+    real fall_ns;
+    string where;
+
+    fall_ns = 2.0 * cycle + CUT_STEP_NS * (step + 0.5);
+    where = $sformatf("fabric reset of %0d cycles falling %0.2f ns into data-phase cycle %0d of a CTRL write",
+                      length, fall_ns - 2.0 * cycle, cycle + 1);
+    if (behind)
+      where = {where, " behind a read"};
+    reg_write(REG_CTRL, CUT_BEFORE);
+    settle();
+
+    // Address phase, in the last cycle of the read when behind one
+    @(negedge hclk);
+    hsel = 1'b1;
+    htrans = 2'b10;
+    hsize = 3'b010;
+    haddr = behind ? REG_ID : REG_CTRL;
+    hwrite = !behind;
+    if (behind) begin
+      do @(posedge hclk); while (!hready);
+      @(negedge hclk);
+      haddr = REG_CTRL;
+      hwrite = 1'b1;
+    end
+    do @(posedge hclk); while (!hready);
+    if (behind && (hresp || hrdata !== ID_VALUE))
+      fail($sformatf("%s: read of ID ahead of the write gives %h, hresp %b", where, hrdata, hresp));
+
+    // Data phase, cut by the reset
+    fork
+      begin
+        @(negedge hclk);
+        if (hresetn) begin
+          hsel = 1'b0;
+          htrans = 2'b00;
+          hwdata = CUT_WRITE;
+        end
+      end
+      begin
+        #(fall_ns);
+        hresetn = 1'b0;
+        hsel = 1'b0;
+        htrans = 2'b00;
+        hwdata = CUT_STRAY;
+        #(2.0 * length);
+        hresetn = 1'b1;
+      end
+    join
+
+    // A fall before the first data-phase edge keeps the write out. After
+    // that edge a write alone raises req at edge e + 1, where e is the edge
+    // that samples hresetn low, before the fabric reset is high, so it is
+    // performed. A write behind a read may raise req at e + 2 and go either
+    // way.
+    repeat (RESET_SYNC_EDGES) @(posedge hclk);
+    ahb(0, REG_CTRL, '0, 3'b010, seen, error, aborted);
+    kept += seen === CUT_BEFORE;
+    written += seen === (CUT_WRITE & CTRL_MASK);
+    if (error || aborted)
+      fail($sformatf("%s: first read of CTRL after the reset ended with ERROR", where));
+    else if (cycle == 0 && seen !== CUT_BEFORE)
+      fail($sformatf("%s: CTRL reads %h, expected %h from before the write", where, seen, CUT_BEFORE));
+    else if (cycle > 0 && !behind && seen !== (CUT_WRITE & CTRL_MASK))
+      fail($sformatf("%s: CTRL reads %h, expected %h written", where, seen, CUT_WRITE & CTRL_MASK));
+    else if (seen !== CUT_BEFORE && seen !== (CUT_WRITE & CTRL_MASK))
+      fail($sformatf("%s: CTRL reads %h, expected %h from before or %h written", where, seen, CUT_BEFORE,
+                     CUT_WRITE & CTRL_MASK));
+  endtask
+
   // Core reset DELAY core cycles after a read is presented, of CTRL at a
   // value other than its reset value or of BAD_COMPLETIONS at 1. A read
   // that ends with OKAY returns the value from before the reset.
@@ -1558,6 +1660,8 @@
     bit error, aborted;
     int errors_seen, okays_seen;
     int completed;
+    int kept, written;
+    string placement;
 
     // Core reset alone in mid-traffic
     start_replay("random1", 0, 0);
@@ -1619,6 +1723,22 @@
     if (completed == 0)
       fail("fabric reset sweep ends before the CTRL write does");
 
+    // Fabric reset at steps through the first two data-phase cycles of a
+    // CTRL write, alone and behind a read
+    for (int behind = 0; behind < 2; behind++)
+      for (int cycle = 0; cycle < 2; cycle++) begin
+        kept = 0;
+        written = 0;
+        for (int step = 0; step < CUT_STEPS; step++)
+          for (int length = FABRIC_RESET_CYCLES; length <= 2 * FABRIC_RESET_CYCLES; length++)
+            reset_in_write_data(behind[0], cycle, step, length, kept, written);
+        placement = "alone";
+        if (behind)
+          placement = "behind a read";
+        $display("fabric reset in data-phase cycle %0d of a CTRL write %s: %0d steps of %0d lengths, CTRL kept %0d and written %0d",
+                 cycle + 1, placement, CUT_STEPS, FABRIC_RESET_CYCLES + 1, kept, written);
+      end
+
     // Core reset in each core cycle of a read, until the read has ended
     for (int counter = 0; counter < 2; counter++) begin
       errors_seen = 0;
