// ----------------------------------------------------------------------
// cgp_wrap_tb.sv
// Counter wrap testbench with preloaded counters
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cgp_wrap_tb;

  // ----------------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------------

  localparam int  COUNTERS            = 15;
  localparam int  CORE_RESET_CYCLES   = 16;
  localparam int  FABRIC_RESET_CYCLES = 4;
  localparam int  RESET_SYNC_EDGES    = 3;
  localparam int  PRELOAD_CYCLE       = 4;
  localparam int  AHB_TIMEOUT         = 400;
  localparam real WATCHDOG_NS         = 100000.0;

  localparam logic [11:0] REG_EVENTS  = 12'h010;

  localparam string COUNTER_NAME [COUNTERS] = '{
    "EVENTS", "LOOKUPS", "HITS", "UPDATES_WRITTEN", "UPDATES_DROPPED_FULL",
    "UPDATES_DROPPED_STALE", "HITS_DROPPED", "PREFETCH_CANDIDATES", "PREFETCH_FILTERED",
    "PREFETCH_DROPPED", "DEMAND_REQUESTS", "PREFETCH_REQUESTS", "BAD_COMPLETIONS",
    "STACK_OVERFLOWS", "STACK_UNDERFLOWS"
  };

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;

  logic        ev_valid = 1'b0;
  logic        ev_ready;
  logic [1:0]  ev_kind = '0;
  logic [2:0]  ev_thread = '0;
  logic [47:0] ev_pc = '0;
  logic [47:0] ev_target = '0;
  logic        ev_ckpt_save = 1'b0;
  logic [1:0]  ev_ckpt_id = '0;

  logic        miss_valid = 1'b0;
  logic        miss_ready;
  logic [2:0]  miss_thread = '0;
  logic [47:6] miss_addr = '0;

  logic        l2_valid;
  logic        l2_ready = 1'b1;
  logic [47:6] l2_addr;
  logic [2:0]  l2_thread;
  logic        l2_prefetch;
  logic [3:0]  l2_tag;
  logic        l2_done_valid = 1'b0;
  logic [3:0]  l2_done_tag = '0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  cgp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_kind       (ev_kind),
    .ev_thread     (ev_thread),
    .ev_pc         (ev_pc),
    .ev_target     (ev_target),
    .ev_ckpt_save  (ev_ckpt_save),
    .ev_ckpt_id    (ev_ckpt_id),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_thread   (miss_thread),
    .miss_addr     (miss_addr),
    .l2_valid      (l2_valid),
    .l2_ready      (l2_ready),
    .l2_addr       (l2_addr),
    .l2_thread     (l2_thread),
    .l2_prefetch   (l2_prefetch),
    .l2_tag        (l2_tag),
    .l2_done_valid (l2_done_valid),
    .l2_done_tag   (l2_done_tag),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks and watchdog
  // ----------------------------------------------------------------------

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.869565;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #1.0 hclk = ~hclk;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  int    errors = 0;
  string first_error = "";
  string case_name = "";

  function automatic void fail(string text);
    if (errors == 0)
      first_error = text;
    errors++;
    if (errors <= 40)
      $display("CHECK time %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("WRAP PASS %s", case_name);
      $finish;
    end else begin
      $display("WRAP FAIL %s: %s (%0d errors)", case_name, first_error, errors);
      $fatal(1, "counter wrap test failed");
    end
  endtask

  // ----------------------------------------------------------------------
  // Stimulus and expected values
  // ----------------------------------------------------------------------

  int          case_cycles;
  int          case_delay;
  logic [31:0] case_ctrl;

  int          ev_cycle[$];
  logic [1:0]  ev_kind_list[$];
  logic [2:0]  ev_thread_list[$];
  logic [47:0] ev_pc_list[$];
  logic [47:0] ev_target_list[$];
  logic        ev_save_list[$];
  logic [1:0]  ev_slot_list[$];
  int          miss_cycle[$];
  logic [2:0]  miss_thread_list[$];
  logic [41:0] miss_line_list[$];
  int          ready_cycle[$];
  logic        ready_level[$];

  logic [31:0] preset [COUNTERS];
  logic [31:0] expected [COUNTERS];
  bit          preset_given [COUNTERS];
  bit          expected_given [COUNTERS];

  function automatic int counter_index(logic [47:0] offset);
    return (int'(offset) - int'(REG_EVENTS)) / 4;
  endfunction

  task automatic load_stimulus(string path);
    int          fd;
    int          code;
    string       token;
    string       header;
    int          a, b, c, d, e, f;
    logic [47:0] x, y;
    logic [31:0] w;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open stimulus ", path});
      finish_run();
    end
    code = $fgets(header, fd);
    case_cycles = 0;
    forever begin
      code = $fscanf(fd, "%s", token);
      if (code != 1 || token == "X")
        break;
      if (token == "C") begin
        code = $fscanf(fd, "%d %d %h %d %d", case_cycles, case_delay, w, a, b);
        case_ctrl = w;
      end else if (token == "E") begin
        code = $fscanf(fd, "%d %d %d %h %h %d %d %d", a, b, c, x, y, d, e, f);
        ev_cycle.push_back(a);
        ev_kind_list.push_back(b[1:0]);
        ev_thread_list.push_back(c[2:0]);
        ev_pc_list.push_back(x);
        ev_target_list.push_back(y);
        ev_save_list.push_back(d[0]);
        ev_slot_list.push_back(e[1:0]);
      end else if (token == "M") begin
        code = $fscanf(fd, "%d %d %h", a, b, x);
        miss_cycle.push_back(a);
        miss_thread_list.push_back(b[2:0]);
        miss_line_list.push_back(x[41:0]);
      end else if (token == "R") begin
        code = $fscanf(fd, "%d %d", a, b);
        ready_cycle.push_back(a);
        ready_level.push_back(b[0]);
      end else begin
        fail({"unknown record ", token, " in ", path});
        break;
      end
    end
    $fclose(fd);
    if (token != "X")
      fail({"stimulus not closed by X: ", path});
    if (case_cycles == 0)
      fail({"no C record in ", path});
  endtask

  // P OFFSET VALUE is a preset, K OFFSET VALUE the model's final value
  task automatic load_expected(string path);
    int          fd;
    int          code;
    string       token;
    string       header;
    logic [47:0] x;
    logic [31:0] w;
    int          index;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open expected values ", path});
      finish_run();
    end
    code = $fgets(header, fd);
    forever begin
      code = $fscanf(fd, "%s", token);
      if (code != 1 || token == "X")
        break;
      code = $fscanf(fd, "%h %h", x, w);
      index = counter_index(x);
      if (code != 2 || index < 0 || index >= COUNTERS) begin
        fail($sformatf("bad record %s %h in %s", token, x, path));
        break;
      end
      if (token == "P") begin
        preset[index] = w;
        preset_given[index] = 1;
      end else if (token == "K") begin
        expected[index] = w;
        expected_given[index] = 1;
      end else begin
        fail({"unknown record ", token, " in ", path});
        break;
      end
    end
    $fclose(fd);
    for (int c = 0; c < COUNTERS; c++)
      if (!preset_given[c] || !expected_given[c])
        fail($sformatf("%s has no preset or no expected value", COUNTER_NAME[c]));
  endtask

  // ----------------------------------------------------------------------
  // Replay and L2 model
  // ----------------------------------------------------------------------

  int  edge_number = 0;
  bit  armed = 0;
  bit  relative_valid = 0;
  int  relative_base = 0;
  int  relative = 0;
  int  event_index = 0;
  int  miss_index = 0;
  int  ready_index = 0;
  int  handshakes = 0;
  bit  ready_now = 1'b1;
  int  done_at[int];

  // Wrap monitor on the counter flip-flops
  bit          monitor_on = 0;
  logic [31:0] last_value [COUNTERS];
  int          wraps [COUNTERS];

  function automatic void watch_counters();
    logic [31:0] value;
    for (int c = 0; c < COUNTERS; c++) begin
      value = dut.u_regs.counter[c];
      if (value < last_value[c]) begin
        wraps[c]++;
        $display("wrap %s %08h -> %08h at cycle %0d", COUNTER_NAME[c], last_value[c], value, relative);
      end
      last_value[c] = value;
    end
  endfunction

  // Edge 0 of the model is the first edge that samples ev_ready high
  // after the core reset.
  always @(posedge clk) begin
    edge_number++;
    if (armed && !relative_valid && rst_n && ev_ready === 1'b1) begin
      relative_valid = 1;
      relative_base = edge_number;
    end
    relative = edge_number - relative_base;
    if (relative_valid) begin
      if (ev_valid && ev_ready)
        event_index++;
      if (miss_valid && miss_ready)
        miss_index++;
      if (l2_valid && l2_ready) begin
        handshakes++;
        done_at[edge_number + case_delay] = l2_tag;
      end
    end
    if (monitor_on)
      watch_counters();
  end

  // Inputs change on the falling edge
  always @(negedge clk) begin
    int next;

    next = relative + 1;
    if (done_at.exists(edge_number + 1)) begin
      l2_done_valid <= 1'b1;
      l2_done_tag <= 4'(done_at[edge_number + 1]);
      done_at.delete(edge_number + 1);
    end else begin
      l2_done_valid <= 1'b0;
    end

    if (relative_valid) begin
      if (event_index < ev_cycle.size() && ev_cycle[event_index] <= next) begin
        ev_valid <= 1'b1;
        ev_kind <= ev_kind_list[event_index];
        ev_thread <= ev_thread_list[event_index];
        ev_pc <= ev_pc_list[event_index];
        ev_target <= ev_target_list[event_index];
        ev_ckpt_save <= ev_save_list[event_index];
        ev_ckpt_id <= ev_slot_list[event_index];
      end else begin
        ev_valid <= 1'b0;
      end
      if (miss_index < miss_cycle.size() && miss_cycle[miss_index] <= next) begin
        miss_valid <= 1'b1;
        miss_thread <= miss_thread_list[miss_index];
        miss_addr <= miss_line_list[miss_index];
      end else begin
        miss_valid <= 1'b0;
      end
      while (ready_index < ready_cycle.size() && ready_cycle[ready_index] <= next) begin
        ready_now = ready_level[ready_index];
        ready_index++;
      end
      l2_ready <= ready_now;
    end
  end

  // ----------------------------------------------------------------------
  // AHB master
  // ----------------------------------------------------------------------

  task automatic reg_read(input logic [11:0] address, output logic [31:0] rdata);
    int wait_cycles;

    rdata = '0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'b010;
    wait_cycles = 0;
    do begin
      @(posedge hclk);
      wait_cycles++;
    end while (!hready && wait_cycles < AHB_TIMEOUT);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    do begin
      @(posedge hclk);
      wait_cycles++;
    end while (!hreadyout && wait_cycles < AHB_TIMEOUT);
    if (wait_cycles >= AHB_TIMEOUT)
      fail($sformatf("read of %h never completed", address));
    else if (hresp)
      fail($sformatf("read of %h ended with ERROR", address));
    else
      rdata = hrdata;
  endtask

  task automatic check_counters(string when, logic [31:0] value [COUNTERS]);
    logic [31:0] seen;
    for (int c = 0; c < COUNTERS; c++) begin
      reg_read(REG_EVENTS + 12'(4 * c), seen);
      if (seen !== value[c])
        fail($sformatf("%s: %s reads %08h, expected %08h", when, COUNTER_NAME[c], seen, value[c]));
    end
  endtask

  // ----------------------------------------------------------------------
  // Preload
  // ----------------------------------------------------------------------

  // The counters are forced as one vector, because a force may not name
  // a part of a variable. The force is held over one clk edge, at which
  // no increment may be pending, or it would be lost.
  logic [COUNTERS-1:0][31:0] preload_value;

  task automatic preload();
    @(negedge clk);
    if (dut.u_regs.counter !== '0 || dut.u_regs.increment !== '0
        || dut.u_regs.count_increment !== '0)
      fail("counters not idle at the preload");
    for (int c = 0; c < COUNTERS; c++)
      preload_value[c] = preset[c];
    force dut.u_regs.counter = preload_value;
    @(negedge clk);
    release dut.u_regs.counter;
    for (int c = 0; c < COUNTERS; c++) begin
      last_value[c] = preset[c];
      wraps[c] = 0;
    end
    monitor_on = 1;
  endtask

  // ----------------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------------

  initial begin
    string stimulus_path;
    string expected_path;
    int    first_cycle;
    bit    wrap_due;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "unnamed";
    if (!$value$plusargs("stim=%s", stimulus_path) || !$value$plusargs("exp=%s", expected_path)) begin
      fail("+stim= and +exp= are required");
      finish_run();
    end
    load_stimulus(stimulus_path);
    load_expected(expected_path);
    if (errors != 0)
      finish_run();
    if (case_ctrl != 32'h0000_0013)
      fail($sformatf("CTRL %08h in the stimulus, only the reset value is supported", case_ctrl));
    first_cycle = case_cycles;
    if (ev_cycle.size() != 0 && ev_cycle[0] < first_cycle)
      first_cycle = ev_cycle[0];
    if (miss_cycle.size() != 0 && miss_cycle[0] < first_cycle)
      first_cycle = miss_cycle[0];

    // Both resets
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        armed = 1;
        rst_n = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    wait (relative_valid);

    // Preload and read back before any traffic
    while (relative < PRELOAD_CYCLE)
      @(posedge clk);
    preload();
    repeat (RESET_SYNC_EDGES + 2) @(posedge hclk);
    check_counters("after the preload", preset);
    if (relative >= first_cycle)
      fail($sformatf("read-back ended at cycle %0d, after the first stimulus at %0d", relative,
                     first_cycle));

    // Traffic through the wrap
    while (relative < case_cycles)
      @(posedge clk);
    if (event_index != ev_cycle.size() || miss_index != miss_cycle.size())
      fail($sformatf("stimulus not consumed: %0d of %0d events, %0d of %0d misses", event_index,
                     ev_cycle.size(), miss_index, miss_cycle.size()));
    check_counters("after the traffic", expected);

    for (int c = 0; c < COUNTERS; c++) begin
      wrap_due = expected[c] < preset[c];
      if (wraps[c] != int'(wrap_due))
        fail($sformatf("%s wrapped %0d times, the model gives %0d", COUNTER_NAME[c], wraps[c],
                       int'(wrap_due)));
      $display("counter %s preset %08h final %08h model %08h wraps %0d", COUNTER_NAME[c],
               preset[c], last_value[c], expected[c], wraps[c]);
    end
    $display("%0d L2 requests", handshakes);
    finish_run();
  end

endmodule
