// ----------------------------------------------------------------------
// cgp_miss_in.sv
// Miss port skid buffer and collector pipeline
// ----------------------------------------------------------------------

module cgp_miss_in
  import cgp_pkg::*;
(
  input  logic    clk,
  input  logic    reset,
  input  logic    reset_early,

  input  logic    miss_valid,
  output logic    miss_ready,
  input  thread_t miss_thread,
  input  line_t   miss_addr,

  output logic    demand_valid,
  input  logic    demand_ready,
  output thread_t demand_thread,
  output line_t   demand_line,

  output logic    collect_valid,
  output thread_t collect_thread,
  output line_t   collect_line
);

  typedef struct packed {
    thread_t thread;
    line_t   line;
  } miss_t;

  miss_t incoming;
  miss_t head;
  miss_t tail;
  logic  head_valid;
  logic  tail_valid;
  logic  ready_q;
  logic  accept;
  logic  drain;
  logic  head_open;

  assign incoming  = '{thread: miss_thread, line: miss_addr};
  assign accept    = miss_valid && ready_q;
  assign drain     = head_valid && demand_ready;
  assign head_open = !head_valid || drain;

  // ----------------------------------------------------------------------
  // Skid buffer toward the arbiter
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= tail_valid || accept;
      tail_valid <= tail_valid && accept;
    end else begin
      tail_valid <= tail_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_early) begin
      ready_q <= 1'b0;
    end else if (head_open) begin
      ready_q <= !(tail_valid && accept);
    end else begin
      ready_q <= !(tail_valid || accept);
    end
  end

  always_ff @(posedge clk) begin
    if (head_open && (tail_valid || accept)) begin
      head <= tail_valid ? tail : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (tail_valid || !head_open)) begin
      tail <= incoming;
    end
  end

  assign miss_ready    = ready_q;
  assign demand_valid  = head_valid;
  assign demand_thread = head.thread;
  assign demand_line   = head.line;

  // ----------------------------------------------------------------------
  // Pipeline toward the collector
  // ----------------------------------------------------------------------

  // The port register takes every accepted miss, whether or not the
  // skid buffer holds it back, and two more stages cross the strip.
  miss_t port_miss;
  miss_t middle_miss;
  miss_t late_miss;
  logic  port_valid;
  logic  middle_valid;
  logic  late_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid   <= 1'b0;
      middle_valid <= 1'b0;
      late_valid   <= 1'b0;
    end else begin
      port_valid   <= accept;
      middle_valid <= port_valid;
      late_valid   <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_miss <= incoming;
    end
    if (port_valid) begin
      middle_miss <= port_miss;
    end
    if (middle_valid) begin
      late_miss <= middle_miss;
    end
  end

  assign collect_valid  = late_valid;
  assign collect_thread = late_miss.thread;
  assign collect_line   = late_miss.line;

endmodule
