// ----------------------------------------------------------------------
// cgp_pkg.sv
// Shared sizes, types, key hash and register map
// ----------------------------------------------------------------------

// Some constants serve only the testbench and the register map.
// verilator lint_off UNUSEDPARAM
package cgp_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int THREADS      = 8;
  localparam int STACK_DEPTH  = 16;
  localparam int CHECKPOINTS  = 4;
  localparam int BANKS        = 4;
  localparam int WAYS         = 4;
  localparam int SETS         = 256;
  localparam int DELTAS       = 6;
  localparam int TAG_BITS     = 24;
  localparam int FILTER_TAG   = 32;
  localparam int UPDATE_SLOTS = 4;
  localparam int HIT_SLOTS    = 4;
  localparam int PREFETCH_SLOTS = 16;
  localparam int TRACKER_SLOTS  = 16;
  localparam int SWEEP_CYCLES   = 256;

  localparam int STACK_POINTER_BITS = $clog2(STACK_DEPTH);
  localparam int STACK_COUNT_BITS   = $clog2(STACK_DEPTH + 1);

  // ----------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------

  typedef logic [47:0] address_t;
  typedef logic [41:0] line_t;
  typedef logic [15:0] delta_t;
  typedef logic [2:0]  thread_t;

  // Event kinds
  localparam logic [1:0] KIND_CALL     = 2'd0;
  localparam logic [1:0] KIND_RETURN   = 2'd1;
  localparam logic [1:0] KIND_FLUSH    = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Event register contents
  typedef struct packed {
    logic [1:0]                   kind;
    thread_t                      thread;
    logic [THREADS-1:0]           select;
    address_t                     pc;
    address_t                     target;
    logic                         ckpt_save;
    logic [1:0]                   ckpt_id;
  } event_t;

  // Table entry, low 64 bits in the low macro
  typedef struct packed {
    logic [TAG_BITS-1:0]          tag;
    logic [1:0]                   conf;
    logic [DELTAS-1:0]            dvalid;
    logic [DELTAS-1:0][15:0]      delta;
  } entry_t;

  // Call-site stack entry
  typedef struct packed {
    address_t                     site;
    address_t                     caller;
  } stack_entry_t;

  // Filter entry
  typedef struct packed {
    logic                         valid;
    logic                         spare;
    logic [FILTER_TAG-1:0]        tag;
  } filter_entry_t;

  // ----------------------------------------------------------------------
  // Context key hash
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]          bank;
    logic [7:0]          set;
    logic [TAG_BITS-1:0] tag;
  } key_t;

  function automatic key_t cgp_key(input address_t entry, input address_t site,
                                   input logic is_return);
    address_t mixed;
    key_t     key;
    mixed    = (entry >> 4) ^ {site[34:0], site[47:35]};
    mixed    = mixed ^ (is_return ? 48'hA5A5_A5A5_A5A5 : 48'h0);
    key.bank = mixed[1:0];
    key.set  = mixed[9:2];
    key.tag  = mixed[33:10] ^ {10'b0, mixed[47:34]};
    return key;
  endfunction

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [31:0] BLOCK_ID = 32'h4347_5001;

  localparam logic [11:0] REG_ID                    = 12'h000;
  localparam logic [11:0] REG_CTRL                  = 12'h004;
  localparam logic [11:0] REG_STATUS                = 12'h008;
  localparam logic [11:0] REG_EVENTS                = 12'h010;
  localparam logic [11:0] REG_LOOKUPS               = 12'h014;
  localparam logic [11:0] REG_HITS                  = 12'h018;
  localparam logic [11:0] REG_UPDATES_WRITTEN       = 12'h01C;
  localparam logic [11:0] REG_UPDATES_DROPPED_FULL  = 12'h020;
  localparam logic [11:0] REG_UPDATES_DROPPED_STALE = 12'h024;
  localparam logic [11:0] REG_HITS_DROPPED          = 12'h028;
  localparam logic [11:0] REG_PREFETCH_CANDIDATES   = 12'h02C;
  localparam logic [11:0] REG_PREFETCH_FILTERED     = 12'h030;
  localparam logic [11:0] REG_PREFETCH_DROPPED      = 12'h034;
  localparam logic [11:0] REG_DEMAND_REQUESTS       = 12'h038;
  localparam logic [11:0] REG_PREFETCH_REQUESTS     = 12'h03C;
  localparam logic [11:0] REG_BAD_COMPLETIONS       = 12'h040;
  localparam logic [11:0] REG_STACK_OVERFLOWS       = 12'h044;
  localparam logic [11:0] REG_STACK_UNDERFLOWS      = 12'h048;

  localparam int COUNTERS = 15;

  // Counter positions, in register order from REG_EVENTS
  localparam int COUNT_EVENTS                = 0;
  localparam int COUNT_LOOKUPS               = 1;
  localparam int COUNT_HITS                  = 2;
  localparam int COUNT_UPDATES_WRITTEN       = 3;
  localparam int COUNT_UPDATES_DROPPED_FULL  = 4;
  localparam int COUNT_UPDATES_DROPPED_STALE = 5;
  localparam int COUNT_HITS_DROPPED          = 6;
  localparam int COUNT_PREFETCH_CANDIDATES   = 7;
  localparam int COUNT_PREFETCH_FILTERED     = 8;
  localparam int COUNT_PREFETCH_DROPPED      = 9;
  localparam int COUNT_DEMAND_REQUESTS       = 10;
  localparam int COUNT_PREFETCH_REQUESTS     = 11;
  localparam int COUNT_BAD_COMPLETIONS       = 12;
  localparam int COUNT_STACK_OVERFLOWS       = 13;
  localparam int COUNT_STACK_UNDERFLOWS      = 14;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0013;

endpackage
// verilator lint_on UNUSEDPARAM
