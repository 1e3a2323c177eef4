diff -ruN a/rtl/cgp.sv b/rtl/cgp.sv
--- a/rtl/cgp.sv	2026-12-25 01:07:47.173352188 +0000
+++ b/rtl/cgp.sv	2026-12-25 01:09:31.304886434 +0000
@@ -154,6 +154,7 @@
   cgp_context u_context (
     .clk              (clk),
     .reset            (core_reset),
+    .scan_enable      (scan_en),
     .event_valid      (event_valid),
     .event_kind       (event_data.kind),
     .event_thread     (event_data.thread),
@@ -199,6 +200,7 @@
     .clk            (clk),
     .reset          (core_reset),
     .reset_early    (core_reset_early),
+    .scan_enable    (scan_en),
     .miss_valid     (miss_valid),
     .miss_ready     (miss_ready),
     .miss_thread    (miss_thread),
@@ -244,6 +246,7 @@
   cgp_collector u_collector (
     .clk                (clk),
     .reset              (core_reset),
+    .scan_enable        (scan_en),
     .start_valid        (start_valid),
     .start_select       (start_select),
     .start_flush        (start_flush),
@@ -352,6 +355,7 @@
   cgp_burst u_burst (
     .clk               (clk),
     .reset             (core_reset),
+    .scan_enable       (scan_en),
     .burst_valid       (burst_valid),
     .burst_thread      (burst_thread),
     .burst_fe_line     (burst_fe_line),
@@ -410,6 +414,7 @@
     .clk                    (clk),
     .reset                  (core_reset),
     .reset_early            (core_reset_early),
+    .scan_enable            (scan_en),
     .demand_valid           (demand_valid),
     .demand_thread          (demand_thread),
     .demand_line            (demand_line),
diff -ruN a/rtl/cgp_arbiter.sv b/rtl/cgp_arbiter.sv
--- a/rtl/cgp_arbiter.sv	2026-12-25 01:07:47.173285313 +0000
+++ b/rtl/cgp_arbiter.sv	2026-12-25 01:25:27.303022359 +0000
@@ -9,6 +9,7 @@
   input  logic              clk,
   input  logic              reset,
   input  logic              reset_early,
+  input  logic              scan_enable,
 
   // Demand misses
   input  logic              demand_valid,
@@ -204,12 +205,33 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int k = 0; k < 4; k++) begin
-      if (push_valid[k]) begin
-        queue[write_pointer + 4'(k)] <= push_request[k];
-      end
+  // Queue entries
+  // A push reaches only the four entries from the write pointer on. The
+  // gate opens on that window because push_valid comes late from the
+  // filter compare, and the data keeps its hold arm.
+  for (genvar j = 0; j < PREFETCH_SLOTS; j++) begin : gen_queue
+    logic [3:0] offset;
+    logic       window;
+    logic       push;
+    logic       entry_clock;
+    request_t   value;
+
+    assign offset = 4'(j) - write_pointer;
+    assign window = (offset[3:2] == 2'b00);
+    assign push   = window && push_valid[offset[1:0]];
+
+    cgp_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (window),
+      .scan_enable (scan_enable),
+      .gated_clock (entry_clock)
+    );
+
+    always_ff @(posedge entry_clock) begin
+      value <= push ? push_request[offset[1:0]] : value;
     end
+
+    assign queue[j] = value;
   end
 
   // ----------------------------------------------------------------------
@@ -251,10 +273,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (load && !load_head) begin
-      second <= loaded;
-    end
+  // The load comes late from the filter compare. The gate opens whenever
+  // a load could go to the second place, and the data keeps its hold arm.
+  logic second_enable;
+  logic second_clock;
+
+  assign second_enable = can_load && buffer_valid[0];
+
+  cgp_clock_gate u_second_gate (
+    .clk         (clk),
+    .enable      (second_enable),
+    .scan_enable (scan_enable),
+    .gated_clock (second_clock)
+  );
+
+  always_ff @(posedge second_clock) begin
+    second <= (load && !load_head) ? loaded : second;
   end
 
   assign l2_valid    = buffer_valid[0];
diff -ruN a/rtl/cgp_burst.sv b/rtl/cgp_burst.sv
--- a/rtl/cgp_burst.sv	2026-12-25 01:07:47.173236561 +0000
+++ b/rtl/cgp_burst.sv	2026-12-25 01:25:27.303543475 +0000
@@ -8,6 +8,7 @@
 (
   input  logic                     clk,
   input  logic                     reset,
+  input  logic                     scan_enable,
 
   // Qualifying hit
   input  logic                     burst_valid,
@@ -225,10 +226,56 @@
     end
   end
 
+  // Queue entries
+  // The end of the head comes late from the clash logic, so the gates open
+  // on a valid head, and slot 0 also on a qualifying hit. A later slot
+  // changes only while slot 0 is valid, because the valid bits fill from
+  // slot 0 upward. The remaining lines of slot 0 change in every cycle and
+  // stay on the free clock.
+  logic                    first_enable;
+  logic                    first_clock;
+  logic [2:0]              first_thread;
+  logic [41:0]             first_fe_line;
+  logic [DELTAS-1:0]       first_remaining;
+  logic [DELTAS-1:0][15:0] first_deltas;
+
+  assign first_enable = queue_valid[0] || burst_valid;
+
+  cgp_clock_gate u_first_gate (
+    .clk         (clk),
+    .enable      (first_enable),
+    .scan_enable (scan_enable),
+    .gated_clock (first_clock)
+  );
+
+  always_ff @(posedge first_clock) begin
+    first_thread  <= queue_next[0].thread;
+    first_fe_line <= queue_next[0].fe_line;
+    first_deltas  <= queue_next[0].deltas;
+  end
+
   always_ff @(posedge clk) begin
-    for (int i = 0; i < HIT_SLOTS; i++) begin
-      queue[i] <= queue_next[i];
+    first_remaining <= queue_next[0].remaining;
+  end
+
+  assign queue[0] = {first_thread, first_fe_line, first_remaining, first_deltas};
+
+  for (genvar i = 1; i < HIT_SLOTS; i++) begin : gen_queue
+    logic entry_clock;
+    hit_t value;
+
+    cgp_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (queue_valid[0]),
+      .scan_enable (scan_enable),
+      .gated_clock (entry_clock)
+    );
+
+    always_ff @(posedge entry_clock) begin
+      value <= queue_next[i];
     end
+
+    assign queue[i] = value;
   end
 
   // ----------------------------------------------------------------------
diff -ruN a/rtl/cgp_collector.sv b/rtl/cgp_collector.sv
--- a/rtl/cgp_collector.sv	2026-12-25 01:07:47.172715516 +0000
+++ b/rtl/cgp_collector.sv	2026-12-25 01:25:27.304858316 +0000
@@ -8,6 +8,7 @@
 (
   input  logic                              clk,
   input  logic                              reset,
+  input  logic                              scan_enable,
 
   input  logic                              start_valid,
   input  logic [THREADS-1:0]                start_select,
@@ -145,13 +146,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (make_update) begin
-      update_bank  <= ending_result.bank;
-      update_set   <= ending_result.set;
-      update_way   <= ending_result.way;
-      update_entry <= entry;
-    end
+  // make_update comes late from the thread select. The gate opens on every
+  // call or return while learning is on, and the data keeps its hold arm.
+  logic update_clock;
+
+  cgp_clock_gate u_update_gate (
+    .clk         (clk),
+    .enable      (end_by_event && cfg_learn_enable),
+    .scan_enable (scan_enable),
+    .gated_clock (update_clock)
+  );
+
+  always_ff @(posedge update_clock) begin
+    update_bank  <= make_update ? ending_result.bank : update_bank;
+    update_set   <= make_update ? ending_result.set : update_set;
+    update_way   <= make_update ? ending_result.way : update_way;
+    update_entry <= make_update ? entry : update_entry;
   end
 
   // ----------------------------------------------------------------------
@@ -242,19 +252,75 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int t = 0; t < THREADS; t++) begin
-      if (start[t]) begin
-        fe_line[t] <= start_fe_line;
-      end
-      if (take[t] && !start[t]) begin
-        result[t] <= incoming;
+  // Thread buffers
+  for (genvar t = 0; t < THREADS; t++) begin : gen_buffer
+    logic    fe_line_clock;
+    logic    result_enable;
+    logic    result_clock;
+    line_t   fe_line_value;
+    result_t result_value;
+
+    assign result_enable = take[t] && !start[t];
+
+    cgp_clock_gate u_fe_line_gate (
+      .clk         (clk),
+      .enable      (start[t]),
+      .scan_enable (scan_enable),
+      .gated_clock (fe_line_clock)
+    );
+
+    cgp_clock_gate u_result_gate (
+      .clk         (clk),
+      .enable      (result_enable),
+      .scan_enable (scan_enable),
+      .gated_clock (result_clock)
+    );
+
+    always_ff @(posedge fe_line_clock) begin
+      fe_line_value <= start_fe_line;
+    end
+
+    always_ff @(posedge result_clock) begin
+      result_value <= incoming;
+    end
+
+    assign fe_line[t] = fe_line_value;
+    assign result[t]  = result_value;
+
+    // Miss deltas
+    // The record decision comes late from the distance adders. A slot is
+    // clocked on a miss of its thread while it is the free slot of a
+    // collecting thread, slot 0 also at an event of the thread, and the
+    // data keeps its hold arm.
+    for (genvar i = 0; i < DELTAS; i++) begin : gen_delta
+      logic   free;
+      logic   delta_enable;
+      logic   delta_clock;
+      logic   record;
+      delta_t delta_value;
+
+      if (i == 0) begin : gen_first
+        assign free = !dvalid[t][0];
+      end else begin : gen_later
+        assign free = !dvalid[t][i] && dvalid[t][i-1];
       end
-      for (int i = 0; i < DELTAS; i++) begin
-        if (miss_select[t] && ((record_new && (i == 0)) || (record_held && free_slot[i]))) begin
-          delta[t][i] <= miss_delta;
-        end
+
+      assign delta_enable = miss_select[t] && ((collecting[t] && free)
+                                               || ((i == 0) && start_valid && start_select[t]));
+      assign record       = miss_select[t] && ((record_new && (i == 0)) || (record_held && free_slot[i]));
+
+      cgp_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (delta_enable),
+        .scan_enable (scan_enable),
+        .gated_clock (delta_clock)
+      );
+
+      always_ff @(posedge delta_clock) begin
+        delta_value <= record ? miss_delta : delta_value;
       end
+
+      assign delta[t][i] = delta_value;
     end
   end
 
diff -ruN a/rtl/cgp_context.sv b/rtl/cgp_context.sv
--- a/rtl/cgp_context.sv	2026-12-25 01:07:47.172784325 +0000
+++ b/rtl/cgp_context.sv	2026-12-25 01:25:27.305329898 +0000
@@ -8,6 +8,7 @@
 (
   input  logic                              clk,
   input  logic                              reset,
+  input  logic                              scan_enable,
 
   input  logic                              event_valid,
   input  logic [1:0]                        event_kind,
@@ -130,15 +131,28 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (make_lookup) begin
-      lookup_thread <= event_thread;
-      lookup_ctxnum <= selected_ctxnum + 2'd1;
-      lookup_bank   <= key.bank;
-      lookup_set    <= key.set;
-      lookup_tag    <= key.tag;
-      lookup_fe     <= new_fe;
-    end
+  // make_lookup comes late from the stack empty flags. The gate opens on
+  // every call or return outside the sweep, and the data keeps its hold
+  // arm for a return from an empty stack.
+  logic key_enable;
+  logic key_clock;
+
+  assign key_enable = event_valid && !event_kind[1] && !sweep_busy;
+
+  cgp_clock_gate u_key_gate (
+    .clk         (clk),
+    .enable      (key_enable),
+    .scan_enable (scan_enable),
+    .gated_clock (key_clock)
+  );
+
+  always_ff @(posedge key_clock) begin
+    lookup_thread <= make_lookup ? event_thread : lookup_thread;
+    lookup_ctxnum <= make_lookup ? selected_ctxnum + 2'd1 : lookup_ctxnum;
+    lookup_bank   <= make_lookup ? key.bank : lookup_bank;
+    lookup_set    <= make_lookup ? key.set : lookup_set;
+    lookup_tag    <= make_lookup ? key.tag : lookup_tag;
+    lookup_fe     <= make_lookup ? new_fe : lookup_fe;
   end
 
   // ----------------------------------------------------------------------
diff -ruN a/rtl/cgp_filter.sv b/rtl/cgp_filter.sv
--- a/rtl/cgp_filter.sv	2026-12-25 01:07:47.172623764 +0000
+++ b/rtl/cgp_filter.sv	2026-12-25 01:25:27.305789529 +0000
@@ -90,7 +90,6 @@
   always_ff @(posedge clk) begin
     for (int i = 0; i < INSERT_SLOTS; i++) begin
       if (push_slot[i]) begin
-        buffer_line[i] <= insert_line;
         for (int j = 0; j < INSERT_SLOTS; j++) begin
           older[i][j] <= 1'b0;
           older[j][i] <= (j != i);
@@ -99,6 +98,35 @@
     end
   end
 
+  // Buffer lines
+  // insert_valid comes late from the arbiter's load choice. The gate opens
+  // on the lowest free slot, the only one an insert can take, and the data
+  // keeps its hold arm.
+  for (genvar i = 0; i < INSERT_SLOTS; i++) begin : gen_buffer
+    logic        lowest_free;
+    logic        line_clock;
+    logic [41:0] value;
+
+    if (i == 0) begin : gen_first
+      assign lowest_free = !buffer_valid[0];
+    end else begin : gen_later
+      assign lowest_free = !buffer_valid[i] && (&buffer_valid[i-1:0]);
+    end
+
+    cgp_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (lowest_free && !sweep_busy),
+      .scan_enable (scan_enable),
+      .gated_clock (line_clock)
+    );
+
+    always_ff @(posedge line_clock) begin
+      value <= push_slot[i] ? insert_line : value;
+    end
+
+    assign buffer_line[i] = value;
+  end
+
   // ----------------------------------------------------------------------
   // Macros
   // ----------------------------------------------------------------------
diff -ruN a/rtl/cgp_miss_in.sv b/rtl/cgp_miss_in.sv
--- a/rtl/cgp_miss_in.sv	2026-12-25 01:07:47.172935708 +0000
+++ b/rtl/cgp_miss_in.sv	2026-12-25 01:25:27.306166624 +0000
@@ -9,6 +9,7 @@
   input  logic    clk,
   input  logic    reset,
   input  logic    reset_early,
+  input  logic    scan_enable,
 
   input  logic    miss_valid,
   output logic    miss_ready,
@@ -113,16 +114,37 @@
     end
   end
 
+  // The port stage follows miss_valid at the port and stays on the free
+  // clock
+  logic middle_clock;
+  logic late_clock;
+
   always_ff @(posedge clk) begin
     if (accept) begin
       port_miss <= incoming;
     end
-    if (port_valid) begin
-      middle_miss <= port_miss;
-    end
-    if (middle_valid) begin
-      late_miss <= middle_miss;
-    end
+  end
+
+  cgp_clock_gate u_middle_gate (
+    .clk         (clk),
+    .enable      (port_valid),
+    .scan_enable (scan_enable),
+    .gated_clock (middle_clock)
+  );
+
+  cgp_clock_gate u_late_gate (
+    .clk         (clk),
+    .enable      (middle_valid),
+    .scan_enable (scan_enable),
+    .gated_clock (late_clock)
+  );
+
+  always_ff @(posedge middle_clock) begin
+    middle_miss <= port_miss;
+  end
+
+  always_ff @(posedge late_clock) begin
+    late_miss <= middle_miss;
   end
 
   assign collect_valid  = late_valid;
diff -ruN a/rtl/cgp_table.sv b/rtl/cgp_table.sv
--- a/rtl/cgp_table.sv	2026-12-25 01:07:47.172544175 +0000
+++ b/rtl/cgp_table.sv	2026-12-25 01:25:27.306955010 +0000
@@ -152,14 +152,34 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < UPDATE_SLOTS; i++) begin
-      if (push_slot[i]) begin
-        queue[i] <= incoming;
-      end else if (head_write) begin
-        queue[i] <= queue_shifted[i];
-      end
+  // Queue entries
+  // The gates open while the queue holds an update, slot 0 also when one
+  // arrives, and the data keeps its hold arm for a cycle in which the
+  // lookup wins the bank. A later slot changes only while slot 0 is valid,
+  // because the valid bits fill from slot 0 upward.
+  for (genvar i = 0; i < UPDATE_SLOTS; i++) begin : gen_queue
+    logic    gate_enable;
+    logic    entry_clock;
+    update_t value;
+
+    if (i == 0) begin : gen_first
+      assign gate_enable = !sweep_busy && (queue_valid[0] || update_valid);
+    end else begin : gen_later
+      assign gate_enable = !sweep_busy && queue_valid[0];
+    end
+
+    cgp_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (gate_enable),
+      .scan_enable (scan_enable),
+      .gated_clock (entry_clock)
+    );
+
+    always_ff @(posedge entry_clock) begin
+      value <= push_slot[i] ? incoming : head_write ? queue_shifted[i] : queue[i];
     end
+
+    assign queue[i] = value;
   end
 
   // Entry written last cycle, not yet seen by the lookup in compare
@@ -174,10 +194,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (head_write) begin
-      written <= head;
-    end
+  logic written_clock;
+
+  cgp_clock_gate u_written_gate (
+    .clk         (clk),
+    .enable      (head_write),
+    .scan_enable (scan_enable),
+    .gated_clock (written_clock)
+  );
+
+  always_ff @(posedge written_clock) begin
+    written <= head;
   end
 
   // ----------------------------------------------------------------------
@@ -278,16 +305,29 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (lookup_take) begin
-      stage2 <= lookup_key;
-    end
+  logic stage2_clock;
+  logic stage3_clock;
+
+  cgp_clock_gate u_stage2_gate (
+    .clk         (clk),
+    .enable      (lookup_take),
+    .scan_enable (scan_enable),
+    .gated_clock (stage2_clock)
+  );
+
+  cgp_clock_gate u_stage3_gate (
+    .clk         (clk),
+    .enable      (stage2_valid),
+    .scan_enable (scan_enable),
+    .gated_clock (stage3_clock)
+  );
+
+  always_ff @(posedge stage2_clock) begin
+    stage2 <= lookup_key;
   end
 
-  always_ff @(posedge clk) begin
-    if (stage2_valid) begin
-      stage3 <= stage2;
-    end
+  always_ff @(posedge stage3_clock) begin
+    stage3 <= stage2;
   end
 
   // ----------------------------------------------------------------------
@@ -306,10 +346,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (stage2_valid) begin
-      read_data <= way_data;
+  // One gate per way
+  for (genvar w = 0; w < WAYS; w++) begin : gen_read
+    logic   read_clock;
+    entry_t value;
+
+    cgp_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (stage2_valid),
+      .scan_enable (scan_enable),
+      .gated_clock (read_clock)
+    );
+
+    always_ff @(posedge read_clock) begin
+      value <= way_data[w];
     end
+
+    assign read_data[w] = value;
   end
 
   // ----------------------------------------------------------------------
@@ -501,17 +554,24 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (stage3_valid) begin
-      result_thread  <= stage3.thread;
-      result_ctxnum  <= stage3.ctxnum;
-      result_bank    <= stage3.bank;
-      result_set     <= stage3.set;
-      result_tag     <= stage3.tag;
-      result_fe_line <= stage3.fe_line;
-      result_way     <= next_way;
-      result_entry   <= selected;
-    end
+  logic result_clock;
+
+  cgp_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (stage3_valid),
+    .scan_enable (scan_enable),
+    .gated_clock (result_clock)
+  );
+
+  always_ff @(posedge result_clock) begin
+    result_thread  <= stage3.thread;
+    result_ctxnum  <= stage3.ctxnum;
+    result_bank    <= stage3.bank;
+    result_set     <= stage3.set;
+    result_tag     <= stage3.tag;
+    result_fe_line <= stage3.fe_line;
+    result_way     <= next_way;
+    result_entry   <= selected;
   end
 
   assign result_conf   = result_entry.conf;
