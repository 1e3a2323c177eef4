// ----------------------------------------------------------------------
// cgp_table.sv
// Call-graph table with update queue and sweep
// ----------------------------------------------------------------------

module cgp_table
  import cgp_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // Key register
  input  logic                              lookup_valid,
  input  logic [2:0]                        lookup_thread,
  input  logic [1:0]                        lookup_ctxnum,
  input  logic [1:0]                        lookup_bank,
  input  logic [7:0]                        lookup_set,
  input  logic [TAG_BITS-1:0]               lookup_tag,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0]                       lookup_fe,
  // verilator lint_on UNUSEDSIGNAL

  // Collector update
  input  logic                              update_valid,
  input  logic [1:0]                        update_bank,
  input  logic [7:0]                        update_set,
  input  logic [1:0]                        update_way,
  input  logic [127:0]                      update_entry,

  // Open allocations
  input  logic [THREADS-1:0]                alloc_valid,
  input  logic [THREADS-1:0][1:0]           alloc_bank,
  input  logic [THREADS-1:0][7:0]           alloc_set,
  input  logic [THREADS-1:0][TAG_BITS-1:0]  alloc_tag,
  input  logic [THREADS-1:0][1:0]           alloc_way,

  input  logic                              cfg_prefetch_enable,
  input  logic [1:0]                        cfg_threshold,

  // Hit register
  output logic                              result_valid,
  output logic [2:0]                        result_thread,
  output logic [1:0]                        result_ctxnum,
  output logic [1:0]                        result_bank,
  output logic [7:0]                        result_set,
  output logic [TAG_BITS-1:0]               result_tag,
  output logic                              result_hit,
  output logic [1:0]                        result_way,
  output logic [1:0]                        result_conf,

  // Qualifying hit
  output logic                              burst_valid,
  output logic [2:0]                        burst_thread,
  output logic [41:0]                       burst_fe_line,
  output logic [DELTAS-1:0]                 burst_dvalid,
  output logic [DELTAS-1:0][15:0]           burst_deltas,

  output logic                              sweep_busy,
  output logic [7:0]                        sweep_address,

  output logic                              count_lookup,
  output logic                              count_hit,
  output logic                              count_update_written,
  output logic                              count_update_dropped
);

  // Update sources compared by a lookup: the entry written last cycle,
  // the queue, and the update arriving this cycle
  localparam int SOURCES = UPDATE_SLOTS + 2;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] set;
    logic [1:0] way;
    entry_t     entry;
  } update_t;

  // Entry without its tag
  typedef struct packed {
    logic [1:0]              conf;
    logic [DELTAS-1:0]       dvalid;
    logic [DELTAS-1:0][15:0] delta;
  } payload_t;

  typedef struct packed {
    logic [2:0]          thread;
    logic [1:0]          ctxnum;
    logic [1:0]          bank;
    logic [7:0]          set;
    logic [TAG_BITS-1:0] tag;
    logic [41:0]         fe_line;
  } lookup_t;

  // ----------------------------------------------------------------------
  // Reset sweep
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_busy    <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy) begin
      sweep_busy    <= (sweep_address != 8'hFF);
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Update queue
  // ----------------------------------------------------------------------

  update_t                 queue [UPDATE_SLOTS];
  update_t                 queue_shifted [UPDATE_SLOTS];
  logic [UPDATE_SLOTS-1:0] queue_valid;
  logic [UPDATE_SLOTS-1:0] shifted_valid;
  logic [UPDATE_SLOTS-1:0] push_slot;
  update_t                 incoming;
  update_t                 head;
  logic                    lookup_take;
  logic                    head_write;
  logic                    update_push;
  logic                    update_drop;

  assign incoming    = {update_bank, update_set, update_way, update_entry};
  assign head        = queue[0];
  assign lookup_take = lookup_valid && !sweep_busy;

  // A lookup always wins its bank
  assign head_write  = queue_valid[0] && !sweep_busy && !(lookup_take && (lookup_bank == head.bank));

  // Room is judged on the occupancy at the start of the cycle
  assign update_push = update_valid && !sweep_busy && !queue_valid[UPDATE_SLOTS-1];
  assign update_drop = update_valid && !sweep_busy && queue_valid[UPDATE_SLOTS-1];

  always_comb begin
    for (int i = 0; i < UPDATE_SLOTS - 1; i++) begin
      queue_shifted[i] = queue[i + 1];
    end
    queue_shifted[UPDATE_SLOTS-1] = queue[UPDATE_SLOTS-1];
  end

  assign shifted_valid = head_write ? {1'b0, queue_valid[UPDATE_SLOTS-1:1]} : queue_valid;
  assign push_slot     = {UPDATE_SLOTS{update_push}} & ~shifted_valid & {shifted_valid[UPDATE_SLOTS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < UPDATE_SLOTS; i++) begin
      if (push_slot[i]) begin
        queue[i] <= incoming;
      end else if (head_write) begin
        queue[i] <= queue_shifted[i];
      end
    end
  end

  // Entry written last cycle, not yet seen by the lookup in compare
  update_t written;
  logic    written_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= head_write;
    end
  end

  always_ff @(posedge clk) begin
    if (head_write) begin
      written <= head;
    end
  end

  // ----------------------------------------------------------------------
  // Macros and address mux
  // ----------------------------------------------------------------------

  logic [BANKS-1:0][WAYS-1:0][127:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    localparam logic [1:0] BANK = 2'(b);

    logic       lookup_here;
    logic [7:0] address;

    assign lookup_here = lookup_take && (lookup_bank == BANK);

    always_comb begin
      if (sweep_busy) begin
        address = sweep_address;
      end else if (lookup_here) begin
        address = lookup_set;
      end else begin
        address = head.set;
      end
    end

    for (genvar w = 0; w < WAYS; w++) begin : gen_way
      localparam logic [1:0] WAY = 2'(w);

      logic         write_here;
      logic         enable;
      logic         write;
      logic [127:0] write_data;

      assign write_here = head_write && (head.bank == BANK) && (head.way == WAY);
      assign enable     = sweep_busy || lookup_here || write_here;
      assign write      = sweep_busy || write_here;
      assign write_data = sweep_busy ? '0 : head.entry;

      cgp_sram_256x64 u_low (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[63:0]),
        .read_data  (bank_data[b][w][63:0])
      );

      cgp_sram_256x64 u_high (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[127:64]),
        .read_data  (bank_data[b][w][127:64])
      );
    end
  end

  // ----------------------------------------------------------------------
  // Key pipeline
  // ----------------------------------------------------------------------

  lookup_t lookup_key;
  lookup_t stage2;
  lookup_t stage3;
  logic    stage2_valid;
  logic    stage3_valid;

  assign lookup_key = {lookup_thread, lookup_ctxnum, lookup_bank, lookup_set, lookup_tag, lookup_fe[47:6]};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= lookup_take;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      stage2 <= lookup_key;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3 <= stage2;
    end
  end

  // ----------------------------------------------------------------------
  // Bank mux and read data register
  // ----------------------------------------------------------------------

  logic [WAYS-1:0][127:0] way_data;
  entry_t [WAYS-1:0]      read_data;

  always_comb begin
    way_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (stage2.bank == 2'(b)) begin
        way_data = bank_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      read_data <= way_data;
    end
  end

  // ----------------------------------------------------------------------
  // Queue compare
  // ----------------------------------------------------------------------

  // Higher index is newer
  update_t [SOURCES-1:0] source;
  logic [SOURCES-1:0]    source_valid;
  logic [SOURCES-1:0]    source_match;
  logic [SOURCES-1:0]    source_pick;
  logic [SOURCES-1:0]    source_strong;
  logic                  source_hit;

  always_comb begin
    source[0] = written;
    for (int i = 0; i < UPDATE_SLOTS; i++) begin
      source[i + 1] = queue[i];
    end
    source[SOURCES-1] = incoming;
  end

  assign source_valid = {update_push, queue_valid, written_valid};

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      source_match[k]  = source_valid[k] && (source[k].bank == stage3.bank) && (source[k].set == stage3.set)
                         && (source[k].entry.tag == stage3.tag);
      source_strong[k] = (source[k].entry.conf >= cfg_threshold);
    end
  end

  always_comb begin
    source_pick = '0;
    for (int k = 0; k < SOURCES; k++) begin
      source_pick[k] = source_match[k] && !(|(source_match >> (k + 1)));
    end
  end

  assign source_hit = |source_match;

  // ----------------------------------------------------------------------
  // Tag compare
  // ----------------------------------------------------------------------

  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_pick;
  logic [WAYS-1:0] way_strong;
  logic            way_hit;
  logic [1:0]      way_first;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_match[w]  = (read_data[w].conf != 2'd0) && (read_data[w].tag == stage3.tag);
      way_strong[w] = (read_data[w].conf >= cfg_threshold);
    end
  end

  always_comb begin
    way_pick  = '0;
    way_first = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        way_first = 2'(w);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      way_pick[w] = way_match[w] && !source_hit && ((way_match & ((WAYS'(1) << w) - WAYS'(1))) == '0);
    end
  end

  assign way_hit = |way_match;

  // ----------------------------------------------------------------------
  // Allocation compare
  // ----------------------------------------------------------------------

  logic [THREADS-1:0] alloc_match;
  logic               alloc_hit;
  logic [1:0]         alloc_first;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      alloc_match[t] = alloc_valid[t] && (stage3.thread != 3'(t)) && (alloc_bank[t] == stage3.bank)
                       && (alloc_set[t] == stage3.set) && (alloc_tag[t] == stage3.tag);
    end
  end

  always_comb begin
    alloc_first = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (alloc_match[t]) begin
        alloc_first = alloc_way[t];
      end
    end
  end

  assign alloc_hit = |alloc_match;

  // ----------------------------------------------------------------------
  // Victim
  // ----------------------------------------------------------------------

  // First empty way, else the first way of the lowest confidence
  logic [1:0] victim;
  logic       victim_found;

  always_comb begin
    victim       = '0;
    victim_found = 1'b0;
    for (int level = 0; level < 4; level++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (!victim_found && (read_data[w].conf == 2'(level))) begin
          victim       = 2'(w);
          victim_found = 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Way select
  // ----------------------------------------------------------------------

  payload_t [SOURCES-1:0] source_payload;
  payload_t [WAYS-1:0]    way_payload;
  payload_t               selected;
  logic                   selected_strong;
  logic [1:0]             source_way;
  logic [1:0]             next_way;
  logic                   next_hit;

  for (genvar k = 0; k < SOURCES; k++) begin : gen_source_payload
    assign source_payload[k] = source[k].entry[$bits(payload_t)-1:0];
  end

  for (genvar w = 0; w < WAYS; w++) begin : gen_way_payload
    assign way_payload[w] = read_data[w][$bits(payload_t)-1:0];
  end

  always_comb begin
    selected        = '0;
    selected_strong = 1'b0;
    source_way      = '0;
    for (int k = 0; k < SOURCES; k++) begin
      selected        = selected | ({$bits(payload_t){source_pick[k]}} & source_payload[k]);
      selected_strong = selected_strong | (source_pick[k] && source_strong[k]);
      source_way      = source_way | ({2{source_pick[k]}} & source[k].way);
    end
    for (int w = 0; w < WAYS; w++) begin
      selected        = selected | ({$bits(payload_t){way_pick[w]}} & way_payload[w]);
      selected_strong = selected_strong | (way_pick[w] && way_strong[w]);
    end
  end

  assign next_hit = source_hit || way_hit;

  always_comb begin
    if (source_hit) begin
      next_way = source_way;
    end else if (way_hit) begin
      next_way = way_first;
    end else if (alloc_hit) begin
      next_way = alloc_first;
    end else begin
      next_way = victim;
    end
  end

  // ----------------------------------------------------------------------
  // Hit register
  // ----------------------------------------------------------------------

  logic        result_qualify;
  logic [41:0] result_fe_line;
  payload_t    result_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid   <= 1'b0;
      result_hit     <= 1'b0;
      result_qualify <= 1'b0;
    end else begin
      result_valid <= stage3_valid;
      if (stage3_valid) begin
        result_hit     <= next_hit;
        result_qualify <= selected_strong && cfg_prefetch_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      result_thread  <= stage3.thread;
      result_ctxnum  <= stage3.ctxnum;
      result_bank    <= stage3.bank;
      result_set     <= stage3.set;
      result_tag     <= stage3.tag;
      result_fe_line <= stage3.fe_line;
      result_way     <= next_way;
      result_entry   <= selected;
    end
  end

  assign result_conf   = result_entry.conf;
  assign burst_valid   = result_valid && result_qualify;
  assign burst_thread  = result_thread;
  assign burst_fe_line = result_fe_line;
  assign burst_dvalid  = result_entry.dvalid;
  assign burst_deltas  = result_entry.delta;

  // ----------------------------------------------------------------------
  // Counter pulses
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      count_update_written <= 1'b0;
      count_update_dropped <= 1'b0;
    end else begin
      count_update_written <= head_write;
      count_update_dropped <= update_drop;
    end
  end

  assign count_lookup = stage2_valid;
  assign count_hit    = result_valid && result_hit;

endmodule
