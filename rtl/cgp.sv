// ----------------------------------------------------------------------
// cgp.sv
// Call-graph instruction prefetcher top level
// ----------------------------------------------------------------------

module cgp
  import cgp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [1:0]  ev_kind,
  input  logic [2:0]  ev_thread,
  input  logic [47:0] ev_pc,
  input  logic [47:0] ev_target,
  input  logic        ev_ckpt_save,
  input  logic [1:0]  ev_ckpt_id,

  input  logic        miss_valid,
  output logic        miss_ready,
  input  logic [2:0]  miss_thread,
  input  logic [47:6] miss_addr,

  output logic        l2_valid,
  input  logic        l2_ready,
  output logic [47:6] l2_addr,
  output logic [2:0]  l2_thread,
  output logic        l2_prefetch,
  output logic [3:0]  l2_tag,
  input  logic        l2_done_valid,
  input  logic [3:0]  l2_done_tag,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  // Scan data ports are stitched in the netlist
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic core_reset_early;
  logic core_reset;
  logic fabric_reset;

  cgp_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  // verilator lint_off PINCONNECTEMPTY
  cgp_reset_sync u_fabric_reset (
    .clk         (hclk),
    .reset_n     (hresetn),
    .reset_early (),
    .reset       (fabric_reset)
  );
  // verilator lint_on PINCONNECTEMPTY

  // ----------------------------------------------------------------------
  // Event input
  // ----------------------------------------------------------------------

  logic   event_valid;
  event_t event_data;

  cgp_event_in u_event_in (
    .clk          (clk),
    .reset        (core_reset),
    .reset_early  (core_reset_early),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_kind      (ev_kind),
    .ev_thread    (ev_thread),
    .ev_pc        (ev_pc),
    .ev_target    (ev_target),
    .ev_ckpt_save (ev_ckpt_save),
    .ev_ckpt_id   (ev_ckpt_id),
    .event_valid  (event_valid),
    .event_ready  (1'b1),
    .event_data   (event_data)
  );

  // ----------------------------------------------------------------------
  // Call-site stacks
  // ----------------------------------------------------------------------

  logic [THREADS-1:0]         stack_event;
  stack_entry_t [THREADS-1:0] stack_top;
  logic [THREADS-1:0]         stack_empty;
  logic [THREADS-1:0]         stack_full;

  for (genvar t = 0; t < THREADS; t++) begin : gen_thread
    cgp_stack u_stack (
      .clk             (clk),
      .reset           (core_reset),
      .scan_enable     (scan_en),
      .event_valid     (stack_event[t]),
      .event_kind      (event_data.kind),
      .event_pc        (event_data.pc),
      .event_target    (event_data.target),
      .event_ckpt_save (event_data.ckpt_save),
      .event_ckpt_id   (event_data.ckpt_id),
      .top             (stack_top[t]),
      .empty           (stack_empty[t]),
      .full            (stack_full[t])
    );
  end

  // ----------------------------------------------------------------------
  // Context and key register
  // ----------------------------------------------------------------------

  logic                    lookup_valid;
  thread_t                 lookup_thread;
  logic [1:0]              lookup_ctxnum;
  logic [1:0]              lookup_bank;
  logic [7:0]              lookup_set;
  logic [TAG_BITS-1:0]     lookup_tag;
  address_t                lookup_fe;
  logic                    start_valid;
  logic [THREADS-1:0]      start_select;
  logic                    start_flush;
  logic                    start_collecting;
  line_t                   start_fe_line;
  logic [THREADS-1:0][1:0] thread_ctxnum;
  logic                    count_event;
  logic                    count_overflow;
  logic                    count_underflow;
  logic                    sweep_busy;

  cgp_context u_context (
    .clk              (clk),
    .reset            (core_reset),
    .event_valid      (event_valid),
    .event_kind       (event_data.kind),
    .event_thread     (event_data.thread),
    .event_select     (event_data.select),
    .event_pc         (event_data.pc),
    .event_target     (event_data.target),
    .stack_top        (stack_top),
    .stack_empty      (stack_empty),
    .stack_full       (stack_full),
    .sweep_busy       (sweep_busy),
    .stack_event      (stack_event),
    .lookup_valid     (lookup_valid),
    .lookup_thread    (lookup_thread),
    .lookup_ctxnum    (lookup_ctxnum),
    .lookup_bank      (lookup_bank),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .lookup_fe        (lookup_fe),
    .start_valid      (start_valid),
    .start_select     (start_select),
    .start_flush      (start_flush),
    .start_collecting (start_collecting),
    .start_fe_line    (start_fe_line),
    .thread_ctxnum    (thread_ctxnum),
    .count_event      (count_event),
    .count_overflow   (count_overflow),
    .count_underflow  (count_underflow)
  );

  // ----------------------------------------------------------------------
  // Miss input
  // ----------------------------------------------------------------------

  logic    demand_valid;
  logic    demand_ready;
  thread_t demand_thread;
  line_t   demand_line;
  logic    collect_valid;
  thread_t collect_thread;
  line_t   collect_line;

  cgp_miss_in u_miss_in (
    .clk            (clk),
    .reset          (core_reset),
    .reset_early    (core_reset_early),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_thread    (miss_thread),
    .miss_addr      (miss_addr),
    .demand_valid   (demand_valid),
    .demand_ready   (demand_ready),
    .demand_thread  (demand_thread),
    .demand_line    (demand_line),
    .collect_valid  (collect_valid),
    .collect_thread (collect_thread),
    .collect_line   (collect_line)
  );

  // ----------------------------------------------------------------------
  // Collector
  // ----------------------------------------------------------------------

  logic                             result_valid;
  thread_t                          result_thread;
  logic [1:0]                       result_ctxnum;
  logic [1:0]                       result_bank;
  logic [7:0]                       result_set;
  logic [TAG_BITS-1:0]              result_tag;
  logic                             result_hit;
  logic [1:0]                       result_way;
  logic [1:0]                       result_conf;
  logic                             update_valid;
  logic [1:0]                       update_bank;
  logic [7:0]                       update_set;
  logic [1:0]                       update_way;
  entry_t                           update_entry;
  logic [THREADS-1:0]               alloc_valid;
  logic [THREADS-1:0][1:0]          alloc_bank;
  logic [THREADS-1:0][7:0]          alloc_set;
  logic [THREADS-1:0][TAG_BITS-1:0] alloc_tag;
  logic [THREADS-1:0][1:0]          alloc_way;
  logic                             count_update_stale;
  logic                             cfg_prefetch_enable;
  logic                             cfg_learn_enable;
  logic [1:0]                       cfg_threshold;

  cgp_collector u_collector (
    .clk                (clk),
    .reset              (core_reset),
    .start_valid        (start_valid),
    .start_select       (start_select),
    .start_flush        (start_flush),
    .start_collecting   (start_collecting),
    .start_fe_line      (start_fe_line),
    .thread_ctxnum      (thread_ctxnum),
    .result_valid       (result_valid),
    .result_thread      (result_thread),
    .result_ctxnum      (result_ctxnum),
    .result_bank        (result_bank),
    .result_set         (result_set),
    .result_tag         (result_tag),
    .result_hit         (result_hit),
    .result_way         (result_way),
    .result_conf        (result_conf),
    .miss_valid         (collect_valid),
    .miss_thread        (collect_thread),
    .miss_line          (collect_line),
    .cfg_learn_enable   (cfg_learn_enable),
    .update_valid       (update_valid),
    .update_bank        (update_bank),
    .update_set         (update_set),
    .update_way         (update_way),
    .update_entry       (update_entry),
    .alloc_valid        (alloc_valid),
    .alloc_bank         (alloc_bank),
    .alloc_set          (alloc_set),
    .alloc_tag          (alloc_tag),
    .alloc_way          (alloc_way),
    .count_update_stale (count_update_stale)
  );

  // ----------------------------------------------------------------------
  // Table
  // ----------------------------------------------------------------------

  logic                    burst_valid;
  thread_t                 burst_thread;
  line_t                   burst_fe_line;
  logic [DELTAS-1:0]       burst_dvalid;
  logic [DELTAS-1:0][15:0] burst_deltas;
  logic [7:0]              sweep_address;
  logic                    count_lookup;
  logic                    count_hit;
  logic                    count_update_written;
  logic                    count_update_dropped;

  cgp_table u_table (
    .clk                  (clk),
    .reset                (core_reset),
    .lookup_valid         (lookup_valid),
    .lookup_thread        (lookup_thread),
    .lookup_ctxnum        (lookup_ctxnum),
    .lookup_bank          (lookup_bank),
    .lookup_set           (lookup_set),
    .lookup_tag           (lookup_tag),
    .lookup_fe            (lookup_fe),
    .update_valid         (update_valid),
    .update_bank          (update_bank),
    .update_set           (update_set),
    .update_way           (update_way),
    .update_entry         (update_entry),
    .alloc_valid          (alloc_valid),
    .alloc_bank           (alloc_bank),
    .alloc_set            (alloc_set),
    .alloc_tag            (alloc_tag),
    .alloc_way            (alloc_way),
    .cfg_prefetch_enable  (cfg_prefetch_enable),
    .cfg_threshold        (cfg_threshold),
    .result_valid         (result_valid),
    .result_thread        (result_thread),
    .result_ctxnum        (result_ctxnum),
    .result_bank          (result_bank),
    .result_set           (result_set),
    .result_tag           (result_tag),
    .result_hit           (result_hit),
    .result_way           (result_way),
    .result_conf          (result_conf),
    .burst_valid          (burst_valid),
    .burst_thread         (burst_thread),
    .burst_fe_line        (burst_fe_line),
    .burst_dvalid         (burst_dvalid),
    .burst_deltas         (burst_deltas),
    .sweep_busy           (sweep_busy),
    .sweep_address        (sweep_address),
    .count_lookup         (count_lookup),
    .count_hit            (count_hit),
    .count_update_written (count_update_written),
    .count_update_dropped (count_update_dropped)
  );

  // ----------------------------------------------------------------------
  // Burst generator
  // ----------------------------------------------------------------------

  logic [3:0]        probe_valid;
  line_t [3:0]       probe_line;
  thread_t [3:0]     probe_thread;
  logic [3:0][2:0]   probe_order;
  logic              count_hit_dropped;
  logic [2:0]        count_candidates;

  cgp_burst u_burst (
    .clk               (clk),
    .reset             (core_reset),
    .burst_valid       (burst_valid),
    .burst_thread      (burst_thread),
    .burst_fe_line     (burst_fe_line),
    .burst_dvalid      (burst_dvalid),
    .burst_deltas      (burst_deltas),
    .probe_valid       (probe_valid),
    .probe_line        (probe_line),
    .probe_thread      (probe_thread),
    .probe_order       (probe_order),
    .count_hit_dropped (count_hit_dropped),
    .count_candidates  (count_candidates)
  );

  // ----------------------------------------------------------------------
  // Filter
  // ----------------------------------------------------------------------

  logic [3:0]    cand_valid;
  line_t [3:0]   cand_line;
  thread_t [3:0] cand_thread;
  logic          insert_valid;
  line_t         insert_line;
  logic [2:0]    count_filtered;

  cgp_filter u_filter (
    .clk            (clk),
    .reset          (core_reset),
    .sweep_busy     (sweep_busy),
    .sweep_address  (sweep_address),
    .probe_valid    (probe_valid),
    .probe_line     (probe_line),
    .probe_thread   (probe_thread),
    .probe_order    (probe_order),
    .insert_valid   (insert_valid),
    .insert_line    (insert_line),
    .cand_valid     (cand_valid),
    .cand_line      (cand_line),
    .cand_thread    (cand_thread),
    .count_filtered (count_filtered)
  );

  // ----------------------------------------------------------------------
  // Arbiter
  // ----------------------------------------------------------------------

  logic       count_demand;
  logic       count_prefetch;
  logic [2:0] count_prefetch_dropped;
  logic       count_bad_completion;

  cgp_arbiter u_arbiter (
    .clk                    (clk),
    .reset                  (core_reset),
    .reset_early            (core_reset_early),
    .demand_valid           (demand_valid),
    .demand_thread          (demand_thread),
    .demand_line            (demand_line),
    .demand_ready           (demand_ready),
    .cand_valid             (cand_valid),
    .cand_line              (cand_line),
    .cand_thread            (cand_thread),
    .l2_ready               (l2_ready),
    .l2_done_valid          (l2_done_valid),
    .l2_done_tag            (l2_done_tag),
    .l2_valid               (l2_valid),
    .l2_addr                (l2_addr),
    .l2_thread              (l2_thread),
    .l2_prefetch            (l2_prefetch),
    .l2_tag                 (l2_tag),
    .insert_valid           (insert_valid),
    .insert_line            (insert_line),
    .count_demand           (count_demand),
    .count_prefetch         (count_prefetch),
    .count_prefetch_dropped (count_prefetch_dropped),
    .count_bad_completion   (count_bad_completion)
  );

  // ----------------------------------------------------------------------
  // Register block
  // ----------------------------------------------------------------------

  logic [COUNTERS-1:0][2:0] count_increment;

  always_comb begin
    count_increment                              = '0;
    count_increment[COUNT_EVENTS]                = {2'b0, count_event};
    count_increment[COUNT_LOOKUPS]               = {2'b0, count_lookup};
    count_increment[COUNT_HITS]                  = {2'b0, count_hit};
    count_increment[COUNT_UPDATES_WRITTEN]       = {2'b0, count_update_written};
    count_increment[COUNT_UPDATES_DROPPED_FULL]  = {2'b0, count_update_dropped};
    count_increment[COUNT_UPDATES_DROPPED_STALE] = {2'b0, count_update_stale};
    count_increment[COUNT_HITS_DROPPED]          = {2'b0, count_hit_dropped};
    count_increment[COUNT_PREFETCH_CANDIDATES]   = count_candidates;
    count_increment[COUNT_PREFETCH_FILTERED]     = count_filtered;
    count_increment[COUNT_PREFETCH_DROPPED]      = count_prefetch_dropped;
    count_increment[COUNT_DEMAND_REQUESTS]       = {2'b0, count_demand};
    count_increment[COUNT_PREFETCH_REQUESTS]     = {2'b0, count_prefetch};
    count_increment[COUNT_BAD_COMPLETIONS]       = {2'b0, count_bad_completion};
    count_increment[COUNT_STACK_OVERFLOWS]       = {2'b0, count_overflow};
    count_increment[COUNT_STACK_UNDERFLOWS]      = {2'b0, count_underflow};
  end

  cgp_regs u_regs (
    .clk                 (clk),
    .core_reset          (core_reset),
    .hclk                (hclk),
    .fabric_reset        (fabric_reset),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .count_increment     (count_increment),
    .sweep_busy          (sweep_busy),
    .cfg_prefetch_enable (cfg_prefetch_enable),
    .cfg_learn_enable    (cfg_learn_enable),
    .cfg_threshold       (cfg_threshold)
  );

endmodule
