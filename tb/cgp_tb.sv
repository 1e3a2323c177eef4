// ----------------------------------------------------------------------
// cgp_tb.sv
// Self-checking testbench of the prefetcher
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cgp_tb;

  // ----------------------------------------------------------------------
  // Reset lengths and limits
  // ----------------------------------------------------------------------

  localparam int CORE_RESET_CYCLES   = 16;   // clk cycles of rst_n low
  localparam int FABRIC_RESET_CYCLES = 4;    // hclk cycles of hresetn low
  localparam int RESET_SYNC_EDGES    = 3;    // edges from a port release to the end of the block reset
  localparam int TRACKER_SLOTS       = 16;
  localparam int LATENCY_LIMIT       = 9;
  localparam int AHB_TIMEOUT         = 400;
  localparam real WATCHDOG_NS        = 400000.0;

  localparam logic [31:0] ID_VALUE   = 32'h4347_5001;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0013;
  localparam logic [31:0] CTRL_MASK  = 32'h0000_0033;
  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENTS = 12'h010;
  localparam logic [11:0] REG_BAD    = 12'h040;
  localparam logic [11:0] REG_FIRST_COUNTER = 12'h010;
  localparam logic [11:0] REG_LAST_COUNTER  = 12'h048;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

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
  string test_name;
  string case_name;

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

  function automatic void fail(string text);
    if (errors == 0)
      first_error = text;
    errors++;
    if (errors <= 20)
      $display("CHECK time %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------

  int          case_cycles;
  int          case_delay;
  logic [31:0] case_ctrl;
  int          window_first;
  int          window_end;
  int          window_expected;

  int          ev_cycle[$];
  logic [1:0]  ev_kind_list[$];
  logic [2:0]  ev_thread_list[$];
  logic [47:0] ev_pc_list[$];
  logic [47:0] ev_target_list[$];
  logic        ev_save_list[$];
  logic [1:0]  ev_slot_list[$];
  logic        ev_measure_list[$];
  int          miss_cycle[$];
  logic [2:0]  miss_thread_list[$];
  logic [41:0] miss_line_list[$];
  int          ready_cycle[$];
  logic        ready_level[$];

  int          exp_appear[$];
  int          exp_accept[$];
  logic [41:0] exp_line[$];
  logic [2:0]  exp_thread[$];
  logic        exp_prefetch[$];
  logic [3:0]  exp_tag[$];
  logic [11:0] exp_counter_offset[$];
  logic [31:0] exp_counter_value[$];
  int          exp_latency_edge[$];
  int          exp_latency[$];

  task automatic load_case(string name);
    int          fd;
    int          code;
    string       token;
    string       header;
    int          a, b, c, d, e, f;
    logic [47:0] x, y;
    logic [31:0] w;

    ev_cycle.delete(); ev_kind_list.delete(); ev_thread_list.delete(); ev_pc_list.delete();
    ev_target_list.delete(); ev_save_list.delete(); ev_slot_list.delete(); ev_measure_list.delete();
    miss_cycle.delete(); miss_thread_list.delete(); miss_line_list.delete();
    ready_cycle.delete(); ready_level.delete();
    exp_appear.delete(); exp_accept.delete(); exp_line.delete(); exp_thread.delete();
    exp_prefetch.delete(); exp_tag.delete(); exp_counter_offset.delete(); exp_counter_value.delete();
    exp_latency_edge.delete(); exp_latency.delete();
    window_first = 0;
    window_end = 0;
    window_expected = -1;

    // Stimulus
    fd = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (fd == 0) begin
      fail({"cannot open stimulus of case ", name});
      finish_run();
    end
    code = $fgets(header, fd);
    forever begin
      code = $fscanf(fd, "%s", token);
      if (code != 1 || token == "X")
        break;
      if (token == "C") begin
        code = $fscanf(fd, "%d %d %h %d %d", case_cycles, case_delay, w, window_first, window_end);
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
        ev_measure_list.push_back(f[0]);
      end else if (token == "M") begin
        code = $fscanf(fd, "%d %d %h", a, b, x);
        miss_cycle.push_back(a);
        miss_thread_list.push_back(b[2:0]);
        miss_line_list.push_back(x[41:0]);
      end else if (token == "R") begin
        code = $fscanf(fd, "%d %d", a, b);
        ready_cycle.push_back(a);
        ready_level.push_back(b[0]);
      end
    end
    $fclose(fd);

    // Expected results
    fd = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (fd == 0) begin
      fail({"cannot open expected results of case ", name});
      finish_run();
    end
    code = $fgets(header, fd);
    forever begin
      code = $fscanf(fd, "%s", token);
      if (code != 1 || token == "X")
        break;
      if (token == "Q") begin
        code = $fscanf(fd, "%d %d %h %d %d %d", a, b, x, c, d, e);
        exp_appear.push_back(a);
        exp_accept.push_back(b);
        exp_line.push_back(x[41:0]);
        exp_thread.push_back(c[2:0]);
        exp_prefetch.push_back(d[0]);
        exp_tag.push_back(e[3:0]);
      end else if (token == "K") begin
        code = $fscanf(fd, "%h %h", x, w);
        exp_counter_offset.push_back(x[11:0]);
        exp_counter_value.push_back(w);
      end else if (token == "L") begin
        code = $fscanf(fd, "%d %d", a, b);
        exp_latency_edge.push_back(a);
        exp_latency.push_back(b);
      end else if (token == "H") begin
        code = $fscanf(fd, "%d %d", a, b);
        window_expected = a;
      end
    end
    $fclose(fd);
  endtask

  // ----------------------------------------------------------------------
  // Core clock: sampling, L2 model, replay
  // ----------------------------------------------------------------------

  int  edge_number = 0;
  bit  checks_on = 0;
  bit  blocked_1 = 0;      // reset_early or core_reset in the last cycle
  bit  blocked_2 = 0;
  bit  core_1 = 0;         // core_reset in the last cycle
  bit  core_2 = 0;
  bit  first = 0;
  bit  early = 0;
  bit  core = 0;

  // L2 model
  int  l2_delay = 14;
  bit  l2_ready_level = 1'b1;
  bit  outstanding[TRACKER_SLOTS];
  int  outstanding_count = 0;
  int  peak_outstanding = 0;
  bit  done_valid[4096];
  int  done_tag[4096];
  bit  inject_bad = 0;
  int  inject_tag = 0;
  bit  injected = 0;
  bit  previous_stall = 0;
  logic [50:0] previous_payload;

  // Replay
  bit  replay_on = 0;
  bit  replay_compare = 0;
  bit  replay_done = 0;
  bit  relative_valid = 0;
  int  relative_base = 0;
  int  relative = 0;
  int  event_index, miss_index, ready_index, request_index, latency_index;
  bit  replay_ready_level;
  bit  previous_valid, previous_handshake;
  int  head_appear;
  bit  measure_pending;
  int  measure_edge;
  int  worst_latency;
  int  window_count;

  task automatic clear_l2_model();
    for (int slot = 0; slot < TRACKER_SLOTS; slot++)
      outstanding[slot] = 0;
    for (int slot = 0; slot < 4096; slot++)
      done_valid[slot] = 0;
    outstanding_count = 0;
    previous_stall = 0;
  endtask

  initial clear_l2_model();

  always @(posedge clk) begin
    bit handshake;
    int slot;

    edge_number++;
    handshake = l2_valid && l2_ready;

    // Ports closed while the logic behind them is in reset
    if (blocked_2 && (ev_ready !== 1'b0 || miss_ready !== 1'b0))
      fail($sformatf("ev_ready or miss_ready not low while the core is in reset, edge %0d", edge_number));
    if (core_2 && l2_valid !== 1'b0)
      fail($sformatf("l2_valid not low while the core is in reset, edge %0d", edge_number));
    blocked_2 = blocked_1;
    core_2 = core_1;
    core = early;
    early = first;
    first = !rst_n;
    blocked_1 = early || core;
    core_1 = core;

    // Unknown outputs
    if (checks_on && $isunknown({ev_ready, miss_ready, l2_valid, l2_addr, l2_thread,
                                 l2_prefetch, l2_tag, scan_out}))
      fail($sformatf("unknown value on a core output: %b %b %b %h %h %b %h %h", ev_ready, miss_ready, l2_valid, l2_addr, l2_thread, l2_prefetch, l2_tag, scan_out));

    // L2 model
    if (!rst_n) begin
      clear_l2_model();
    end else begin
      if (l2_done_valid) begin
        if (outstanding[l2_done_tag])
          outstanding_count--;
        else if (!injected)
          fail($sformatf("bench completion for tag %0d not outstanding", l2_done_tag));
        outstanding[l2_done_tag] = 0;
      end
      injected = 0;
      if (handshake) begin
        if (outstanding[l2_tag])
          fail($sformatf("tag %0d issued while outstanding", l2_tag));
        else
          outstanding_count++;
        outstanding[l2_tag] = 1;
        if (outstanding_count > TRACKER_SLOTS)
          fail("more than 16 requests outstanding");
        if (outstanding_count > peak_outstanding)
          peak_outstanding = outstanding_count;
        slot = (edge_number + l2_delay) % 4096;
        if (done_valid[slot])
          fail("bench completion slot taken twice");
        done_valid[slot] = 1;
        done_tag[slot] = l2_tag;
      end
      if (previous_stall && (!l2_valid || {l2_addr, l2_thread, l2_prefetch, l2_tag} != previous_payload))
        fail("L2 request changed before it was accepted");
      previous_stall = l2_valid && !l2_ready;
      previous_payload = {l2_addr, l2_thread, l2_prefetch, l2_tag};
    end

    // Replay
    if (replay_on && !relative_valid && rst_n && !blocked_2 && ev_ready) begin
      relative_valid = 1;
      relative_base = edge_number;
    end
    relative = edge_number - relative_base;
    if (replay_on && relative_valid) begin
      if (ev_valid && ev_ready) begin
        if (ev_measure_list[event_index]) begin
          measure_pending = 1;
          measure_edge = relative;
        end
        event_index++;
      end
      if (miss_valid && miss_ready)
        miss_index++;

      if (l2_valid && (!previous_valid || previous_handshake))
        head_appear = relative - 1;
      if (handshake && rst_n) begin
        if (window_end > 0 && relative >= window_first && relative < window_end)
          window_count++;
        if (replay_compare) begin
          if (request_index >= exp_line.size())
            fail($sformatf("unexpected L2 request %h at edge %0d", l2_addr, relative));
          else if (head_appear != exp_appear[request_index] || relative != exp_accept[request_index]
                   || l2_addr != exp_line[request_index] || l2_thread != exp_thread[request_index]
                   || l2_prefetch != exp_prefetch[request_index] || l2_tag != exp_tag[request_index])
            fail($sformatf("request %0d: seen %h thread %0d prefetch %0d tag %0d at edges %0d/%0d, expected %h thread %0d prefetch %0d tag %0d at %0d/%0d",
                           request_index, l2_addr, l2_thread, l2_prefetch, l2_tag, head_appear, relative,
                           exp_line[request_index], exp_thread[request_index], exp_prefetch[request_index],
                           exp_tag[request_index], exp_appear[request_index], exp_accept[request_index]));
        end
        request_index++;
      end
      previous_valid = l2_valid;
      previous_handshake = handshake;

      // Event-to-request latency at the ports
      if (measure_pending && l2_valid && l2_prefetch) begin
        int latency;
        latency = relative - measure_edge - 1;
        measure_pending = 0;
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency_index >= exp_latency.size())
          fail("latency measured for an event the model did not mark");
        else if (exp_latency_edge[latency_index] != measure_edge || exp_latency[latency_index] != latency)
          fail($sformatf("latency of event at edge %0d is %0d, model gives %0d at edge %0d",
                         measure_edge, latency, exp_latency[latency_index], exp_latency_edge[latency_index]));
        latency_index++;
      end

      if (relative >= case_cycles)
        replay_done = 1;
    end
  end

  // Inputs change on the falling edge
  always @(negedge clk) begin
    int slot;
    int next;

    next = relative + 1;
    slot = (edge_number + 1) % 4096;
    if (!rst_n) begin
      l2_done_valid <= 1'b0;
    end else if (done_valid[slot]) begin
      l2_done_valid <= 1'b1;
      l2_done_tag <= 4'(done_tag[slot]);
      done_valid[slot] = 0;
    end else if (inject_bad) begin
      l2_done_valid <= 1'b1;
      l2_done_tag <= 4'(inject_tag);
      inject_bad = 0;
      injected = 1;
    end else begin
      l2_done_valid <= 1'b0;
    end

    if (replay_on && relative_valid) begin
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
        replay_ready_level = ready_level[ready_index];
        ready_index++;
      end
      l2_ready <= replay_ready_level;
    end else begin
      ev_valid <= 1'b0;
      miss_valid <= 1'b0;
      l2_ready <= l2_ready_level;
    end
  end

  // ----------------------------------------------------------------------
  // Fabric clock: reset shadow and response checks
  // ----------------------------------------------------------------------

  bit fabric_first = 0;
  bit fabric_early = 0;
  bit fabric_reset = 0;
  bit fabric_1 = 0;
  bit fabric_2 = 0;
  bit error_first = 0;

  always @(posedge hclk) begin
    if (fabric_2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("hreadyout low or hresp high during the fabric reset");
    if (checks_on && !fabric_2) begin
      if (hresp && hreadyout && !error_first)
        fail("ERROR response without its first cycle");
      if (error_first && !(hresp && hreadyout))
        fail("ERROR response not completed in its second cycle");
      if ($isunknown({hreadyout, hresp, hrdata}))
        fail($sformatf("unknown value on an AHB output: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
    end
    error_first = hresp && !hreadyout;
    fabric_2 = fabric_1;
    fabric_reset = fabric_early;
    fabric_early = fabric_first;
    fabric_first = !hresetn;
    fabric_1 = fabric_reset;
  end

  // ----------------------------------------------------------------------
  // AHB master
  // ----------------------------------------------------------------------

  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     input logic [2:0] size, output logic [31:0] rdata, output bit error,
                     output bit aborted);
    int wait_cycles;

    aborted = 0;
    error = 0;
    rdata = '0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    wait_cycles = 0;
    do begin
      @(posedge hclk);
      wait_cycles++;
    end while (!hready && hresetn && wait_cycles < AHB_TIMEOUT);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    if (!hresetn) begin
      aborted = 1;
      return;
    end
    do begin
      @(posedge hclk);
      wait_cycles++;
    end while (!hreadyout && hresetn && wait_cycles < AHB_TIMEOUT);
    if (!hresetn) begin
      aborted = 1;
    end else if (wait_cycles >= AHB_TIMEOUT) begin
      fail($sformatf("AHB access to %h never completed", address));
      aborted = 1;
    end else begin
      rdata = hrdata;
      error = hresp;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error, aborted;
    ahb(0, address, '0, 3'b010, value, error, aborted);
    if (error || aborted)
      fail($sformatf("read of %h ended with ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error, aborted;
    ahb(1, address, value, 3'b010, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("write of %h ended with ERROR", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== value)
      fail($sformatf("register %h reads %h, expected %h", address, seen, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] rdata;
    bit error, aborted;
    ahb(write, address, 32'hFFFF_FFFF, size, rdata, error, aborted);
    if (!error)
      fail($sformatf("%s of %h size %0d did not end with ERROR", write ? "write" : "read", address, size));
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic core_reset(int cycles);
    replay_on = 0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset(CORE_RESET_CYCLES);
      fabric_reset_pulse(FABRIC_RESET_CYCLES);
    join
    repeat (RESET_SYNC_EDGES + 1) @(posedge hclk);
    wait_core(RESET_SYNC_EDGES + 2);
  endtask

  // ----------------------------------------------------------------------
  // Case replay
  // ----------------------------------------------------------------------

  task automatic start_replay(string name, bit compare, int delay);
    load_case(name);
    replay_on = 0;
    fork
      core_reset(CORE_RESET_CYCLES);
      fabric_reset_pulse(FABRIC_RESET_CYCLES);
    join_none
    @(negedge clk);
    l2_delay = delay > 0 ? delay : case_delay;
    replay_compare = compare;
    replay_done = 0;
    relative_valid = 0;
    event_index = 0;
    miss_index = 0;
    ready_index = 0;
    request_index = 0;
    latency_index = 0;
    replay_ready_level = 1;
    previous_valid = 0;
    previous_handshake = 0;
    measure_pending = 0;
    worst_latency = 0;
    window_count = 0;
    replay_on = 1;
    wait (rst_n);
    wait (relative_valid);
    checks_on = 1;
    repeat (RESET_SYNC_EDGES + 2) @(posedge hclk);
    if (case_ctrl != CTRL_RESET)
      reg_write(REG_CTRL, case_ctrl);
  endtask

  task automatic run_case(string name);
    logic [31:0] value;

    start_replay(name, 1, 0);
    wait (replay_done);
    replay_on = 0;
    if (request_index != exp_line.size())
      fail($sformatf("case %s: %0d L2 requests seen, %0d expected", name, request_index, exp_line.size()));
    if (event_index != ev_cycle.size() || miss_index != miss_cycle.size())
      fail($sformatf("case %s: stimulus not consumed", name));
    if (latency_index != exp_latency.size())
      fail($sformatf("case %s: %0d latencies measured, %0d expected", name, latency_index, exp_latency.size()));
    for (int index = 0; index < exp_counter_offset.size(); index++) begin
      reg_read(exp_counter_offset[index], value);
      if (value !== exp_counter_value[index])
        fail($sformatf("case %s: counter %h reads %0d, model gives %0d", name,
                       exp_counter_offset[index], value, exp_counter_value[index]));
    end
    expect_read(REG_CTRL, case_ctrl);
    $display("case %s: %0d requests, peak %0d outstanding", name, request_index, peak_outstanding);
  endtask

  // ----------------------------------------------------------------------
  // Register tests
  // ----------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] offset;

    start_replay("smoke", 0, 0);
    replay_on = 0;
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_CTRL, CTRL_RESET);
    expect_read(REG_STATUS, 32'h1);
    for (offset = REG_FIRST_COUNTER; offset <= REG_LAST_COUNTER; offset += 4)
      expect_read(offset, 32'h0);
    wait_core(300);
    expect_read(REG_STATUS, 32'h0);

    // Access rules
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_read(REG_CTRL, CTRL_MASK);
    reg_write(REG_CTRL, 32'h0000_0000);
    expect_read(REG_CTRL, 32'h0);
    reg_write(REG_CTRL, 32'h0000_0021);
    expect_read(REG_CTRL, 32'h21);
    reg_write(REG_ID, 32'h1234_5678);
    expect_read(REG_ID, ID_VALUE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'h0);

    // Error responses
    expect_error(0, 12'h00C, 3'b010);
    expect_error(1, 12'h00C, 3'b010);
    expect_error(0, 12'h04C, 3'b010);
    expect_error(1, 12'h050, 3'b010);
    expect_error(0, 12'h100, 3'b010);
    expect_error(0, 12'hFFC, 3'b010);
    expect_error(0, REG_ID, 3'b000);
    expect_error(0, REG_ID, 3'b001);
    expect_error(1, REG_CTRL, 3'b001);
    expect_error(0, REG_ID, 3'b011);
    expect_error(0, 12'h001, 3'b010);
    expect_error(1, 12'h006, 3'b010);
    expect_error(0, 12'h013, 3'b010);
    expect_read(REG_CTRL, 32'h21);

    // IDLE and BUSY get a zero-wait OKAY
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = REG_ID;
    @(negedge hclk);
    htrans = 2'b01;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (2) begin
      @(posedge hclk);
      if (!hreadyout || hresp)
        fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
    end

    // Counters after traffic, then clear on write
    run_case("smoke");
    inject_tag = 9;
    inject_bad = 1;
    wait_core(10);
    expect_read(REG_BAD, 32'h1);
    reg_read(REG_EVENTS, value);
    if (value == 0)
      fail("EVENTS is zero after traffic");
    for (offset = REG_FIRST_COUNTER; offset <= REG_LAST_COUNTER; offset += 4) begin
      reg_write(offset, 32'hFFFF_FFFF);
      expect_read(offset, 32'h0);
    end
  endtask

  // ----------------------------------------------------------------------
  // Reset tests
  // ----------------------------------------------------------------------

  // Accepts ERROR, or OKAY with the right value
  task automatic read_either(input logic [11:0] address, input logic [31:0] value, input string where);
    logic [31:0] seen;
    bit error, aborted;
    ahb(0, address, '0, 3'b010, seen, error, aborted);
    if (!error && !aborted && seen !== value)
      fail($sformatf("%s: read of %h gives %h with OKAY, expected %h", where, address, seen, value));
  endtask

  task automatic reset_in_handshake(int which, bit write, int offset);
    logic [31:0] seen;
    logic [31:0] ctrl_before;
    bit error, aborted;
    string where;

    where = $sformatf("reset %0d %s at hclk %0d", which, write ? "write" : "read", offset);
    reg_read(REG_CTRL, ctrl_before);
    fork
      ahb(write, write ? REG_CTRL : REG_ID, 32'h0000_0031, 3'b010, seen, error, aborted);
      begin
        repeat (offset) @(posedge hclk);
        if (which == 0)
          core_reset(CORE_RESET_CYCLES);
        else if (which == 1)
          fabric_reset_pulse(FABRIC_RESET_CYCLES);
        else
          fork
            core_reset(CORE_RESET_CYCLES);
            fabric_reset_pulse(FABRIC_RESET_CYCLES);
          join
      end
    join
    if (!write && !error && !aborted && seen !== ID_VALUE)
      fail($sformatf("%s: ID read gives %h with OKAY", where, seen));

    // First access after the reset ends
    repeat (RESET_SYNC_EDGES) @(posedge hclk);
    if (which == 1) begin
      ahb(0, REG_CTRL, '0, 3'b010, seen, error, aborted);
      if (error || aborted || !(seen == ctrl_before || (write && seen == 32'h31)))
        fail($sformatf("%s: first read after the fabric reset gives %h (error %0d)", where, seen, error));
    end else begin
      read_either(REG_CTRL, CTRL_RESET, where);
      wait_core(40);
      expect_read(REG_CTRL, CTRL_RESET);
    end
    reg_write(REG_CTRL, 32'h0000_0023);
    expect_read(REG_CTRL, 32'h23);
    expect_read(REG_ID, ID_VALUE);
  endtask

  // Core reset swept over two back-to-back accesses. The second one waits
  // for the acknowledge of the first to fall, so some steps catch it in the
  // wait and others with its request raised.
  task automatic reset_behind_access(int delay, ref int errors_seen, ref int okays_seen);
    logic [31:0] seen;
    bit error, aborted;
    string where;

    where = $sformatf("core reset %0d cycles into two accesses", delay);
    fork
      begin
        ahb(0, REG_ID, '0, 3'b010, seen, error, aborted);
        if (!error && !aborted && seen !== ID_VALUE)
          fail($sformatf("%s: ID read gives %h with OKAY", where, seen));
        ahb(1, REG_CTRL, 32'h0000_0031, 3'b010, seen, error, aborted);
        if (error)
          errors_seen++;
        else if (!aborted)
          okays_seen++;
      end
      begin
        wait_core(delay);
        core_reset(CORE_RESET_CYCLES);
      end
    join

    repeat (RESET_SYNC_EDGES) @(posedge hclk);
    read_either(REG_CTRL, CTRL_RESET, where);
    wait_core(40);
    expect_read(REG_CTRL, CTRL_RESET);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error, aborted;
    int errors_seen, okays_seen;

    // Core reset alone in mid-traffic
    start_replay("random1", 0, 0);
    wait (relative >= 1500);
    core_reset(CORE_RESET_CYCLES);
    read_either(REG_ID, ID_VALUE, "first access after the core reset");
    wait_core(20);
    expect_read(REG_CTRL, CTRL_RESET);
    expect_read(REG_STATUS, 32'h1);
    expect_read(REG_EVENTS, 32'h0);

    // Fabric reset alone in mid-traffic
    start_replay("random1", 0, 0);
    reg_write(REG_CTRL, 32'h0000_0023);
    wait (relative >= 1500);
    fabric_reset_pulse(FABRIC_RESET_CYCLES);
    repeat (RESET_SYNC_EDGES) @(posedge hclk);
    expect_read(REG_CTRL, 32'h23);
    reg_read(REG_EVENTS, value);
    if (value == 0)
      fail("fabric reset cleared core counters");
    wait (replay_done);
    replay_on = 0;

    // Access during a core reset
    fork
      core_reset(4 * CORE_RESET_CYCLES);
      begin
        wait_core(12);
        ahb(0, REG_ID, '0, 3'b010, value, error, aborted);
        if (!error)
          fail("access during a core reset did not end with ERROR");
      end
    join
    wait_core(10);

    // Each reset at its minimum length in each cycle of a handshake
    for (int which = 0; which < 3; which++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < 10; offset++)
          reset_in_handshake(which, write[0], offset);

    // Core reset behind a running access, at every core cycle
    errors_seen = 0;
    okays_seen = 0;
    for (int delay = 0; delay < 32; delay++)
      reset_behind_access(delay, errors_seen, okays_seen);
    if (errors_seen == 0 || okays_seen == 0)
      fail($sformatf("reset sweep over two accesses gave %0d ERROR and %0d OKAY endings",
                     errors_seen, okays_seen));

    // Back to a clean start
    run_case("smoke");
  endtask

  // ----------------------------------------------------------------------
  // Tracker full across a core reset
  // ----------------------------------------------------------------------

  task automatic test_tracker();
    start_replay("workload", 0, 60);
    wait (relative >= 700);
    for (int step = 0; step < 8 && outstanding_count != TRACKER_SLOTS; step++)
      @(posedge clk);
    if (outstanding_count != TRACKER_SLOTS)
      fail($sformatf("tracker not full before the reset (%0d outstanding)", outstanding_count));
    core_reset(CORE_RESET_CYCLES);
    wait_core(20);
    if (outstanding_count != 0)
      fail("L2 model kept requests across the core reset");
    peak_outstanding = 0;
    run_case("smoke");
  endtask

  // ----------------------------------------------------------------------
  // Test selection
  // ----------------------------------------------------------------------

  initial begin
    real rate;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "smoke";

    case (test_name)
      "smoke":
        run_case("smoke");
      "case":
        run_case(case_name);
      "registers":
        test_registers();
      "resets":
        test_resets();
      "tracker":
        test_tracker();
      "latency": begin
        run_case("latency");
        if (worst_latency > LATENCY_LIMIT)
          fail($sformatf("latency %0d exceeds %0d cycles", worst_latency, LATENCY_LIMIT));
        $display("FIGURE event_to_request_cycles %0d", worst_latency);
      end
      "workload", "slow_completion": begin
        run_case(test_name == "workload" ? "workload" : "slow");
        rate = real'(window_count) / real'(window_end - window_first);
        if (window_count != window_expected)
          fail($sformatf("%0d requests in the window, model gives %0d", window_count, window_expected));
        if (test_name == "workload") begin
          if (rate < 1.0)
            fail($sformatf("throughput %0.3f below one request per cycle", rate));
          $display("FIGURE l2_requests_per_cycle %0.3f", rate);
        end else begin
          if (rate < 16.0 / 18.0 - 0.002 || rate > 16.0 / 18.0 + 0.002)
            fail($sformatf("throughput %0.3f is not the tracker limit of 16/18", rate));
          $display("FIGURE l2_requests_per_cycle_slow_completion %0.3f", rate);
        end
      end
      default:
        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
