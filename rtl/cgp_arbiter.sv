// ----------------------------------------------------------------------
// cgp_arbiter.sv
// Demand and prefetch arbiter with L2 tracker
// ----------------------------------------------------------------------

module cgp_arbiter
  import cgp_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_early,

  // Demand misses
  input  logic              demand_valid,
  input  logic [2:0]        demand_thread,
  input  logic [41:0]       demand_line,
  output logic              demand_ready,

  // Filter survivors in line order
  input  logic [3:0]        cand_valid,
  input  logic [3:0][41:0]  cand_line,
  input  logic [3:0][2:0]   cand_thread,

  // L2 port
  input  logic              l2_ready,
  input  logic              l2_done_valid,
  input  logic [3:0]        l2_done_tag,
  output logic              l2_valid,
  output logic [47:6]       l2_addr,
  output logic [2:0]        l2_thread,
  output logic              l2_prefetch,
  output logic [3:0]        l2_tag,

  // Filter insert
  output logic              insert_valid,
  output logic [41:0]       insert_line,

  output logic              count_demand,
  output logic              count_prefetch,
  output logic [2:0]        count_prefetch_dropped,
  output logic              count_bad_completion
);

  typedef struct packed {
    logic [2:0]  thread;
    logic [41:0] line;
  } request_t;

  typedef struct packed {
    logic [41:0] line;
    logic [2:0]  thread;
    logic        prefetch;
    logic [3:0]  tag;
  } output_t;

  // ----------------------------------------------------------------------
  // Tracker
  // ----------------------------------------------------------------------

  logic [TRACKER_SLOTS-1:0] busy;
  logic [TRACKER_SLOTS-1:0] done_slot;
  logic [TRACKER_SLOTS-1:0] freed;
  logic [TRACKER_SLOTS-1:0] free;
  logic [TRACKER_SLOTS-1:0] taken;
  logic [3:0]               free_tag;
  logic                     tag_available;
  logic                     bad_completion;

  assign done_slot      = l2_done_valid ? (TRACKER_SLOTS'(1) << l2_done_tag) : '0;
  assign freed          = done_slot & busy;
  assign bad_completion = l2_done_valid && !busy[l2_done_tag];

  // A slot completed at this edge is given out from the next edge on. The
  // completion input arrives late in the cycle and must not steer the load.
  assign free           = ~busy;
  assign tag_available  = |free;

  always_comb begin
    free_tag = '0;
    for (int s = TRACKER_SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        free_tag = 4'(s);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Prefetch queue
  // ----------------------------------------------------------------------

  request_t                 queue [PREFETCH_SLOTS];
  logic [3:0]               read_pointer;
  logic [3:0]               write_pointer;
  logic [4:0]               queue_count;
  logic                     queue_empty;
  request_t                 queue_head;

  assign queue_empty = (queue_count == '0);
  assign queue_head  = queue[read_pointer];

  // ----------------------------------------------------------------------
  // Load choice
  // ----------------------------------------------------------------------

  // The load never looks at l2_ready, only at the buffer's own count
  logic [1:0] buffer_valid;
  logic       can_load;
  logic       take_demand;
  logic       take_queue;
  logic       take_candidate;
  logic       load;
  request_t   chosen;

  assign can_load       = !buffer_valid[1] && tag_available;
  assign take_demand    = can_load && demand_valid;
  assign take_queue     = can_load && !demand_valid && !queue_empty;
  assign take_candidate = can_load && !demand_valid && queue_empty && cand_valid[0];
  assign load           = take_demand || take_queue || take_candidate;
  assign demand_ready   = can_load;

  always_comb begin
    if (demand_valid) begin
      chosen = {demand_thread, demand_line};
    end else if (!queue_empty) begin
      chosen = queue_head;
    end else begin
      chosen = {cand_thread[0], cand_line[0]};
    end
  end

  assign taken        = load ? (TRACKER_SLOTS'(1) << free_tag) : '0;
  assign insert_valid = load;
  assign insert_line  = chosen.line;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~freed) | taken;
    end
  end

  // ----------------------------------------------------------------------
  // Queue push
  // ----------------------------------------------------------------------

  // Candidates not loaded join the queue in order while it has room at the
  // start of the cycle, the rest are dropped
  logic [3:0]        push_valid;
  request_t [3:0]    push_request;
  logic [4:0]        room;
  logic [2:0]        pushed;
  logic [2:0]        offered;

  assign room = 5'(PREFETCH_SLOTS) - queue_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (take_candidate) begin
        push_request[k] = (k < 3) ? {cand_thread[(k + 1) % 4], cand_line[(k + 1) % 4]} : '0;
        push_valid[k]   = (k < 3) && cand_valid[(k + 1) % 4] && (5'(k) < room);
      end else begin
        push_request[k] = {cand_thread[k], cand_line[k]};
        push_valid[k]   = cand_valid[k] && (5'(k) < room);
      end
    end
  end

  always_comb begin
    pushed  = '0;
    offered = '0;
    for (int k = 0; k < 4; k++) begin
      pushed  = pushed + 3'(push_valid[k]);
      offered = offered + 3'(cand_valid[k]);
    end
    if (take_candidate) begin
      offered = offered - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      queue_count   <= '0;
    end else begin
      read_pointer  <= read_pointer + 4'(take_queue);
      write_pointer <= write_pointer + 4'(pushed);
      queue_count   <= queue_count + 5'(pushed) - 5'(take_queue);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push_valid[k]) begin
        queue[write_pointer + 4'(k)] <= push_request[k];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output buffer
  // ----------------------------------------------------------------------

  output_t head;
  output_t second;
  output_t loaded;
  logic    leave;
  logic    load_head;

  assign loaded    = {chosen.line, chosen.thread, !take_demand, free_tag};
  assign leave     = buffer_valid[0] && l2_ready;
  assign load_head = load && (!buffer_valid[0] || (leave && !buffer_valid[1]));

  // The output buffer empties one edge ahead of the rest, so l2_valid is
  // low in the first cycle in which the block is in reset.
  always_ff @(posedge clk) begin
    if (reset || reset_early) begin
      buffer_valid <= '0;
    end else begin
      case ({leave, load})
        2'b01:   buffer_valid <= {buffer_valid[0], 1'b1};
        2'b10:   buffer_valid <= {1'b0, buffer_valid[1]};
        default: buffer_valid <= buffer_valid;
      endcase
    end
  end

  // The head is reset so that the port never shows unknown values
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
    end else if (load_head) begin
      head <= loaded;
    end else if (leave && buffer_valid[1]) begin
      head <= second;
    end
  end

  always_ff @(posedge clk) begin
    if (load && !load_head) begin
      second <= loaded;
    end
  end

  assign l2_valid    = buffer_valid[0];
  assign l2_addr     = head.line;
  assign l2_thread   = head.thread;
  assign l2_prefetch = head.prefetch;
  assign l2_tag      = head.tag;

  // ----------------------------------------------------------------------
  // Counter pulses
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      count_demand           <= 1'b0;
      count_prefetch         <= 1'b0;
      count_prefetch_dropped <= '0;
      count_bad_completion   <= 1'b0;
    end else begin
      count_demand           <= take_demand;
      count_prefetch         <= take_queue || take_candidate;
      count_prefetch_dropped <= offered - pushed;
      count_bad_completion   <= bad_completion;
    end
  end

endmodule
