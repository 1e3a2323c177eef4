// ----------------------------------------------------------------------
// cgp_stack.sv
// Per-thread call-site stack with checkpoints
// ----------------------------------------------------------------------

module cgp_stack
  import cgp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         event_valid,
  input  logic [1:0]   event_kind,
  input  address_t     event_pc,
  input  address_t     event_target,
  input  logic         event_ckpt_save,
  input  logic [1:0]   event_ckpt_id,

  output stack_entry_t top,
  output logic         empty,
  output logic         full
);

  localparam int PB = STACK_POINTER_BITS;
  localparam int CB = STACK_COUNT_BITS;
  localparam logic [PB-1:0] LAST = PB'(STACK_DEPTH - 1);

  typedef struct packed {
    logic [PB-1:0] pointer;
    logic [CB-1:0] count;
    stack_entry_t  top;
    address_t      fe;
    logic          fe_known;
  } checkpoint_t;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  // The pointer is the slot of the next push and the top sits one below.
  logic [PB-1:0] pointer;
  logic [CB-1:0] count;
  logic          fe_known;
  address_t      fe;
  stack_entry_t  top_copy;

  stack_entry_t  entry [STACK_DEPTH];
  checkpoint_t   checkpoint [CHECKPOINTS];
  logic [CHECKPOINTS-1:0] checkpoint_valid;

  // ----------------------------------------------------------------------
  // Event decode
  // ----------------------------------------------------------------------

  logic is_call;
  logic is_return;
  logic is_flush;
  logic is_empty;
  logic is_full;

  assign is_call   = event_valid && (event_kind == KIND_CALL);
  assign is_return = event_valid && (event_kind == KIND_RETURN);
  assign is_flush  = event_valid && (event_kind == KIND_FLUSH);
  assign is_empty  = (count == '0);
  assign is_full   = (count == CB'(STACK_DEPTH));

  // Pointer neighbours
  logic [PB-1:0] pointer_up;
  logic [PB-1:0] pointer_down;
  logic [PB-1:0] pointer_below;

  always_comb begin
    pointer_up    = (pointer == LAST) ? '0 : pointer + 1'b1;
    pointer_down  = (pointer == '0) ? LAST : pointer - 1'b1;
    pointer_below = (pointer_down == '0) ? LAST : pointer_down - 1'b1;
  end

  // ----------------------------------------------------------------------
  // Checkpoint restore
  // ----------------------------------------------------------------------

  checkpoint_t   restore;
  logic          restore_known;
  logic [PB-1:0] restore_top_slot;

  always_comb begin
    restore          = checkpoint[event_ckpt_id];
    restore_known    = checkpoint_valid[event_ckpt_id] && restore.fe_known;
    restore_top_slot = (restore.pointer == '0) ? LAST : restore.pointer - 1'b1;
  end

  // ----------------------------------------------------------------------
  // Next state
  // ----------------------------------------------------------------------

  checkpoint_t  after;
  stack_entry_t pushed;

  always_comb begin
    pushed.site   = event_pc;
    pushed.caller = fe_known ? fe : '0;

    after.pointer  = pointer;
    after.count    = count;
    after.top      = top_copy;
    after.fe       = fe;
    after.fe_known = fe_known;

    if (is_call) begin
      after.pointer  = pointer_up;
      after.count    = is_full ? count : count + 1'b1;
      after.top      = pushed;
      after.fe       = event_target;
      after.fe_known = 1'b1;
    end else if (is_return && !is_empty) begin
      after.pointer  = pointer_down;
      after.count    = count - 1'b1;
      after.top      = entry[pointer_below];
      after.fe       = top_copy.caller;
      after.fe_known = 1'b1;
    end else if (is_return) begin
      after.fe_known = 1'b0;
    end else if (is_flush && restore_known) begin
      after          = restore;
    end else if (is_flush) begin
      after.count    = '0;
      after.fe_known = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer  <= '0;
      count    <= '0;
      fe_known <= 1'b0;
    end else begin
      pointer  <= after.pointer;
      count    <= after.count;
      fe_known <= after.fe_known;
    end
  end

  // Top copy and current entry
  logic state_enable;
  logic state_clock;

  assign state_enable = is_call || is_return || is_flush;

  cgp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .scan_enable (scan_enable),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock) begin
    top_copy <= after.top;
    fe       <= after.fe;
  end

  // ----------------------------------------------------------------------
  // Stack entries
  // ----------------------------------------------------------------------

  // One write port, shared by the push and the restored top
  logic          restore_write;
  stack_entry_t  write_data;
  logic [PB-1:0] write_slot;

  assign restore_write = is_flush && restore_known && (restore.count != '0);
  assign write_data    = is_flush ? restore.top : pushed;
  assign write_slot    = is_flush ? restore_top_slot : pointer;

  for (genvar i = 0; i < STACK_DEPTH; i++) begin : gen_entry
    logic         write_enable;
    logic         entry_clock;
    stack_entry_t value;

    assign write_enable = (is_call || restore_write) && (write_slot == PB'(i));

    cgp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // ----------------------------------------------------------------------
  // Checkpoints
  // ----------------------------------------------------------------------

  logic                   save;
  logic [CHECKPOINTS-1:0] save_slot;

  assign save      = (is_call || is_return) && event_ckpt_save;
  assign save_slot = save ? CHECKPOINTS'(1) << event_ckpt_id : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checkpoint_valid <= '0;
    end else begin
      checkpoint_valid <= checkpoint_valid | save_slot;
    end
  end

  for (genvar s = 0; s < CHECKPOINTS; s++) begin : gen_checkpoint
    logic        slot_clock;
    checkpoint_t value;

    cgp_clock_gate u_gate (
      .clk         (clk),
      .enable      (save_slot[s]),
      .scan_enable (scan_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= after;
    end

    assign checkpoint[s] = value;
  end

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  assign top   = top_copy;
  assign empty = is_empty;
  assign full  = is_full;

endmodule
