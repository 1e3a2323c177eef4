// ----------------------------------------------------------------------
// reset_xprop_tb.sv
// Unknown outputs after reset from an unknown start
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xprop_tb;

  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int ACTED_EDGE          = 4;    // first edge that samples an output the reset has cleared
  localparam int IDLE_CYCLES         = 320;  // covers the sweep of the table and filter
  localparam int HANDSHAKE_TIMEOUT   = 64;
  localparam real CLK_PERIOD_NS      = 0.869565;
  localparam real HCLK_PERIOD_NS     = 2.0;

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
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic [15:0] scan_out;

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
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  // ----------------------------------------------------------------------
  // Output monitors
  // ----------------------------------------------------------------------

  // Both resets are low from time 0, so edge 0 of each clock samples them low
  int core_edge   = -1;
  int fabric_edge = -1;

  typedef struct {
    int edges;
    int unknown;
    int unknown_valid;
    real first_ns;
  } tally_t;

  tally_t tally [string];

  function automatic void count(string name, logic unknown, logic valid);
    tally_t entry;
    if (tally.exists(name))
      entry = tally[name];
    else
      entry = '{0, 0, 0, -1.0};
    entry.edges++;
    if (unknown) begin
      entry.unknown++;
      if (valid !== 1'b0)
        entry.unknown_valid++;
      if (entry.first_ns < 0.0)
        entry.first_ns = $realtime;
    end
    tally[name] = entry;
  endfunction

  logic hrdata_phase = 1'b0;

  always @(posedge clk) begin
    core_edge++;
    if (core_edge >= ACTED_EDGE) begin
      count("ev_ready",    $isunknown(ev_ready),    1'b1);
      count("miss_ready",  $isunknown(miss_ready),  1'b1);
      count("l2_valid",    $isunknown(l2_valid),    1'b1);
      count("l2_addr",     $isunknown(l2_addr),     l2_valid);
      count("l2_thread",   $isunknown(l2_thread),   l2_valid);
      count("l2_prefetch", $isunknown(l2_prefetch), l2_valid);
      count("l2_tag",      $isunknown(l2_tag),      l2_valid);
    end
  end

  always @(posedge hclk) begin
    fabric_edge++;
    if (fabric_edge >= ACTED_EDGE) begin
      count("hreadyout", $isunknown(hreadyout), 1'b1);
      count("hresp",     $isunknown(hresp),     1'b1);
      count("hrdata",    $isunknown(hrdata),    hrdata_phase & hreadyout);
      count("scan_out",  $isunknown(scan_out),  1'b0);
    end
  end

  // ----------------------------------------------------------------------
  // L2 completions
  // ----------------------------------------------------------------------

  logic [3:0] pending [$];
  int requests = 0;

  always @(posedge clk) begin
    l2_done_valid <= 1'b0;
    if (rst_n && l2_valid === 1'b1 && l2_ready) begin
      pending.push_back(l2_tag);
      requests++;
    end
    if (pending.size() > 0 && core_edge % 4 == 0) begin
      l2_done_valid <= 1'b1;
      l2_done_tag   <= pending.pop_front();
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  int handshake_misses = 0;

  task automatic event_in(input logic [1:0] kind, input logic [2:0] thread,
                          input logic [47:0] pc, input logic [47:0] target);
    int waited = 0;
    @(negedge clk);
    ev_valid  = 1'b1;
    ev_kind   = kind;
    ev_thread = thread;
    ev_pc     = pc;
    ev_target = target;
    do begin
      @(posedge clk);
      waited++;
    end while (ev_ready !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    if (waited >= HANDSHAKE_TIMEOUT)
      handshake_misses++;
    @(negedge clk);
    ev_valid = 1'b0;
  endtask

  task automatic miss_in(input logic [2:0] thread, input logic [47:6] line);
    int waited = 0;
    @(negedge clk);
    miss_valid  = 1'b1;
    miss_thread = thread;
    miss_addr   = line;
    do begin
      @(posedge clk);
      waited++;
    end while (miss_ready !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    if (waited >= HANDSHAKE_TIMEOUT)
      handshake_misses++;
    @(negedge clk);
    miss_valid = 1'b0;
  endtask

  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    @(negedge hclk);
    hsel         = 1'b0;
    htrans       = 2'b00;
    hwdata       = data;
    hrdata_phase = !write;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    if (waited >= HANDSHAKE_TIMEOUT)
      handshake_misses++;
    @(negedge hclk);
    hrdata_phase = 1'b0;
  endtask

  // Registers start unknown, so the outputs must be unknown before the first edge
  logic start_unknown;
  initial begin
    #(CLK_PERIOD_NS / 4.0);
    start_unknown = $isunknown({ev_ready, miss_ready, l2_valid, hreadyout, hresp});
  end

  initial begin
    // Resets for the specified minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    $display("XPROP released at %0.3f ns", $realtime);

    // Idle, then a few events of each port
    repeat (IDLE_CYCLES) @(posedge clk);
    ahb(1'b0, 12'h000, '0);
    ahb(1'b1, 12'h004, 32'h0000_0013);
    event_in(2'd0, 3'd1, 48'h0000_1000_0040, 48'h0000_2000_0000);
    miss_in(3'd1, 42'h0_0080_0004);
    miss_in(3'd1, 42'h0_0080_0009);
    event_in(2'd1, 3'd1, 48'h0000_2000_0100, 48'h0000_1000_0044);
    event_in(2'd0, 3'd1, 48'h0000_1000_0040, 48'h0000_2000_0000);
    event_in(2'd2, 3'd1, 48'h0, 48'h0);
    ahb(1'b0, 12'h008, '0);
    ahb(1'b0, 12'h010, '0);
    repeat (64) @(posedge clk);

    foreach (tally[name])
      $display("XPROP %s edges %0d unknown %0d unknown_valid %0d first_ns %0.3f", name,
               tally[name].edges, tally[name].unknown, tally[name].unknown_valid,
               tally[name].first_ns);
    $display("XPROP requests %0d handshake_misses %0d start_unknown %0d", requests,
             handshake_misses, start_unknown);
    $display("XPROP DONE");
    $finish;
  end

  initial begin
    #20000;
    $display("XPROP watchdog");
    $finish;
  end

endmodule
