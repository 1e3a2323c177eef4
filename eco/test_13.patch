diff -ruN a/model/cgp_model.py b/model/cgp_model.py
--- a/model/cgp_model.py	2026-12-24 06:53:50.146398622 +0000
+++ b/model/cgp_model.py	2026-12-24 06:53:50.173493117 +0000
@@ -154,6 +154,9 @@
     writes: list = field(default_factory=list)
     # Register value of a counter at edge 0, by name, for counters not at 0
     counter_start: dict = field(default_factory=dict)
+    # Completions that the L2 model does not make: (edge, tag), sampled at
+    # that edge, for tags that are normally not outstanding
+    stray: list = field(default_factory=list)
 
 
 @dataclass
@@ -234,6 +237,12 @@
         self.prefetch_queue = []
         self.output = []
         self.tracker = set()
+        # STATUS bit 1, requests_outstanding (release 1.3): the OR of the
+        # slots held before each edge, loaded at that edge, and its value
+        # after every edge
+        self.outstanding = 0
+        self.outstanding_log = []
+        self.stray = {}
         self.miss_skid = []
         self.miss_pipe = []
         self.update_register = None
@@ -282,6 +291,15 @@
     def sweeping(self, cycle):
         return cycle < self.rules.sweep_end
 
+    def status(self, edge):
+        """STATUS as returned by a read performed at this edge.
+
+        Both bits are the values held in the cycle before the edge, so bit 1
+        shows the slots held after edge - 2.
+        """
+        busy = self.outstanding_log[edge - 1] if edge >= 1 else 0
+        return (busy << 1) | int(self.sweeping(edge - 1))
+
     # ------------------------------------------------------------------
     # Run
     # ------------------------------------------------------------------
@@ -291,6 +309,7 @@
         misses = sorted(self.stim.misses, key=lambda m: m.cycle)
         ready = sorted(self.stim.ready)
         writes = sorted(self.stim.writes)
+        self.stray = dict(self.stim.stray)
         level = 1
         for edge in range(self.stim.cycles):
             while ready and ready[0][0] <= edge:
@@ -321,6 +340,7 @@
         before = edge - 1
         update_count = len(self.update_queue)
         insert_count = len(self.insert_buffer)
+        busy = int(bool(self.tracker))
 
         # Update write, lookup owns the bank
         lookup_bank = self.key_register["bank"] if self.key_register else None
@@ -406,6 +426,8 @@
         self.read_stage = read_stage
         self.hit_register = hit_register
         self.probes = probes
+        self.outstanding = busy
+        self.outstanding_log.append(busy)
         return taken_event, taken_miss
 
     # ------------------------------------------------------------------
@@ -549,8 +571,10 @@
 
     def arbiter(self, edge, cycle, candidates, l2_ready, insert_count):
         held = set(self.tracker)
-        if edge in self.completions:
-            tag = self.completions.pop(edge)
+        if edge in self.completions and edge in self.stray:
+            raise ValueError(f"two completions at edge {edge}")
+        if edge in self.completions or edge in self.stray:
+            tag = self.completions.pop(edge) if edge in self.completions else self.stray.pop(edge)
             if tag in self.tracker:
                 self.tracker.discard(tag)
             else:
diff -ruN a/tb/cgp_tb.sv b/tb/cgp_tb.sv
--- a/tb/cgp_tb.sv	2026-12-24 06:53:50.159978000 +0000
+++ b/tb/cgp_tb.sv	2026-12-24 06:53:52.781481023 +0000
@@ -20,8 +20,8 @@
   localparam real WATCHDOG_NS        = 400000.0;
 
   // ID: [31:8] block identifier and, from release 1.2, [7:0] revision
-  localparam logic [31:0] ID_VALUE   = 32'h4347_5012;
-  localparam logic [7:0]  REVISION   = 8'h12;
+  localparam logic [31:0] ID_VALUE   = 32'h4347_5013;
+  localparam logic [7:0]  REVISION   = 8'h13;
   // CTRL: [0] prefetch_enable, [1] learn_enable, [5:4] threshold and, from
   // release 1.1, [15:8] thread_prefetch_enable; other bits read 0
   localparam logic [31:0] CTRL_RESET = 32'h0000_FF13;
@@ -29,6 +29,11 @@
   localparam logic [11:0] REG_ID     = 12'h000;
   localparam logic [11:0] REG_CTRL   = 12'h004;
   localparam logic [11:0] REG_STATUS = 12'h008;
+  // STATUS: [0] sweep and, from release 1.3, [1] requests_outstanding
+  localparam logic [31:0] STATUS_SWEEP       = 32'h1;
+  localparam logic [31:0] STATUS_OUTSTANDING = 32'h2;
+  localparam int          SWEEP_SURE_ON      = 240;   // edges after rst_n rises
+  localparam int          SWEEP_SURE_OFF     = 280;
   localparam logic [11:0] REG_EVENTS = 12'h010;
   localparam logic [11:0] REG_BAD    = 12'h040;
   localparam logic [11:0] REG_FIRST_COUNTER = 12'h010;
@@ -404,6 +409,30 @@
   bit  injected = 0;
   bit  previous_stall = 0;
   logic [50:0] previous_payload;
+  // Completions sent by the test rather than after l2_delay
+  bit  l2_manual = 0;
+
+  // Tracker slots as seen at the ports, one entry for each request: the
+  // edges between which it can have been loaded, and the edge that freed
+  // its slot. A request is loaded at the edge after which it shows as the
+  // head, unless it waited behind a head that stalled.
+  localparam int NEVER = 32'h7FFF_FFFF;
+  int  load_first[$];
+  int  load_last[$];
+  int  freed_at[$];
+  int  holder[TRACKER_SLOTS];
+  bit  port_valid = 0;
+  bit  port_handshake = 0;
+  int  release_edge = 0;
+
+  // Demand misses of the directed tests
+  bit          direct_miss = 0;
+  logic [41:0] direct_line = 42'h100_0000;
+  int          direct_edge = -1;
+
+  initial
+    foreach (holder[tag])
+      holder[tag] = -1;
 
   // Replay
   bit  replay_on = 0;
@@ -479,11 +508,13 @@
           fail("more than 16 requests outstanding");
         if (outstanding_count > peak_outstanding)
           peak_outstanding = outstanding_count;
-        slot = (edge_number + l2_delay) % 4096;
-        if (done_valid[slot])
-          fail("bench completion slot taken twice");
-        done_valid[slot] = 1;
-        done_tag[slot] = l2_tag;
+        if (!l2_manual) begin
+          slot = (edge_number + l2_delay) % 4096;
+          if (done_valid[slot])
+            fail("bench completion slot taken twice");
+          done_valid[slot] = 1;
+          done_tag[slot] = l2_tag;
+        end
       end
       if (previous_stall && (!l2_valid || {l2_addr, l2_thread, l2_prefetch, l2_tag} != previous_payload))
         fail("L2 request changed before it was accepted");
@@ -491,6 +522,37 @@
       previous_payload = {l2_addr, l2_thread, l2_prefetch, l2_tag};
     end
 
+    // Slots seen at the ports
+    if (!rst_n) begin
+      foreach (holder[tag])
+        if (holder[tag] >= 0) begin
+          freed_at[holder[tag]] = edge_number;
+          holder[tag] = -1;
+        end
+      port_valid = 0;
+      port_handshake = 0;
+      release_edge = NEVER;
+    end else begin
+      if (release_edge == NEVER)
+        release_edge = edge_number;
+      if (l2_valid && (!port_valid || port_handshake)) begin
+        load_first.push_back(port_valid ? load_first[load_first.size() - 1] : edge_number - 1);
+        load_last.push_back(edge_number - 1);
+        freed_at.push_back(NEVER);
+        holder[l2_tag] = load_last.size() - 1;
+      end
+      if (l2_done_valid && holder[l2_done_tag] >= 0) begin
+        freed_at[holder[l2_done_tag]] = edge_number;
+        holder[l2_done_tag] = -1;
+      end
+      port_valid = l2_valid;
+      port_handshake = handshake;
+    end
+    if (direct_miss && miss_valid && miss_ready) begin
+      direct_miss = 0;
+      direct_edge = edge_number;
+    end
+
     // Replay
     if (replay_on && !relative_valid && rst_n && !blocked_2 && ev_ready) begin
       relative_valid = 1;
@@ -603,7 +665,9 @@
       l2_ready <= replay_ready_level;
     end else begin
       ev_valid <= 1'b0;
-      miss_valid <= 1'b0;
+      miss_valid <= direct_miss;
+      miss_thread <= 3'd7;
+      miss_addr <= direct_line;
       l2_ready <= l2_ready_level;
     end
   end
@@ -618,8 +682,10 @@
   bit fabric_1 = 0;
   bit fabric_2 = 0;
   bit error_first = 0;
+  int hclk_count = 0;
 
   always @(posedge hclk) begin
+    hclk_count++;
     if (fabric_2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
       fail("hreadyout low or hresp high during the fabric reset");
     if (checks_on && !fabric_2) begin
@@ -652,6 +718,8 @@
   // state, at which req rises inside the block. The interface specification
   // has a CTRL write performed at the third or the fourth core edge after it.
   int ahb_wait_edge;
+  // hclk edge at the end of the last access
+  int ahb_done_hclk = -100;
 
   task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                      input logic [2:0] size, output logic [31:0] rdata, output bit error,
@@ -679,6 +747,7 @@
     hwdata = wdata;
     if (!hresetn) begin
       aborted = 1;
+      ahb_done_hclk = hclk_count;
       return;
     end
     ahb_wait_edge = -1;
@@ -689,6 +758,7 @@
       wait_cycles++;
     end while (!hreadyout && hresetn && wait_cycles < AHB_TIMEOUT);
     ahb_done_edge = edge_number;
+    ahb_done_hclk = hclk_count;
     if (!hresetn) begin
       aborted = 1;
     end else if (wait_cycles >= AHB_TIMEOUT) begin
@@ -731,6 +801,123 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // STATUS against the slots seen at the ports
+  // ----------------------------------------------------------------------
+
+  // Edge at which an access is performed, counted from the edge that ends
+  // its first wait state. The interface specification gives the third or
+  // the fourth for a CTRL write, and a read crosses on the same request.
+  // Once a race write has shown the offset, every STATUS read is held to
+  // it, because a bit one edge early reads exactly as a read performed one
+  // edge later would.
+  int race_offset = -1;
+  int read_offset = -1;
+  int status_reads = 0;
+  int status_bit_reads = 0;
+
+  // 1 when a slot was held after edge x, 0 when none was, 2 when the ports
+  // leave it open
+  function automatic int slots_after(int x);
+    bit open;
+
+    open = 0;
+    for (int index = load_last.size() - 1; index >= 0; index--) begin
+      if (freed_at[index] <= x)
+        continue;
+      if (load_last[index] <= x)
+        return 1;
+      if (load_first[index] <= x)
+        open = 1;
+    end
+    return open ? 2 : 0;
+  endfunction
+
+  // Bit 0 for a read at edge P: 1 early in the sweep, 0 well after it,
+  // 2 near its end
+  function automatic int sweep_at(int perform);
+    if (perform < release_edge + SWEEP_SURE_ON)
+      return 1;
+    if (perform >= release_edge + SWEEP_SURE_OFF)
+      return 0;
+    return 2;
+  endfunction
+
+  // A read performed at edge P returns bit 1 as the slots were after edge
+  // P - 2. The read passes when one perform edge allowed for the access
+  // explains both bits.
+  task automatic check_status(input logic [31:0] seen, input string where);
+    int first;
+    int last;
+    int fitting;
+    int busy;
+    int sweep;
+    int perform;
+    bit known;
+    string outcomes;
+
+    first = read_offset >= 0 ? read_offset : 3;
+    last = read_offset >= 0 ? read_offset : 4;
+    fitting = 0;
+    known = 0;
+    outcomes = "";
+    status_reads++;
+    for (int offset = first; offset <= last; offset++) begin
+      perform = ahb_wait_edge + offset;
+      busy = slots_after(perform - 2);
+      sweep = sweep_at(perform);
+      outcomes = {outcomes, $sformatf(" %s%s at edge %0d", busy == 2 ? "x" : $sformatf("%0d", busy),
+                                      sweep == 2 ? "x" : $sformatf("%0d", sweep), perform)};
+      if (perform <= ahb_address_edge || perform > ahb_done_edge)
+        continue;
+      if ((busy == 2 || busy == seen[1]) && (sweep == 2 || sweep == seen[0])) begin
+        fitting++;
+        known |= busy != 2;
+      end
+    end
+    status_bit_reads += known;
+    if (seen[31:2] !== '0 || $isunknown(seen) || fitting == 0)
+      fail($sformatf("%s: STATUS reads %h, access after edge %0d up to %0d, first wait state ends after %0d; bits 1 and 0 expected%s",
+                     where, seen, ahb_address_edge, ahb_done_edge, ahb_wait_edge, outcomes));
+  endtask
+
+  // An access that waits for the handshake of the one before it is
+  // performed later than its first wait state gives, so a STATUS read
+  // leaves that handshake time to finish
+  localparam int SETTLE_HCLK = 6;
+
+  task automatic settle();
+    while (hclk_count < ahb_done_hclk + SETTLE_HCLK)
+      @(posedge hclk);
+  endtask
+
+  task automatic status_read(input string where);
+    logic [31:0] seen;
+
+    settle();
+    reg_read(REG_STATUS, seen);
+    check_status(seen, where);
+  endtask
+
+  // First read after a core reset: accesses that end with ERROR are
+  // retried, and the first one performed is checked
+  task automatic status_first(input string where);
+    logic [31:0] seen;
+    bit error, aborted;
+    int tries;
+
+    tries = 0;
+    do begin
+      settle();
+      ahb(0, REG_STATUS, '0, 3'b010, seen, error, aborted);
+      tries++;
+    end while ((error || aborted) && tries < 20);
+    if (error || aborted)
+      fail($sformatf("%s: STATUS not read in %0d accesses", where, tries));
+    else
+      check_status(seen, $sformatf("%s, access %0d", where, tries));
+  endtask
+
+  // ----------------------------------------------------------------------
   // Resets
   // ----------------------------------------------------------------------
 
@@ -912,6 +1099,8 @@
     if (found != write_wait_edge[race] + 3 && found != write_wait_edge[race] + 4)
       fail($sformatf("case %s: the racing hits show the write at edge %0d, not the third or fourth edge after edge %0d that ends the first wait state",
                      name, found, write_wait_edge[race]));
+    else
+      race_offset = found - write_wait_edge[race];
 
     // Every request and counter against the results for that edge
     index = 0;
@@ -958,6 +1147,10 @@
     fork
       ctrl_writes();
     join_none
+    // STATUS polled through the traffic, where no CTRL write needs the bus
+    if (write_launch.size() == 0)
+      while (!replay_done)
+        status_read($sformatf("case %s near edge %0d", name, relative));
     wait (replay_done);
     wait (writes_done);
     replay_on = 0;
@@ -977,6 +1170,7 @@
     end
     final_ctrl = write_value.size() > 0 ? write_value[write_value.size() - 1] : case_ctrl;
     expect_read(REG_CTRL, final_ctrl & CTRL_MASK);
+    status_read($sformatf("case %s after the replay", name));
     $display("case %s: %0d requests, peak %0d outstanding", name, request_index, peak_outstanding);
   endtask
 
@@ -1205,6 +1399,7 @@
     // Core reset alone in mid-traffic
     start_replay("random1", 0, 0);
     wait (relative >= 1500);
+    status_read("random1 before a core reset");
     core_reset(CORE_RESET_CYCLES);
     read_either(REG_ID, ID_VALUE, "first access after the core reset");
     wait_core(20);
@@ -1219,6 +1414,7 @@
     fabric_reset_pulse(FABRIC_RESET_CYCLES);
     repeat (RESET_SYNC_EDGES) @(posedge hclk);
     expect_read(REG_CTRL, 32'h5A23);
+    status_read("random1 after a fabric reset");
     reg_read(REG_EVENTS, value);
     if (value == 0)
       fail("fabric reset cleared core counters");
@@ -1257,6 +1453,358 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Requests outstanding, STATUS bit 1
+  // ----------------------------------------------------------------------
+
+  int miss_latency = -1;
+
+  function automatic int held_count();
+    int count;
+
+    count = 0;
+    foreach (holder[tag])
+      count += holder[tag] >= 0;
+    return count;
+  endfunction
+
+  // Presented after the next edge, returns at the edge that accepts it
+  task automatic present_miss();
+    @(posedge clk);
+    #0.1;
+    direct_line = direct_line + 1;
+    direct_miss = 1;
+    wait (!direct_miss);
+  endtask
+
+  task automatic load_miss(output int tag, output int request);
+    int known;
+
+    known = load_last.size();
+    present_miss();
+    for (int cycle = 0; cycle < 40 && load_last.size() == known; cycle++)
+      @(posedge clk);
+    tag = -1;
+    request = -1;
+    if (load_last.size() == known) begin
+      fail($sformatf("miss accepted at edge %0d not loaded", direct_edge));
+      return;
+    end
+    request = known;
+    foreach (holder[slot])
+      if (holder[slot] == request)
+        tag = slot;
+    if (miss_latency >= 0 && load_last[request] - direct_edge != miss_latency)
+      fail($sformatf("miss accepted at edge %0d loaded at edge %0d, others %0d edges after",
+                     direct_edge, load_last[request], miss_latency));
+    miss_latency = load_last[request] - direct_edge;
+  endtask
+
+  // Completion sampled at the first free edge from the one given
+  task automatic complete_at(input int wanted, input int tag, output int sampled);
+    while (done_valid[wanted % 4096])
+      wanted++;
+    done_valid[wanted % 4096] = 1;
+    done_tag[wanted % 4096] = tag;
+    sampled = wanted;
+  endtask
+
+  task automatic free_tag(input int tag);
+    int sampled;
+
+    if (tag < 0 || holder[tag] < 0) begin
+      fail($sformatf("tag %0d to be completed is not outstanding", tag));
+      return;
+    end
+    complete_at(edge_number + 2, tag, sampled);
+    wait (edge_number > sampled);
+    if (holder[tag] >= 0)
+      fail($sformatf("completion of tag %0d at edge %0d freed nothing", tag, sampled));
+  endtask
+
+  task automatic fill_tracker();
+    int tag, request;
+
+    for (int count = 0; count < TRACKER_SLOTS && held_count() < TRACKER_SLOTS; count++)
+      load_miss(tag, request);
+    if (held_count() != TRACKER_SLOTS)
+      fail($sformatf("%0d slots held after filling the tracker", held_count()));
+  endtask
+
+  task automatic free_all();
+    int sampled;
+
+    sampled = edge_number + 2;
+    foreach (holder[tag])
+      if (holder[tag] >= 0)
+        complete_at(sampled, tag, sampled);
+    wait (edge_number > sampled);
+  endtask
+
+  task automatic status_expect(input logic [31:0] value, input string where);
+    logic [31:0] seen;
+
+    settle();
+    reg_read(REG_STATUS, seen);
+    check_status(seen, where);
+    if (seen !== value)
+      fail($sformatf("%s: STATUS reads %h, expected %h", where, seen, value));
+  endtask
+
+  task automatic test_outstanding();
+    int tag, other, request, first_request, sampled, distance;
+    bit take_seen[3];
+    bit free_seen[3];
+    bit swap_seen[3];
+
+    // Perform edge of an access, from the race write
+    run_case("race");
+    if (race_offset < 0)
+      fail("the race write did not show the edge at which an access is performed");
+    else
+      read_offset = race_offset;
+    $display("STATUS reads are held to edge %0d after the first wait state", read_offset);
+
+    // Both resets, nothing outstanding
+    l2_manual = 1;
+    l2_ready_level = 1'b1;
+    both_resets();
+    checks_on = 1;
+    status_first("both resets");
+
+    // Writes to STATUS in the sweep and after it
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    status_expect(STATUS_SWEEP, "write of ffffffff in the sweep, nothing outstanding");
+    load_miss(tag, request);
+    wait_core(4);
+    reg_write(REG_STATUS, 32'h0000_0000);
+    status_expect(STATUS_SWEEP | STATUS_OUTSTANDING, "write of 0 in the sweep, one outstanding");
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    status_expect(STATUS_SWEEP | STATUS_OUTSTANDING, "write of ffffffff in the sweep, one outstanding");
+    free_tag(tag);
+    wait (edge_number >= release_edge + SWEEP_SURE_OFF);
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    status_expect(32'h0, "write of ffffffff, nothing outstanding");
+    load_miss(tag, request);
+    wait_core(4);
+    reg_write(REG_STATUS, 32'h0000_0000);
+    status_expect(STATUS_OUTSTANDING, "write of 0, one outstanding");
+    reg_write(REG_STATUS, 32'hFFFF_FFFD);
+    status_expect(STATUS_OUTSTANDING, "write of fffffffd, one outstanding");
+    free_tag(tag);
+
+    // A slot taken at edge L is first seen by a read at L + 2. The read
+    // starts on hclk and the miss on clk, so each delay is tried at several
+    // phases until the reads at L + 1 and L + 2 have both been made.
+    for (int step = 0; step < 64 && (step < 16 || !take_seen[1] || !take_seen[2]); step++) begin
+      wait_core(6);
+      settle();
+      fork
+        begin
+          wait_core(4);
+          status_read($sformatf("take sweep, step %0d", step));
+        end
+        begin
+          wait_core(step % 16);
+          load_miss(tag, request);
+        end
+      join
+      distance = ahb_wait_edge + read_offset - load_last[request];
+      if (distance >= 0 && distance <= 2)
+        take_seen[distance] = 1;
+      free_tag(tag);
+    end
+
+    // The last of two slots freed at edge C is last seen by a read at C + 1
+    for (int step = 0; step < 64 && (step < 16 || !free_seen[1] || !free_seen[2]); step++) begin
+      load_miss(other, first_request);
+      load_miss(tag, request);
+      wait_core(3);
+      free_tag(other);
+      settle();
+      fork
+        begin
+          wait_core(4);
+          status_read($sformatf("free sweep, step %0d", step));
+        end
+        begin
+          wait_core(step % 16);
+          free_tag(tag);
+        end
+      join
+      distance = ahb_wait_edge + read_offset - freed_at[request];
+      if (distance >= 0 && distance <= 2)
+        free_seen[distance] = 1;
+      wait_core(4);
+    end
+
+    // A slot freed and another taken at the same edge
+    load_miss(tag, request);
+    wait_core(4);
+    for (int step = 0; step < 48 && (step < 12 || !swap_seen[1] || !swap_seen[2]); step++) begin
+      first_request = request;
+      settle();
+      fork
+        begin
+          wait_core(6);
+          status_read($sformatf("slot freed and another taken, step %0d", step));
+        end
+        begin
+          wait_core(step % 12);
+          present_miss();
+          complete_at(direct_edge + miss_latency, tag, sampled);
+          wait (load_last.size() > first_request + 1);
+          request = load_last.size() - 1;
+          tag = -1;
+          foreach (holder[slot])
+            if (holder[slot] == request)
+              tag = slot;
+        end
+      join
+      wait_core(2);
+      if (freed_at[first_request] != sampled || load_last[request] != sampled)
+        fail($sformatf("swap step %0d: slot freed at edge %0d and taken at edge %0d, both planned for %0d",
+                       step, freed_at[first_request], load_last[request], sampled));
+      distance = ahb_wait_edge + read_offset - sampled;
+      if (distance >= 0 && distance <= 2)
+        swap_seen[distance] = 1;
+      wait_core(4);
+    end
+    status_expect(STATUS_OUTSTANDING, "after the swaps");
+    free_tag(tag);
+    status_expect(32'h0, "after the swaps were completed");
+
+    // Sixteen outstanding, then each slot alone
+    for (int target = 0; target < TRACKER_SLOTS; target++) begin
+      fill_tracker();
+      status_expect(STATUS_OUTSTANDING, $sformatf("sixteen outstanding, round %0d", target));
+      sampled = edge_number + 2;
+      foreach (holder[slot])
+        if (slot != target)
+          complete_at(sampled, slot, sampled);
+      wait (edge_number > sampled + 2);
+      if (held_count() != 1 || holder[target] < 0)
+        fail($sformatf("%0d slots held where only tag %0d should be", held_count(), target));
+      status_expect(STATUS_OUTSTANDING, $sformatf("tag %0d alone outstanding", target));
+      free_tag(target);
+      status_expect(32'h0, $sformatf("tag %0d, the last, freed", target));
+    end
+
+    // Completions with a tag not outstanding free nothing
+    reg_write(REG_BAD, 32'h0);
+    load_miss(tag, request);
+    wait_core(4);
+    for (int step = 0; step < 8; step++) begin
+      settle();
+      fork
+        begin
+          wait_core(2);
+          status_expect(STATUS_OUTSTANDING, $sformatf("bad completion beside tag %0d, step %0d", tag, step));
+        end
+        begin
+          wait_core(step);
+          inject_tag = (tag + 1 + step) % TRACKER_SLOTS;
+          inject_bad = 1;
+        end
+      join
+    end
+    free_tag(tag);
+    for (int step = 0; step < 4; step++) begin
+      settle();
+      fork
+        begin
+          wait_core(2);
+          status_expect(32'h0, $sformatf("bad completion with nothing outstanding, step %0d", step));
+        end
+        begin
+          wait_core(2 * step);
+          inject_tag = tag;
+          inject_bad = 1;
+        end
+      join
+    end
+    wait_core(4);
+    expect_read(REG_BAD, 32'd12);
+
+    // Core reset alone with sixteen outstanding
+    fill_tracker();
+    status_expect(STATUS_OUTSTANDING, "sixteen outstanding before a core reset");
+    core_reset(CORE_RESET_CYCLES);
+    if (held_count() != 0)
+      fail("slots seen held across a core reset");
+    status_first("core reset with sixteen outstanding");
+    status_expect(STATUS_SWEEP, "second read after a core reset with sixteen outstanding");
+
+    // Core reset alone, with a miss presented while miss_ready is low, so
+    // that it is loaded as the reset ends
+    load_miss(tag, request);
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      begin
+        wait (!rst_n);
+        wait_core(4);
+        #0.1;
+        direct_line = direct_line + 1;
+        direct_miss = 1;
+      end
+    join
+    status_first("core reset with a miss waiting");
+    wait (!direct_miss);
+    wait_core(8);
+    if (held_count() != 1)
+      fail($sformatf("%0d slots held after a miss across a core reset", held_count()));
+    status_expect(STATUS_SWEEP | STATUS_OUTSTANDING, "miss loaded after a core reset");
+    foreach (holder[slot])
+      if (holder[slot] >= 0)
+        tag = slot;
+    free_tag(tag);
+    status_expect(STATUS_SWEEP, "miss after a core reset completed");
+    wait (edge_number >= release_edge + SWEEP_SURE_OFF);
+
+    // Fabric reset alone, with sixteen outstanding, with every slot freed
+    // during it, and with nothing outstanding
+    fill_tracker();
+    fabric_reset_pulse(FABRIC_RESET_CYCLES);
+    repeat (RESET_SYNC_EDGES) @(posedge hclk);
+    status_expect(STATUS_OUTSTANDING, "first access after a fabric reset with sixteen outstanding");
+    fork
+      fabric_reset_pulse(4 * FABRIC_RESET_CYCLES);
+      begin
+        wait (!hresetn);
+        free_all();
+      end
+    join
+    repeat (RESET_SYNC_EDGES) @(posedge hclk);
+    status_expect(32'h0, "first access after a fabric reset that every completion fell into");
+    fabric_reset_pulse(FABRIC_RESET_CYCLES);
+    repeat (RESET_SYNC_EDGES) @(posedge hclk);
+    status_expect(32'h0, "first access after a fabric reset with nothing outstanding");
+
+    // Both resets with slots outstanding
+    for (int count = 0; count < 5; count++)
+      load_miss(tag, request);
+    status_expect(STATUS_OUTSTANDING, "five outstanding before both resets");
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      fabric_reset_pulse(FABRIC_RESET_CYCLES);
+    join
+    status_first("both resets with five outstanding");
+    status_expect(STATUS_SWEEP, "second read after both resets with five outstanding");
+
+    // Every read edge around a take, a free and a swap
+    if (!take_seen[1] || !take_seen[2])
+      fail($sformatf("take sweep read STATUS %s at L + 1 and %s at L + 2", take_seen[1] ? "" : "never",
+                     take_seen[2] ? "" : "never"));
+    if (!free_seen[1] || !free_seen[2])
+      fail($sformatf("free sweep read STATUS %s at C + 1 and %s at C + 2", free_seen[1] ? "" : "never",
+                     free_seen[2] ? "" : "never"));
+    if (!swap_seen[1] || !swap_seen[2])
+      fail("swap sweep missed the reads at C + 1 or C + 2");
+    $display("STATUS: %0d reads, %0d with bit 1 known; miss loaded %0d edges after it is accepted",
+             status_reads, status_bit_reads, miss_latency);
+    l2_manual = 0;
+  endtask
+
+  // ----------------------------------------------------------------------
   // Tracker full across a core reset
   // ----------------------------------------------------------------------
 
@@ -1267,7 +1815,9 @@
       @(posedge clk);
     if (outstanding_count != TRACKER_SLOTS)
       fail($sformatf("tracker not full before the reset (%0d outstanding)", outstanding_count));
+    status_read("tracker full");
     core_reset(CORE_RESET_CYCLES);
+    status_first("first read after the core reset with the tracker full");
     wait_core(20);
     if (outstanding_count != 0)
       fail("L2 model kept requests across the core reset");
@@ -1307,7 +1857,18 @@
   // cells. +test=registers reads ID whole and by field, and writes values
   // to it that would flip every bit. +test=smoke reads it too, since it is
   // the only run of the four-state simulator, which shows an undriven or
-  // unknown revision bit.
+  // unknown revision bit. Release 1.3 reads 0x13 there.
+  //
+  // Release 1.3 adds STATUS bit 1, requests_outstanding. The bench keeps
+  // its own record of the slots from the ports (slots_after) and checks
+  // every STATUS read against it (check_status): the replays poll STATUS
+  // through their traffic, and +test=outstanding runs the directed cases.
+  // It first replays the race case to learn the edge at which an access is
+  // performed, then reads STATUS across a take, the last free and a free
+  // and take at the same edge at every read edge from before to after,
+  // with each of the 16 tags alone, with all 16, around bad completions,
+  // after writes to STATUS, and in the first access after a core reset, a
+  // fabric reset and both.
 
   initial begin
     real rate;
@@ -1332,8 +1893,12 @@
         test_registers();
       "resets":
         test_resets();
-      "tracker":
+      "tracker": begin
         test_tracker();
+        test_outstanding();
+      end
+      "outstanding":
+        test_outstanding();
       "latency": begin
         run_case("latency");
         if (worst_latency > LATENCY_LIMIT)
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-24 06:53:50.153269373 +0000
+++ b/tests/test_model.py	2026-12-24 06:53:50.174563070 +0000
@@ -217,3 +217,67 @@
     assert model.counters["HITS_DROPPED"] == 1
     assert model.counters["HITS"] == enabled.counters["HITS"] == 6
     assert [a[1] for a in model.arrivals if a[4]] == [1]
+
+
+# Requests outstanding, STATUS bit 1 (release 1.3)
+def one_miss(cycles=400):
+    stim = Stimulus(cycles=cycles)
+    stim.misses.append(Miss(300, 7, 0x1234))
+    return stim
+
+
+def busy(model, edge):
+    return (model.status(edge) >> 1) & 1
+
+
+def test_outstanding_resets_to_zero_and_idle_reads_zero():
+    model = simulate(Stimulus(cycles=400))
+    assert model.status(0) == 1 and model.status(1) == 1
+    assert model.status(300) == 0
+    assert not any(busy(model, edge) for edge in range(400))
+
+
+def test_slot_is_seen_from_load_plus_two_to_completion_plus_one():
+    model = simulate(one_miss())
+    request = model.requests[0]
+    done = request.accept + 14
+    assert [busy(model, edge) for edge in range(request.load - 1, request.load + 3)] == [0, 0, 0, 1]
+    assert all(busy(model, edge) for edge in range(request.load + 2, done + 2))
+    assert [busy(model, edge) for edge in range(done, done + 4)] == [1, 1, 0, 0]
+
+
+def test_sixteen_outstanding_and_the_last_completion():
+    stim = Stimulus(cycles=800, completion_delay=120)
+    for number in range(40):
+        stim.misses.append(Miss(300 + number, 7, 0x2000 + number))
+    model = simulate(stim)
+    spans = [(r.load, r.accept + 120) for r in model.requests]
+    peak = max(sum(1 for load, done in spans if load <= edge < done) for edge in range(800))
+    assert peak == 16
+    last = max(done for _, done in spans)
+    first = min(load for load, _ in spans)
+    assert all(busy(model, edge) for edge in range(first + 2, last + 2))
+    assert busy(model, last + 1) and not busy(model, last + 2)
+
+
+def test_bad_completion_frees_nothing():
+    base = simulate(one_miss())
+    request = base.requests[0]
+    done = request.accept + 14
+    stim = one_miss()
+    stim.stray = [(request.load + 5, 5), (done + 1, request.tag), (done + 20, 3)]
+    model = simulate(stim)
+    assert model.counters["BAD_COMPLETIONS"] == 3
+    assert [model.status(edge) for edge in range(400)] == [base.status(edge) for edge in range(400)]
+
+
+def test_slot_freed_and_another_taken_at_one_edge_keep_the_bit():
+    base = simulate(one_miss())
+    done = base.requests[0].accept + 14
+    stim = one_miss()
+    stim.misses.append(Miss(done - 1, 7, 0x5678))
+    model = simulate(stim)
+    first, second = model.requests
+    assert second.load == done and second.tag != first.tag
+    assert all(busy(model, edge) for edge in range(first.load + 2, second.accept + 14 + 2))
+    assert not busy(model, second.accept + 14 + 2)
