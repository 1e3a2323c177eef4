diff -ruN a/tb/cgp_tb.sv b/tb/cgp_tb.sv
--- a/tb/cgp_tb.sv	2026-12-24 23:25:24.664466950 +0000
+++ b/tb/cgp_tb.sv	2026-12-24 23:25:24.667113484 +0000
@@ -404,9 +404,11 @@
   int  peak_outstanding = 0;
   bit  done_valid[4096];
   int  done_tag[4096];
+  bit  done_stray[4096];
   bit  inject_bad = 0;
   int  inject_tag = 0;
   bit  injected = 0;
+  int  stray_edges[$];
   bit  previous_stall = 0;
   logic [50:0] previous_payload;
   // Completions sent by the test rather than after l2_delay
@@ -453,8 +455,10 @@
   task automatic clear_l2_model();
     for (int slot = 0; slot < TRACKER_SLOTS; slot++)
       outstanding[slot] = 0;
-    for (int slot = 0; slot < 4096; slot++)
+    for (int slot = 0; slot < 4096; slot++) begin
       done_valid[slot] = 0;
+      done_stray[slot] = 0;
+    end
     outstanding_count = 0;
     previous_stall = 0;
   endtask
@@ -495,6 +499,8 @@
           outstanding_count--;
         else if (!injected)
           fail($sformatf("bench completion for tag %0d not outstanding", l2_done_tag));
+        else
+          stray_edges.push_back(edge_number);
         outstanding[l2_done_tag] = 0;
       end
       injected = 0;
@@ -630,6 +636,8 @@
       l2_done_valid <= 1'b1;
       l2_done_tag <= 4'(done_tag[slot]);
       done_valid[slot] = 0;
+      injected = done_stray[slot];
+      done_stray[slot] = 0;
     end else if (inject_bad) begin
       l2_done_valid <= 1'b1;
       l2_done_tag <= 4'(inject_tag);
@@ -720,6 +728,29 @@
   int ahb_wait_edge;
   // hclk edge at the end of the last access
   int ahb_done_hclk = -100;
+  event address_presented;
+
+  // Time of the last core edge and the core period, in ps
+  longint clk_edge_ps = 0;
+  longint clk_period_ps = 0;
+
+  // $realtime is read into a real first, because the simulator takes it as
+  // whole ns inside a cast
+  always @(posedge clk) begin
+    real now_ns;
+
+    now_ns = $realtime;
+    clk_period_ps = longint'(now_ns * 1000.0) - clk_edge_ps;
+    clk_edge_ps = longint'(now_ns * 1000.0);
+  end
+
+  // Core edges counted at a later time that no core edge falls on
+  function automatic int edges_by(real at_ns);
+    longint at_ps;
+
+    at_ps = longint'(at_ns * 1000.0 + 0.5);
+    return edge_number + int'((at_ps - clk_edge_ps) / clk_period_ps);
+  endfunction
 
   task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                      input logic [2:0] size, output logic [31:0] rdata, output bit error,
@@ -735,6 +766,7 @@
     haddr = address;
     hwrite = write;
     hsize = size;
+    -> address_presented;
     wait_cycles = 0;
     do begin
       @(posedge hclk);
@@ -1790,6 +1822,8 @@
     status_first("both resets with five outstanding");
     status_expect(STATUS_SWEEP, "second read after both resets with five outstanding");
 
+    test_placed_reads();
+
     // Every read edge around a take, a free and a swap
     if (!take_seen[1] || !take_seen[2])
       fail($sformatf("take sweep read STATUS %s at L + 1 and %s at L + 2", take_seen[1] ? "" : "never",
@@ -1805,6 +1839,259 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // STATUS reads placed on an edge
+  // ----------------------------------------------------------------------
+
+  typedef enum {PLACE_STRAY, PLACE_FREE, PLACE_TAKE} place_kind_t;
+
+  localparam int ALONE_BAD[4]  = '{0, 6, 11, 15};
+  localparam int ALONE_FREE[3] = '{3, 9, 14};
+
+  int placed_reads = 0;
+  int placed_strays = 0;
+
+  // Bad completion sampled at an edge
+  task automatic stray_at(input int sampled, input int tag);
+    if (sampled <= edge_number + 1 || done_valid[sampled % 4096]) begin
+      fail($sformatf("bad completion cannot be placed at edge %0d", sampled));
+      return;
+    end
+    done_valid[sampled % 4096] = 1;
+    done_tag[sampled % 4096] = tag;
+    done_stray[sampled % 4096] = 1;
+    placed_strays++;
+  endtask
+
+  function automatic bit stray_sampled(int sampled);
+    foreach (stray_edges[index])
+      if (stray_edges[index] == sampled)
+        return 1;
+    return 0;
+  endfunction
+
+  // Sixteen loaded, then every slot but one completed
+  task automatic hold_alone(input int tag);
+    int sampled;
+
+    fill_tracker();
+    sampled = edge_number + 2;
+    foreach (holder[slot])
+      if (slot != tag)
+        complete_at(sampled, slot, sampled);
+    wait (edge_number > sampled + 2);
+    if (held_count() != 1 || holder[tag] < 0)
+      fail($sformatf("%0d slots held where only tag %0d should be", held_count(), tag));
+  endtask
+
+  // The read's first wait state ends at the second hclk edge after its
+  // address is presented, so its perform edge is known before the address
+  // phase. The event is placed at edge W + step, where W is the core edge
+  // counted at the end of the first wait state: a bad completion of tag, the
+  // completion of tag, or a miss loaded into the tracker. The read is held
+  // to the race write's perform edge, or with hold 0 to either edge that the
+  // interface specification allows, and in both cases checked against the
+  // slots seen at the ports. The value that the plan gives is checked too,
+  // so that a read which lands elsewhere fails.
+  task automatic placed_read(input place_kind_t kind, input int step, input int tag, input bit hold,
+                             input int planned, input string where);
+    logic [31:0] seen;
+    real presented_ns;
+    int wait_edge, target, request, known, accept, held_offset, perform, busy;
+    bit placed;
+    string name;
+
+    settle();
+    name = $sformatf("%s, event at W + %0d", where, step);
+    known = load_last.size();
+    request = tag >= 0 ? holder[tag] : -1;
+    if (kind == PLACE_FREE && request < 0) begin
+      fail($sformatf("%s: tag %0d is not outstanding", name, tag));
+      return;
+    end
+    if (kind == PLACE_STRAY && holder[tag] >= 0) begin
+      fail($sformatf("%s: tag %0d is outstanding", name, tag));
+      return;
+    end
+    placed = 1;
+    wait_edge = -1;
+    target = -1;
+    fork
+      reg_read(REG_STATUS, seen);
+      begin
+        @(address_presented);
+        presented_ns = $realtime;
+        #0.05;
+        wait_edge = edges_by(presented_ns + 3.0);
+        target = wait_edge + step;
+        case (kind)
+          PLACE_STRAY:
+            stray_at(target, tag);
+          PLACE_FREE: begin
+            if (target <= edge_number + 1 || done_valid[target % 4096]) begin
+              placed = 0;
+            end else begin
+              done_valid[target % 4096] = 1;
+              done_tag[target % 4096] = tag;
+            end
+          end
+          PLACE_TAKE: begin
+            accept = target - miss_latency;
+            if (miss_latency < 0 || accept - 1 <= edge_number) begin
+              placed = 0;
+            end else begin
+              wait (edge_number == accept - 1);
+              #0.1;
+              direct_line = direct_line + 1;
+              direct_miss = 1;
+            end
+          end
+        endcase
+      end
+    join
+    wait (edge_number > target + 2);
+
+    // The plan against what happened
+    if (!placed)
+      fail($sformatf("%s: the event cannot be placed at edge %0d", name, target));
+    if (ahb_wait_edge != wait_edge)
+      fail($sformatf("%s: first wait state ends at edge %0d, planned %0d", name, ahb_wait_edge, wait_edge));
+    case (kind)
+      PLACE_STRAY:
+        if (!stray_sampled(target))
+          fail($sformatf("%s: no bad completion sampled at edge %0d", name, target));
+      PLACE_FREE:
+        if (freed_at[request] != target)
+          fail($sformatf("%s: tag %0d freed at edge %0d, planned %0d", name, tag, freed_at[request], target));
+      PLACE_TAKE:
+        if (load_last.size() != known + 1 || load_last[known] != target || load_first[known] != target)
+          fail($sformatf("%s: miss not loaded at edge %0d alone", name, target));
+    endcase
+
+    // The read against the slots seen at the ports
+    held_offset = read_offset;
+    if (!hold)
+      read_offset = -1;
+    check_status(seen, name);
+    read_offset = held_offset;
+    for (int offset = hold ? read_offset : 3; offset <= (hold ? read_offset : 4); offset++) begin
+      perform = wait_edge + offset;
+      busy = slots_after(perform - 2);
+      if (planned >= 0 && busy != planned)
+        fail($sformatf("%s: read at edge %0d finds bit 1 %0d in the slots, planned %0d", name, perform, busy, planned));
+    end
+    placed_reads++;
+  endtask
+
+  task automatic test_placed_reads();
+    int tag, other, request, other_request, sampled;
+    real presented_ns;
+
+    if (read_offset < 0 || miss_latency < 0) begin
+      fail("placed reads need the perform edge of the race write and the miss latency");
+      return;
+    end
+    wait (edge_number >= release_edge + SWEEP_SURE_OFF);
+    if (held_count() != 0)
+      fail($sformatf("%0d slots held before the placed reads", held_count()));
+    reg_write(REG_BAD, 32'h0);
+    placed_strays = 0;
+
+    // The edge after a bad completion while one slot is held, with bad tags
+    // beside the held one and opposite it, and the edges around it
+    foreach (ALONE_BAD[round]) begin
+      tag = ALONE_BAD[round];
+      hold_alone(tag);
+      placed_read(PLACE_STRAY, read_offset - 1, (tag + 1) % TRACKER_SLOTS, 1, 1,
+                  $sformatf("bad completion at P - 1, tag %0d held", tag));
+      placed_read(PLACE_STRAY, read_offset - 1, (tag + 8) % TRACKER_SLOTS, 1, 1,
+                  $sformatf("bad completion at P - 1, tag %0d held", tag));
+      placed_read(PLACE_STRAY, read_offset - 2, (tag + 15) % TRACKER_SLOTS, 1, 1,
+                  $sformatf("bad completion at P - 2, tag %0d held", tag));
+      placed_read(PLACE_STRAY, read_offset, (tag + 3) % TRACKER_SLOTS, 1, 1,
+                  $sformatf("bad completion at P, tag %0d held", tag));
+      free_tag(tag);
+    end
+
+    // Fifteen held, and the free tag completed at P - 1
+    fill_tracker();
+    free_tag(5);
+    wait_core(4);
+    placed_read(PLACE_STRAY, read_offset - 1, 5, 1, 1, "bad completion at P - 1, fifteen held");
+    free_all();
+    wait_core(4);
+
+    // The completion that frees the last slot, at P - 1 and P - 2
+    foreach (ALONE_FREE[round]) begin
+      tag = ALONE_FREE[round];
+      hold_alone(tag);
+      placed_read(PLACE_FREE, read_offset - 1, tag, 1, 1, $sformatf("last slot, tag %0d, freed at P - 1", tag));
+      hold_alone(tag);
+      placed_read(PLACE_FREE, read_offset - 2, tag, 1, 0, $sformatf("last slot, tag %0d, freed at P - 2", tag));
+    end
+
+    // The last of two, the other freed at P - 4
+    for (int step = 1; step <= 2; step++) begin
+      load_miss(other, other_request);
+      load_miss(tag, request);
+      wait_core(4);
+      fork
+        placed_read(PLACE_FREE, read_offset - step, tag, 1, 2 - step,
+                    $sformatf("last of two slots freed at P - %0d", step));
+        begin
+          @(address_presented);
+          presented_ns = $realtime;
+          #0.05;
+          complete_at(edges_by(presented_ns + 3.0) + read_offset - 4, other, sampled);
+        end
+      join
+      if (freed_at[other_request] != sampled)
+        fail($sformatf("other slot freed at edge %0d, planned %0d", freed_at[other_request], sampled));
+    end
+    if (held_count() != 0)
+      fail($sformatf("%0d slots held after the free reads", held_count()));
+
+    // The first slot taken, loaded at P - 1 and P - 2
+    for (int round = 0; round < 3; round++) begin
+      placed_read(PLACE_TAKE, read_offset - 1, -1, 1, 0, "first slot loaded at P - 1");
+      free_all();
+      wait_core(4);
+      placed_read(PLACE_TAKE, read_offset - 2, -1, 1, 1, "first slot loaded at P - 2");
+      free_all();
+      wait_core(4);
+    end
+
+    // Either perform edge that the interface specification allows, with
+    // each event placed so that both give one value: bad completions at
+    // W + 2 and W + 3, the last slot freed at W + 3 or W + 1, the first slot
+    // loaded at W + 3 or W + 1
+    load_miss(tag, request);
+    wait_core(4);
+    fork
+      placed_read(PLACE_STRAY, 2, (tag + 1) % TRACKER_SLOTS, 0, 1, "bad completions before either edge");
+      begin
+        @(address_presented);
+        presented_ns = $realtime;
+        #0.05;
+        stray_at(edges_by(presented_ns + 3.0) + 3, (tag + 2) % TRACKER_SLOTS);
+      end
+    join
+    placed_read(PLACE_FREE, 3, tag, 0, 1, "last slot freed at either edge or the one before");
+    load_miss(tag, request);
+    wait_core(4);
+    placed_read(PLACE_FREE, 1, tag, 0, 0, "last slot freed two edges before either edge");
+    placed_read(PLACE_TAKE, 3, -1, 0, 0, "first slot loaded at either edge or the one before");
+    free_all();
+    wait_core(4);
+    placed_read(PLACE_TAKE, 1, -1, 0, 1, "first slot loaded two edges before either edge");
+    free_all();
+    wait_core(4);
+
+    // Every bad completion counted, none of them freeing a slot
+    expect_read(REG_BAD, 32'(placed_strays));
+    $display("STATUS: %0d reads placed on an edge, %0d bad completions placed", placed_reads, placed_strays);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Tracker full across a core reset
   // ----------------------------------------------------------------------
 
@@ -1868,7 +2155,11 @@
   // and take at the same edge at every read edge from before to after,
   // with each of the 16 tags alone, with all 16, around bad completions,
   // after writes to STATUS, and in the first access after a core reset, a
-  // fabric reset and both.
+  // fabric reset and both. It then places reads on an edge: the edge after
+  // a bad completion while slots are held, C + 1 and C + 2 of the completion
+  // that frees the last slot, and L + 1 and L + 2 of the first slot taken,
+  // both at the race write's perform edge and at either edge that the
+  // interface specification allows (test_placed_reads).
 
   initial begin
     real rate;
