// ----------------------------------------------------------------------
// cgp_burst.sv
// Hit queue and line expansion into filter probes
// ----------------------------------------------------------------------

module cgp_burst
  import cgp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Qualifying hit
  input  logic                     burst_valid,
  input  logic [2:0]               burst_thread,
  input  logic [41:0]              burst_fe_line,
  input  logic [DELTAS-1:0]        burst_dvalid,
  input  logic [DELTAS-1:0][15:0]  burst_deltas,

  // Probes, one per filter macro
  output logic [3:0]               probe_valid,
  output logic [3:0][41:0]         probe_line,
  output logic [3:0][2:0]          probe_thread,
  output logic [3:0][2:0]          probe_order,

  output logic                     count_hit_dropped,
  output logic [2:0]               count_candidates
);

  typedef struct packed {
    logic [2:0]              thread;
    logic [41:0]             fe_line;
    logic [DELTAS-1:0]       remaining;
    logic [DELTAS-1:0][15:0] deltas;
  } hit_t;

  // ----------------------------------------------------------------------
  // Current entry
  // ----------------------------------------------------------------------

  hit_t                 queue [HIT_SLOTS];
  hit_t                 queue_next [HIT_SLOTS];
  logic [HIT_SLOTS-1:0] queue_valid;
  hit_t                 incoming;
  hit_t                 current;
  logic [DELTAS-1:0]    remaining;

  assign incoming  = {burst_thread, burst_fe_line, burst_dvalid, burst_deltas};

  // The queue is bypassed when empty
  assign current   = queue_valid[0] ? queue[0] : incoming;
  assign remaining = (queue_valid[0] || burst_valid) ? current.remaining : '0;

  // ----------------------------------------------------------------------
  // Line adders
  // ----------------------------------------------------------------------

  // Only the low 16 bits are added per delta. The upper 26 bits pick the
  // entry's own value, its increment or its decrement, which are shared by
  // all six lines.
  logic [25:0]             upper_same;
  logic [25:0]             upper_up;
  logic [25:0]             upper_down;
  logic [DELTAS-1:0][41:0] line;
  logic [DELTAS-1:0][1:0]  macro;

  assign upper_same = current.fe_line[41:16];
  assign upper_up   = upper_same + 26'd1;
  assign upper_down = upper_same - 26'd1;

  for (genvar i = 0; i < DELTAS; i++) begin : gen_line
    logic [16:0] low_sum;
    logic        negative;
    logic [25:0] upper;

    assign low_sum  = {1'b0, current.fe_line[15:0]} + {1'b0, current.deltas[i]};
    assign negative = current.deltas[i][15];

    always_comb begin
      if (low_sum[16] == negative) begin
        upper = upper_same;
      end else if (low_sum[16]) begin
        upper = upper_up;
      end else begin
        upper = upper_down;
      end
    end

    assign line[i]  = {upper, low_sum[15:0]};
    assign macro[i] = low_sum[1:0];
  end

  // ----------------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------------

  // The issued lines are the longest run of remaining lines, in delta
  // order, whose filter macros are all different
  logic [DELTAS-1:0]      clash;
  logic [DELTAS-1:0]      clash_before;
  logic [DELTAS-1:0]      issue;
  logic [DELTAS-1:0][2:0] position;

  always_comb begin
    for (int k = 0; k < DELTAS; k++) begin
      clash[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        clash[k] = clash[k] | (remaining[j] && remaining[k] && (macro[j] == macro[k]));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DELTAS; i++) begin
      clash_before[i] = |(clash & ((DELTAS'(2) << i) - DELTAS'(1)));
      issue[i]        = remaining[i] && !clash_before[i];
    end
  end

  always_comb begin
    for (int i = 0; i < DELTAS; i++) begin
      position[i] = '0;
      for (int j = 0; j < i; j++) begin
        position[i] = position[i] + 3'(remaining[j]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Macro select
  // ----------------------------------------------------------------------

  logic [3:0][DELTAS-1:0] select;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      probe_line[m]   = '0;
      probe_order[m]  = '0;
      probe_thread[m] = current.thread;
      for (int i = 0; i < DELTAS; i++) begin
        select[m][i]   = issue[i] && (macro[i] == 2'(m));
        probe_line[m]  = probe_line[m] | ({42{select[m][i]}} & line[i]);
        probe_order[m] = probe_order[m] | ({3{select[m][i]}} & position[i]);
      end
      probe_valid[m] = |select[m];
    end
  end

  // ----------------------------------------------------------------------
  // Hit queue
  // ----------------------------------------------------------------------

  logic [DELTAS-1:0]    remaining_next;
  logic                 done;
  logic                 head_done;
  logic                 bypass_store;
  logic                 tail_push;
  logic                 hit_drop;
  logic [HIT_SLOTS-1:0] shifted_valid;
  logic [HIT_SLOTS-1:0] push_slot;
  hit_t                 push_entry;

  assign remaining_next = remaining & ~issue;
  assign done           = (remaining_next == '0);
  assign head_done      = queue_valid[0] && done;

  // A bypassed hit with lines left becomes the head
  assign bypass_store   = !queue_valid[0] && burst_valid && !done;

  // Room is judged on the occupancy at the start of the cycle
  assign tail_push      = queue_valid[0] && burst_valid && !queue_valid[HIT_SLOTS-1];
  assign hit_drop       = burst_valid && queue_valid[HIT_SLOTS-1];

  assign shifted_valid  = head_done ? {1'b0, queue_valid[HIT_SLOTS-1:1]} : queue_valid;
  assign push_slot      = {HIT_SLOTS{tail_push || bypass_store}} & ~shifted_valid
                          & {shifted_valid[HIT_SLOTS-2:0], 1'b1};

  always_comb begin
    push_entry           = incoming;
    push_entry.remaining = queue_valid[0] ? burst_dvalid : remaining_next;
  end

  always_comb begin
    for (int i = 0; i < HIT_SLOTS; i++) begin
      queue_next[i] = queue[i];
    end
    queue_next[0].remaining = remaining_next;
    if (head_done) begin
      for (int i = 0; i < HIT_SLOTS - 1; i++) begin
        queue_next[i] = queue[i + 1];
      end
    end
    for (int i = 0; i < HIT_SLOTS; i++) begin
      if (push_slot[i]) begin
        queue_next[i] = push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HIT_SLOTS; i++) begin
      queue[i] <= queue_next[i];
    end
  end

  // ----------------------------------------------------------------------
  // Counter pulses
  // ----------------------------------------------------------------------

  logic [2:0] issued;

  always_comb begin
    issued = '0;
    for (int i = 0; i < DELTAS; i++) begin
      issued = issued + 3'(issue[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_hit_dropped <= 1'b0;
      count_candidates  <= '0;
    end else begin
      count_hit_dropped <= hit_drop;
      count_candidates  <= issued;
    end
  end

endmodule
