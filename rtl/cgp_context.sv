// ----------------------------------------------------------------------
// cgp_context.sv
// Context start, key hash and key register
// ----------------------------------------------------------------------

module cgp_context
  import cgp_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  input  logic                              event_valid,
  input  logic [1:0]                        event_kind,
  input  thread_t                           event_thread,
  input  logic [THREADS-1:0]                event_select,
  input  address_t                          event_pc,
  input  address_t                          event_target,
  input  stack_entry_t [THREADS-1:0]        stack_top,
  input  logic [THREADS-1:0]                stack_empty,
  input  logic [THREADS-1:0]                stack_full,
  input  logic                              sweep_busy,

  output logic [THREADS-1:0]                stack_event,

  output logic                              lookup_valid,
  output thread_t                           lookup_thread,
  output logic [1:0]                        lookup_ctxnum,
  output logic [1:0]                        lookup_bank,
  output logic [7:0]                        lookup_set,
  output logic [TAG_BITS-1:0]               lookup_tag,
  output address_t                          lookup_fe,

  output logic                              start_valid,
  output logic [THREADS-1:0]                start_select,
  output logic                              start_flush,
  output logic                              start_collecting,
  output line_t                             start_fe_line,
  output logic [THREADS-1:0][1:0]           thread_ctxnum,

  output logic                              count_event,
  output logic                              count_overflow,
  output logic                              count_underflow
);

  // ----------------------------------------------------------------------
  // Event decode
  // ----------------------------------------------------------------------

  logic is_call;
  logic is_return;
  logic is_flush;

  assign is_call   = event_valid && (event_kind == KIND_CALL);
  assign is_return = event_valid && (event_kind == KIND_RETURN);
  assign is_flush  = event_valid && (event_kind == KIND_FLUSH);

  assign stack_event = (is_call || is_return || is_flush) ? event_select : '0;

  // ----------------------------------------------------------------------
  // Selected thread
  // ----------------------------------------------------------------------

  // One-hot AND-OR select of the registered stack tops, so no binary
  // read mux sits between the event register and the hash.
  stack_entry_t selected_top;
  logic         selected_empty;
  logic         selected_full;

  always_comb begin
    selected_top = '0;
    for (int t = 0; t < THREADS; t++) begin
      selected_top = selected_top | ({$bits(stack_entry_t){event_select[t]}} & stack_top[t]);
    end
    selected_empty = |(event_select & stack_empty);
    selected_full  = |(event_select & stack_full);
  end

  // ----------------------------------------------------------------------
  // New context and key
  // ----------------------------------------------------------------------

  address_t new_fe;
  address_t new_site;
  logic     underflow;
  logic     overflow;
  logic     make_lookup;
  key_t     key;

  assign new_fe      = is_call ? event_target : selected_top.caller;
  assign new_site    = is_call ? event_pc : selected_top.site;
  assign underflow   = is_return && selected_empty;
  assign overflow    = is_call && selected_full;
  assign make_lookup = (is_call || (is_return && !selected_empty)) && !sweep_busy;
  assign key         = cgp_key(new_fe, new_site, is_return);

  // Context numbers
  logic [THREADS-1:0][1:0] ctxnum;
  logic [1:0]              selected_ctxnum;

  always_comb begin
    selected_ctxnum = '0;
    for (int t = 0; t < THREADS; t++) begin
      selected_ctxnum = selected_ctxnum | ({2{event_select[t]}} & ctxnum[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctxnum <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (stack_event[t]) begin
          ctxnum[t] <= ctxnum[t] + 2'd1;
        end
      end
    end
  end

  assign thread_ctxnum = ctxnum;

  // ----------------------------------------------------------------------
  // Key register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= make_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (make_lookup) begin
      lookup_thread <= event_thread;
      lookup_ctxnum <= selected_ctxnum + 2'd1;
      lookup_bank   <= key.bank;
      lookup_set    <= key.set;
      lookup_tag    <= key.tag;
      lookup_fe     <= new_fe;
    end
  end

  // ----------------------------------------------------------------------
  // Collector start
  // ----------------------------------------------------------------------

  assign start_valid      = is_call || is_return || is_flush;
  assign start_select     = event_select;
  assign start_flush      = is_flush;
  assign start_collecting = is_call || (is_return && !selected_empty);
  assign start_fe_line    = new_fe[47:6];

  // ----------------------------------------------------------------------
  // Counts
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      count_event     <= 1'b0;
      count_overflow  <= 1'b0;
      count_underflow <= 1'b0;
    end else begin
      count_event     <= event_valid;
      count_overflow  <= overflow;
      count_underflow <= underflow;
    end
  end

endmodule
