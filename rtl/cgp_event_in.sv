// ----------------------------------------------------------------------
// cgp_event_in.sv
// Event port skid buffer and event register
// ----------------------------------------------------------------------

module cgp_event_in
  import cgp_pkg::*;
(
  input  logic     clk,
  input  logic     reset,
  input  logic     reset_early,

  input  logic     ev_valid,
  output logic     ev_ready,
  input  logic [1:0] ev_kind,
  input  thread_t  ev_thread,
  input  address_t ev_pc,
  input  address_t ev_target,
  input  logic     ev_ckpt_save,
  input  logic [1:0] ev_ckpt_id,

  output logic     event_valid,
  input  logic     event_ready,
  output event_t   event_data
);

  event_t incoming;
  event_t head;
  event_t tail;
  logic   head_valid;
  logic   tail_valid;
  logic   ready_q;
  logic   accept;
  logic   drain;
  logic   head_open;

  // Port decode
  always_comb begin
    incoming           = '0;
    incoming.kind      = ev_kind;
    incoming.thread    = ev_thread;
    incoming.select    = THREADS'(1) << ev_thread;
    incoming.pc        = ev_pc;
    incoming.target    = ev_target;
    incoming.ckpt_save = ev_ckpt_save;
    incoming.ckpt_id   = ev_ckpt_id;
  end

  assign accept    = ev_valid && ready_q;
  assign drain     = head_valid && event_ready;
  assign head_open = !head_valid || drain;

  // Occupancy and ready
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

  // Entry data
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

  assign ev_ready    = ready_q;
  assign event_valid = head_valid;
  assign event_data  = head;

endmodule
