// ----------------------------------------------------------------------
// cgp_collector.sv
// Per-thread miss deltas, lookup results and updates
// ----------------------------------------------------------------------

module cgp_collector
  import cgp_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  input  logic                              start_valid,
  input  logic [THREADS-1:0]                start_select,
  input  logic                              start_flush,
  input  logic                              start_collecting,
  input  line_t                             start_fe_line,
  input  logic [THREADS-1:0][1:0]           thread_ctxnum,

  input  logic                              result_valid,
  input  thread_t                           result_thread,
  input  logic [1:0]                        result_ctxnum,
  input  logic [1:0]                        result_bank,
  input  logic [7:0]                        result_set,
  input  logic [TAG_BITS-1:0]               result_tag,
  input  logic                              result_hit,
  input  logic [1:0]                        result_way,
  input  logic [1:0]                        result_conf,

  input  logic                              miss_valid,
  input  thread_t                           miss_thread,
  input  line_t                             miss_line,

  input  logic                              cfg_learn_enable,

  output logic                              update_valid,
  output logic [1:0]                        update_bank,
  output logic [7:0]                        update_set,
  output logic [1:0]                        update_way,
  output entry_t                            update_entry,

  output logic [THREADS-1:0]                alloc_valid,
  output logic [THREADS-1:0][1:0]           alloc_bank,
  output logic [THREADS-1:0][7:0]           alloc_set,
  output logic [THREADS-1:0][TAG_BITS-1:0]  alloc_tag,
  output logic [THREADS-1:0][1:0]           alloc_way,

  output logic                              count_update_stale
);

  typedef struct packed {
    logic [1:0]          bank;
    logic [7:0]          set;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          way;
    logic                hit;
    logic [1:0]          conf;
  } result_t;

  // ----------------------------------------------------------------------
  // Per-thread state
  // ----------------------------------------------------------------------

  logic [THREADS-1:0]                    collecting;
  logic [THREADS-1:0]                    has_result;
  logic [THREADS-1:0][DELTAS-1:0]        dvalid;
  line_t                                 fe_line [THREADS];
  result_t                               result [THREADS];
  delta_t                                delta [THREADS][DELTAS];

  // ----------------------------------------------------------------------
  // Lookup results
  // ----------------------------------------------------------------------

  result_t            incoming;
  logic [THREADS-1:0] take;

  assign incoming = '{bank: result_bank, set: result_set, tag: result_tag, way: result_way,
                      hit: result_hit, conf: result_conf};

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      take[t] = result_valid && (result_thread == thread_t'(t)) && (result_ctxnum == thread_ctxnum[t]);
    end
  end

  // ----------------------------------------------------------------------
  // Ending context
  // ----------------------------------------------------------------------

  // A result registered in the same cycle as the ending event is taken
  // straight from the table's hit register.
  logic                          ending_bypass;
  logic                          ending_has_result;
  logic                          ending_collecting;
  result_t                       ending_result;
  logic [DELTAS-1:0]             ending_dvalid;
  logic [DELTAS-1:0][15:0]       ending_delta;
  logic                          end_by_event;

  always_comb begin
    ending_result = '0;
    ending_dvalid = '0;
    ending_delta  = '0;
    for (int t = 0; t < THREADS; t++) begin
      ending_result = ending_result | ({$bits(result_t){start_select[t]}} & result[t]);
      ending_dvalid = ending_dvalid | ({DELTAS{start_select[t]}} & dvalid[t]);
      for (int i = 0; i < DELTAS; i++) begin
        ending_delta[i] = ending_delta[i] | ({16{start_select[t] && dvalid[t][i]}} & delta[t][i]);
      end
    end
    ending_bypass     = |(start_select & take);
    ending_has_result = |(start_select & (has_result | take));
    ending_collecting = |(start_select & collecting);
    if (ending_bypass) begin
      ending_result = incoming;
    end
  end

  assign end_by_event = start_valid && !start_flush;

  // ----------------------------------------------------------------------
  // Update register
  // ----------------------------------------------------------------------

  logic   make_update;
  entry_t entry;

  assign make_update = end_by_event && ending_has_result && (|ending_dvalid) && cfg_learn_enable;

  always_comb begin
    entry.tag    = ending_result.tag;
    entry.conf   = !ending_result.hit ? 2'd1 :
                   (ending_result.conf == 2'd3) ? 2'd3 : ending_result.conf + 2'd1;
    entry.dvalid = ending_dvalid;
    entry.delta  = ending_delta;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid       <= 1'b0;
      count_update_stale <= 1'b0;
    end else begin
      update_valid       <= make_update;
      count_update_stale <= end_by_event && !ending_has_result && ending_collecting;
    end
  end

  always_ff @(posedge clk) begin
    if (make_update) begin
      update_bank  <= ending_result.bank;
      update_set   <= ending_result.set;
      update_way   <= ending_result.way;
      update_entry <= entry;
    end
  end

  // ----------------------------------------------------------------------
  // Miss deltas
  // ----------------------------------------------------------------------

  // Deltas use the exact difference of the two line numbers, one bit
  // wider than a line, so no wrap-around distance is taken as near.
  logic [THREADS-1:0]       miss_select;
  logic                     miss_new_context;
  line_t                    held_fe_line;
  logic [DELTAS-1:0]        held_dvalid;
  logic [DELTAS-1:0][15:0]  held_delta;
  logic                     held_collecting;
  logic [42:0]              distance_new;
  logic [42:0]              distance_held;
  logic                     fits_new;
  logic                     fits_held;
  logic                     duplicate;
  logic                     record_new;
  logic                     record_held;
  logic [DELTAS-1:0]        free_slot;
  delta_t                   miss_delta;

  assign miss_select      = miss_valid ? THREADS'(1) << miss_thread : '0;
  assign miss_new_context = start_valid && |(miss_select & start_select);

  always_comb begin
    held_fe_line = '0;
    held_dvalid  = '0;
    held_delta   = '0;
    for (int t = 0; t < THREADS; t++) begin
      held_fe_line = held_fe_line | ({$bits(line_t){miss_select[t]}} & fe_line[t]);
      held_dvalid  = held_dvalid | ({DELTAS{miss_select[t]}} & dvalid[t]);
      for (int i = 0; i < DELTAS; i++) begin
        held_delta[i] = held_delta[i] | ({16{miss_select[t]}} & delta[t][i]);
      end
    end
    held_collecting = |(miss_select & collecting);
  end

  assign distance_new  = {1'b0, miss_line} - {1'b0, start_fe_line};
  assign distance_held = {1'b0, miss_line} - {1'b0, held_fe_line};
  assign fits_new      = (distance_new[42:15] == '0) || (distance_new[42:15] == '1);
  assign fits_held     = (distance_held[42:15] == '0) || (distance_held[42:15] == '1);

  always_comb begin
    duplicate = 1'b0;
    for (int i = 0; i < DELTAS; i++) begin
      duplicate = duplicate || (held_dvalid[i] && (held_delta[i] == distance_held[15:0]));
    end
  end

  assign free_slot   = ~held_dvalid & {held_dvalid[DELTAS-2:0], 1'b1};
  assign record_new  = miss_new_context && start_collecting && fits_new;
  assign record_held = !miss_new_context && held_collecting && !held_dvalid[DELTAS-1] &&
                       fits_held && !duplicate;
  assign miss_delta  = miss_new_context ? distance_new[15:0] : distance_held[15:0];

  // ----------------------------------------------------------------------
  // State update
  // ----------------------------------------------------------------------

  logic [THREADS-1:0] start;

  assign start = start_valid ? start_select : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      collecting <= '0;
      has_result <= '0;
      dvalid     <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (start[t]) begin
          collecting[t] <= start_collecting;
          has_result[t] <= 1'b0;
          dvalid[t]     <= (miss_select[t] && record_new) ? DELTAS'(1) : '0;
        end else begin
          if (take[t]) begin
            has_result[t] <= 1'b1;
          end
          if (miss_select[t] && record_held) begin
            dvalid[t] <= dvalid[t] | free_slot;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (start[t]) begin
        fe_line[t] <= start_fe_line;
      end
      if (take[t] && !start[t]) begin
        result[t] <= incoming;
      end
      for (int i = 0; i < DELTAS; i++) begin
        if (miss_select[t] && ((record_new && (i == 0)) || (record_held && free_slot[i]))) begin
          delta[t][i] <= miss_delta;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Open allocations
  // ----------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      alloc_valid[t] = collecting[t] && has_result[t];
      alloc_bank[t]  = result[t].bank;
      alloc_set[t]   = result[t].set;
      alloc_tag[t]   = result[t].tag;
      alloc_way[t]   = result[t].way;
    end
  end

endmodule
